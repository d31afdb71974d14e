// POWER-DOWN ORDER AT THE STRIP
// The clamps close at the third clk edge after the controller's clamp-open request falls, and the domain reset
// follows exactly two clk edges later. On the way up the domain reset releases at the third clk edge after its
// request rises, and the clamps open at the third after theirs, no sooner than two edges after the release. After
// rst_n rises with both requests held, the release comes at the fifth clk edge and the clamps at the seventh. A
// request or port reset that changes on a clk edge may be taken one edge later. Test mode moves both at once and is
// left out.
module zfeq_power_order_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic clamp_open_request,
  input logic domain_release_request,
  input logic clamp_open,
  input logic core_rst_n
);

  localparam int REQUEST_EDGES      = 3;     // clk edges, synchronizer and stage flop
  localparam int RESET_AFTER_CLAMPS = 2;
  localparam int OPEN_AFTER_RELEASE = 2;
  localparam int PORT_RESET_EDGES   = 2;     // strip reset synchronizer

  longint edges = 0;
  real    edge_time = -1.0;
  longint open_change = -1;
  bit     open_on_edge = 1'b0;
  longint release_change = -1;
  bit     release_on_edge = 1'b0;
  longint port_release = -1;
  bit     port_on_edge = 1'b0;
  longint closed_edge = -1;
  longint released_edge = -1;
  bit     was_open = 1'b0;
  bit     was_released = 1'b0;
  bit     opened = 1'b0;                     // clamps opened since the last release
  bit     leaving = 1'b0;                    // first cycle after rst_n or test mode

  always @(posedge clk) begin
    edges++;
    edge_time = $realtime;
  end

  always @(clamp_open_request) begin
    open_change = edges;
    open_on_edge = $realtime == edge_time;
  end

  always @(domain_release_request) begin
    release_change = edges;
    release_on_edge = $realtime == edge_time;
  end

  always @(posedge rst_n) begin
    port_release = edges;
    port_on_edge = $realtime == edge_time;
  end

  // first edge at which a synchronized request is seen by the stage flops
  function automatic longint seen_edge(longint change);
    return (change > port_release) ? change + REQUEST_EDGES : port_release + PORT_RESET_EDGES + REQUEST_EDGES;
  endfunction

  function automatic bit on_edge(longint change, bit change_on_edge);
    return (change > port_release) ? change_on_edge : port_on_edge;
  endfunction

  function automatic void check_edge(string event_name, longint expected, bit slack);
    if (edges != expected && !(slack && (edges == expected + 1 || edges == expected - 1)))
      zfeq_tb.fail($sformatf("%s at clk edge %0d of the strip, expected %0d", event_name, edges, expected));
  endfunction

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || test_mode !== 1'b0 || port_release < 0) begin
      closed_edge = edges;
      released_edge = -1;
      opened = 1'b0;
      leaving = 1'b1;
    end else if (leaving) begin
      leaving = 1'b0;
    end else begin
      if (was_open && clamp_open === 1'b0) begin
        closed_edge = edges;
        if (clamp_open_request === 1'b0)
          check_edge("clamps closed", seen_edge(open_change), on_edge(open_change, open_on_edge));
      end

      if (!was_released && core_rst_n === 1'b1) begin
        released_edge = edges;
        opened = 1'b0;
        check_edge("domain reset released", seen_edge(release_change), on_edge(release_change, release_on_edge));
      end

      // A power-down before ON never opened the clamps, and the reset follows its own request.
      if (was_released && core_rst_n === 1'b0) begin
        zfeq_tb.domain_resets_checked++;
        if (!opened)
          check_edge("domain reset asserted with the clamps never opened", seen_edge(release_change),
                     on_edge(release_change, release_on_edge));
        else if (clamp_open !== 1'b0 || edges - closed_edge != RESET_AFTER_CLAMPS)
          zfeq_tb.fail($sformatf("domain reset asserted %0d clk edges after the clamps closed (clamps %b), not %0d",
                                 edges - closed_edge, clamp_open, RESET_AFTER_CLAMPS));
      end

      if (!was_open && clamp_open === 1'b1) begin
        longint expected;
        opened = 1'b1;
        if (core_rst_n !== 1'b1 || released_edge < 0 || edges - released_edge < OPEN_AFTER_RELEASE)
          zfeq_tb.fail($sformatf("clamps opened %0d clk edges after the domain reset released, not %0d",
                                 released_edge < 0 ? 0 : edges - released_edge, OPEN_AFTER_RELEASE));
        expected = seen_edge(open_change);
        if (released_edge + OPEN_AFTER_RELEASE > expected)
          expected = released_edge + OPEN_AFTER_RELEASE;
        check_edge("clamps opened", expected, on_edge(open_change, open_on_edge) || on_edge(release_change,
                   release_on_edge));
      end
    end
    was_open = (clamp_open === 1'b1);
    was_released = (core_rst_n === 1'b1);
  end

endmodule

// REGISTER SIDE MEETING POINTS
// A COMMIT at the edge that takes an earlier transfer's acknowledge keeps PENDING set and starts a further
// transfer, a write of 1 at the edge that sets its flag leaves the flag set, and READY is never 1 while PENDING is.
module zfeq_register_side_check (
  input logic       clk,
  input logic       rst_n,
  input logic       commit_write,
  input logic       cfg_start,
  input logic       cfg_taken,
  input logic       pending,
  input logic       ready,
  input logic [3:0] clear_mask,
  input logic [3:0] changed,
  input logic [3:0] sticky
);

  bit       commit_met = 1'b0;
  bit       transfer_owed = 1'b0;
  logic [3:0] flags_met = '0;

  initial zfeq_tb.register_side_bound = 1'b1;

  always @(posedge clk) begin
    commit_met = 1'b0;
    flags_met = '0;
    if (rst_n === 1'b1) begin
      if (transfer_owed && cfg_start === 1'b1)
        transfer_owed = 1'b0;
      if (commit_write === 1'b1 && cfg_taken === 1'b1) begin
        commit_met = 1'b1;
        transfer_owed = 1'b1;
        zfeq_tb.commit_meetings++;
      end
      flags_met = clear_mask & changed;
      if (flags_met != 0)
        zfeq_tb.flag_meetings++;
    end
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      transfer_owed = 1'b0;
    end else begin
      if (commit_met && pending !== 1'b1)
        zfeq_tb.fail("PENDING fell at the edge where a COMMIT met the taking of an earlier transfer");
      if (transfer_owed && pending !== 1'b1)
        zfeq_tb.fail("PENDING fell with no further transfer after a COMMIT met the taking of an earlier one");
      if ((sticky & flags_met) !== flags_met)
        zfeq_tb.fail($sformatf("flags %b cleared by a write of 1 at the edge that set them", flags_met & ~sticky));
      if (pending === 1'b1 && ready === 1'b1)
        zfeq_tb.fail("READY 1 while PENDING is 1");
    end
  end

endmodule

// DIAGONAL AND RETIRE QUEUE PROBES
module zfeq_diagonal_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        valid,
  input logic [15:0] value
);

  // Values from before the first reset are random in a two-state simulation and are not taken.
  bit reset_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
    else if (reset_seen && valid === 1'b1 && int'(value) > zfeq_tb.largest_diagonal)
      zfeq_tb.largest_diagonal = int'(value);
  end

endmodule

module zfeq_queue_probe #(
  parameter int DEPTH = 8
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic [$clog2(DEPTH):0] count
);

  bit reset_seen = 1'b0;

  // The diagonal's queue is the one of depth four.
  always @(negedge clk) begin
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
    if (rst_n === 1'b1 && reset_seen && DEPTH == 4 && int'(count) > zfeq_tb.deepest_diagonal_queue)
      zfeq_tb.deepest_diagonal_queue = int'(count);
    if (rst_n === 1'b1 && reset_seen && DEPTH != 4 && int'(count) > zfeq_tb.deepest_lane_queue)
      zfeq_tb.deepest_lane_queue = int'(count);
  end

endmodule

// FINISHED-ROW HAND-OVER
// An engine run ends only while the back substitution holds no finished rows, because the engine starts only when
// they are free. The proof of the back substitution's sequencer takes this as its environment.
module zfeq_finished_rows_check (
  input logic clk,
  input logic rst_n,
  input logic engine_done,
  input logic fin_held
);

  always @(negedge clk)
    if (rst_n === 1'b1 && engine_done === 1'b1 && fin_held !== 1'b0)
      zfeq_tb.fail("engine run ended while the back substitution still held finished rows");

endmodule

// Bound by module name, so they attach to the RTL alone. A netlist has none of these modules and runs without them.
bind zfeq_domain_stage zfeq_power_order_check u_power_order_check (
  .clk                    (clk),
  .rst_n                  (rst_n),
  .test_mode              (test_mode),
  .clamp_open_request     (clamp_open_request),
  .domain_release_request (domain_release_request),
  .clamp_open             (clamp_open),
  .core_rst_n             (core_rst_n)
);

bind zfeq_regs zfeq_register_side_check u_register_side_check (
  .clk          (clk),
  .rst_n        (rst_sync_n),
  .commit_write (commit_write),
  .cfg_start    (cfg_start),
  .cfg_taken    (cfg_taken),
  .pending      (pending_q),
  .ready        (ready),
  .clear_mask   (clear_mask),
  .changed      (changed_q),
  .sticky       (sticky_q)
);

bind zfeq_back_substitution zfeq_finished_rows_check u_finished_rows_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .engine_done (engine_done),
  .fin_held    (fin_held)
);

bind zfeq_vectoring zfeq_diagonal_probe u_diagonal_probe (
  .clk   (clk),
  .rst_n (rst_n),
  .valid (diag_valid),
  .value (diag_value)
);

bind zfeq_retire_buffer zfeq_queue_probe #(.DEPTH(DEPTH)) u_queue_probe (
  .clk   (clk),
  .rst_n (rst_n),
  .count (count_q)
);
