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
  input  logic        sample_first,
  input  logic        last_chip,
  input  logic        middle_chip,
  input  logic        middle_gap,
  input  logic        overrun,
  input  logic        fin_free,
  input  logic        engine_busy,
  input  logic [23:0] engine_cycles,
  input  logic        slot_sent,
  input  logic        slot_late,
  input  logic        units_busy,

  input  logic        est_valid,
  input  logic [23:0] est_data,

  input  logic [11:0] write_count,
  input  logic        ring_read_grant,
  input  logic [47:0] ring_read_data,
  input  logic        row_ready
);

  logic clk;

  proof_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // UNITS
  logic        enable;
  logic        restart;
  logic        estimate_first;
  logic        estimates_done;
  logic        estimates_complete;
  logic        estimate_early;
  logic        responses_ready;
  logic        rows_done;
  logic        row_generator_busy;
  logic [2:0]  response_k_minus_1;
  logic [31:0] response_codes;
  logic [15:0] response_scramble;
  logic        engine_start;
  logic [2:0]  engine_k_minus_1;
  logic        resp_read_enable;
  logic [7:0]  resp_read_address;
  logic [47:0] resp_read_data;
  logic        issue_active;
  logic [2:0]  response_reads;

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
    .enable             (enable),
    .restart            (restart),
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
    .response_k_minus_1 (response_k_minus_1),
    .response_codes     (response_codes),
    .response_scramble  (response_scramble),
    .fin_free           (fin_free),
    .engine_busy        (engine_busy),
    .engine_cycles      (engine_cycles),
    .engine_start       (engine_start),
    .engine_k_minus_1   (engine_k_minus_1),
    .slot_sent          (slot_sent),
    .slot_late          (slot_late),
    .units_busy         (units_busy)
  );

  zfeq_response_builder u_response_builder (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .est_valid          (est_valid),
    .est_data           (est_data),
    .enable             (enable),
    .restart            (restart),
    .k_minus_1          (response_k_minus_1),
    .codes              (response_codes),
    .scramble           (response_scramble),
    .estimate_first     (estimate_first),
    .estimates_done     (estimates_done),
    .estimates_complete (estimates_complete),
    .estimate_early     (estimate_early),
    .responses_ready    (responses_ready),
    .engine_start       (engine_start),
    .rows_done          (rows_done),
    .busy               (),
    .resp_read_enable   (resp_read_enable),
    .resp_read_address  (resp_read_address),
    .resp_read_data     (resp_read_data)
  );

  // The ring side is free, grants included, so ring reads may come in any pattern.
  zfeq_row_generator u_row_generator (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .engine_start         (engine_start),
    .engine_k_minus_1     (engine_k_minus_1),
    .write_count          (write_count),
    .release_count        (),
    .ring_read_request    (),
    .ring_read_entry      (),
    .ring_read_grant      (ring_read_grant),
    .ring_read_data       (ring_read_data),
    .resp_read_enable     (resp_read_enable),
    .resp_read_address    (resp_read_address),
    .resp_read_data       (resp_read_data),
    .rows_done            (rows_done),
    .busy                 (row_generator_busy),
    .row_valid            (),
    .row_ready            (row_ready),
    .row_data             (),
    .row_column           (),
    .row_rhs              (),
    .row_rhs_index        (),
    .row_first            (),
    .row_first_column     (),
    .row_short            (),
    .row_retire           (),
    .row_slot_last        (),
    .proof_issue_active   (issue_active),
    .proof_response_reads (response_reads)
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

  // READY SEEN
  // Set at the first clk edge that samples READY and held until the next core reset. READY itself counts in
  // the step where it is seen.
  logic ready_seen_q;
  logic ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_seen_q <= 1'b0;
    else if (responses_ready)
      ready_seen_q <= 1'b1;
  end

  assign ready_seen = ready_seen_q || responses_ready;

`include "read_properties.svh"

endmodule
