module proof_top (
  input  logic global_clock,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_k_minus_1,
  input  logic [31:0] cfg_codes,
  input  logic [15:0] cfg_scramble,
  input  logic        sts_req,
  input  logic        estimate_first,
  input  logic        estimates_done,
  input  logic        estimates_complete,
  input  logic        estimate_early,
  input  logic        responses_ready,
  input  logic        fin_free,
  input  logic        engine_busy,
  input  logic        slot_sent,
  input  logic        slot_late,
  input  logic        units_busy,

  input  logic        sample_first,
  input  logic        last_chip,
  input  logic        middle_chip,
  input  logic        middle_gap,
  input  logic        overrun,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic        enable,
  input  logic        restart,
  input  logic [11:0] write_count,
  input  logic [47:0] resp_read_data,
  input  logic        row_ready
);

  logic clk;

  proof_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // UNITS
  logic        engine_start;
  logic [2:0]  engine_k_minus_1;
  logic        rows_done;
  logic        row_generator_busy;
  logic [11:0] release_count;
  logic        ring_read_request;
  logic [9:0]  ring_read_entry;
  logic        ring_read_grant;
  logic [47:0] ring_read_data;

  zfeq_slot_control u_slot_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_req            (cfg_req),
    .cfg_enable         (cfg_enable),
    .cfg_k_minus_1      (cfg_k_minus_1),
    .cfg_codes          (cfg_codes),
    .cfg_scramble       (cfg_scramble),
    .cfg_ack            (),
    .sts_req            (sts_req),
    .sts_ack            (),
    .sts_snapshot       (),
    .enable             (),
    .restart            (),
    .sample_first       (sample_first),
    .last_chip          (last_chip),
    .middle_chip        (middle_chip),
    .middle_gap         (middle_gap),
    .overrun            (overrun),
    .estimate_first     (estimate_first),
    .estimates_done     (estimates_done),
    .estimates_complete (estimates_complete),
    .estimate_early     (estimate_early),
    .responses_ready    (responses_ready),
    .rows_done          (rows_done),
    .row_generator_busy (row_generator_busy),
    .response_k_minus_1 (),
    .response_codes     (),
    .response_scramble  (),
    .fin_free           (fin_free),
    .engine_busy        (engine_busy),
    .engine_cycles      (24'd0),
    .engine_start       (engine_start),
    .engine_k_minus_1   (engine_k_minus_1),
    .slot_sent          (slot_sent),
    .slot_late          (slot_late),
    .units_busy         (units_busy)
  );

  // Only the ring's read grant is used. Its framing outputs and sample count are left free, so that rows wait for
  // samples in any pattern.
  zfeq_sample_ring u_sample_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .enable        (enable),
    .restart       (restart),
    .sample_first  (),
    .last_chip     (),
    .middle_chip   (),
    .middle_gap    (),
    .overrun       (),
    .busy          (),
    .write_count   (),
    .release_count (release_count),
    .read_request  (ring_read_request),
    .read_entry    (ring_read_entry),
    .read_grant    (ring_read_grant),
    .read_data     (ring_read_data)
  );

  zfeq_row_generator u_row_generator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .engine_start      (engine_start),
    .engine_k_minus_1  (engine_k_minus_1),
    .write_count       (write_count),
    .release_count     (release_count),
    .ring_read_request (ring_read_request),
    .ring_read_entry   (ring_read_entry),
    .ring_read_grant   (ring_read_grant),
    .ring_read_data    (ring_read_data),
    .resp_read_enable  (),
    .resp_read_address (),
    .resp_read_data    (resp_read_data),
    .rows_done         (rows_done),
    .busy              (row_generator_busy),
    .row_valid         (),
    .row_ready         (row_ready),
    .row_data          (),
    .row_column        (),
    .row_rhs           (),
    .row_rhs_index     (),
    .row_first         (),
    .row_first_column  (),
    .row_short         (),
    .row_retire        (),
    .row_slot_last     ()
  );

  // ENVIRONMENT
  // Scan is off in normal operation, and the trace starts in reset.
  logic started;

  proof_step_register u_started (
    .global_clock (global_clock),
    .d            (1'b1),
    .q            (started)
  );

  always @* begin
    assume (!scan_en);
    if (!started)
      assume (!rst_n);
  end

endmodule
