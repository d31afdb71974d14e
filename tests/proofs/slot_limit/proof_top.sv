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

  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic [11:0] release_count,
  input  logic        read_request,
  input  logic [9:0]  read_entry,

  input  logic        estimate_first,
  input  logic        estimates_done,
  input  logic        estimates_complete,
  input  logic        estimate_early,
  input  logic        responses_ready,
  input  logic        rows_done,
  input  logic        row_generator_busy,
  input  logic        fin_free,
  input  logic        engine_busy,
  input  logic [23:0] engine_cycles,
  input  logic        units_busy,

  input  logic        result_valid,
  input  logic [7:0]  result_index,
  input  logic        result_block,
  input  logic [23:0] result_data,
  input  logic [2:0]  result_k_minus_1,
  input  logic        backsub_done
);

  logic clk;

  proof_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // UNITS
  logic        enable;
  logic        restart;
  logic        slot_released;
  logic        slots_full;
  logic        sample_first;
  logic        last_chip;
  logic        slot_refused;
  logic        middle_chip;
  logic        middle_gap;
  logic        overrun;
  logic        slot_sent;
  logic        slot_late;
  logic [1:0]  slots_received;
  logic [2:0]  outputs_pending;
  logic [2:0]  deadline_count;
  logic        streaming;

  zfeq_slot_control u_slot_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_req               (cfg_req),
    .cfg_enable            (cfg_enable),
    .cfg_k_minus_1         (cfg_k_minus_1),
    .cfg_codes             (cfg_codes),
    .cfg_scramble          (cfg_scramble),
    .cfg_ack               (),
    .sts_req               (sts_req),
    .sts_ack               (),
    .sts_snapshot          (),
    .enable                (enable),
    .restart               (restart),
    .drop_responses        (),
    .slot_released         (slot_released),
    .slots_full            (slots_full),
    .sample_first          (sample_first),
    .last_chip             (last_chip),
    .slot_refused          (slot_refused),
    .middle_chip           (middle_chip),
    .middle_gap            (middle_gap),
    .overrun               (overrun),
    .estimate_first        (estimate_first),
    .estimates_done        (estimates_done),
    .estimates_complete    (estimates_complete),
    .estimate_early        (estimate_early),
    .responses_ready       (responses_ready),
    .rows_done             (rows_done),
    .row_generator_busy    (row_generator_busy),
    .response_k_minus_1    (),
    .response_codes        (),
    .response_scramble     (),
    .fin_free              (fin_free),
    .engine_busy           (engine_busy),
    .engine_cycles         (engine_cycles),
    .engine_start          (),
    .engine_k_minus_1      (),
    .slot_sent             (slot_sent),
    .slot_late             (slot_late),
    .units_busy            (units_busy),
    .proof_slots_received  (slots_received),
    .proof_outputs_pending (outputs_pending)
  );

  zfeq_sample_ring u_sample_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .enable        (enable),
    .restart       (restart),
    .slots_full    (slots_full),
    .sample_first  (sample_first),
    .last_chip     (last_chip),
    .slot_refused  (slot_refused),
    .middle_chip   (middle_chip),
    .middle_gap    (middle_gap),
    .overrun       (overrun),
    .busy          (),
    .write_count   (),
    .release_count (release_count),
    .read_request  (read_request),
    .read_entry    (read_entry),
    .read_grant    (),
    .read_data     ()
  );

  zfeq_output_scheduler u_output_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .last_chip            (last_chip),
    .result_valid         (result_valid),
    .result_index         (result_index),
    .result_block         (result_block),
    .result_data          (result_data),
    .result_k_minus_1     (result_k_minus_1),
    .backsub_done         (backsub_done),
    .slot_released        (slot_released),
    .reorder_free         (),
    .sym_valid            (),
    .sym_data             (),
    .late                 (slot_late),
    .slot_output          (slot_sent),
    .proof_deadline_count (deadline_count),
    .proof_streaming      (streaming)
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

  // SLOT NUMBERS
  logic [1:0] slots_received_q;         // before the last clk edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slots_received_q <= 2'd0;
    else
      slots_received_q <= slots_received;
  end

  // PROPERTIES
  // Three received slots never become none, and at most four slots wait for their output time. The last assertion
  // makes the proof inductive: every slot that the slot control counts as waiting holds a deadline, is being sent
  // or is reported as sent or late in this cycle.
  always @* begin
    if (rst_n) begin
      if (slots_received_q == 2'd3)
        assert (slots_received != 2'd0);
      assert (outputs_pending <= 3'd4);
      assert (4'(outputs_pending) == 4'(deadline_count) + 4'(slot_late) + 4'(slot_sent) + 4'(streaming));
    end
  end

endmodule
