#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "lib"))
import copies  # noqa: E402

GIVENS = "rtl/core/zfeq_givens_control.sv"
VECTORING = "rtl/core/zfeq_vectoring.sv"
LANE = "rtl/core/zfeq_rotation_lane.sv"
BUFFER = "rtl/core/zfeq_retire_buffer.sv"
STUBS = os.path.join(os.path.dirname(HERE), "stubs", "givens_units_free.sv")

# The proof is split in three. diag_queue_rows proves the engine and row-order facts, diag_queue_tokens the
# token and pipeline facts of any one row given the first, and this folder the queue bound given both.


def as_assumptions(text):
    return text.replace("assert (", "assume (")


def section(name):
    with open(os.path.join(HERE, name)) as handle:
        return handle.read()


def properties(level, bad):
    text = section("queue_pipelines.svh")
    if level == "rows":
        return text + section("queue_rows.svh")
    if level == "tokens":
        return text + as_assumptions(section("queue_rows.svh")) + section("queue_tokens_row.svh")
    # The bad case keeps the queue bound alone, so that it is the bound that fails.
    if bad:
        return "  always @* begin\n    if (rst_n)\n      assert (diag_count < 3'd4);\n  end\n\n"
    return (text + as_assumptions(section("queue_rows.svh")) + as_assumptions(section("queue_tokens_all.svh"))
            + section("queue_bound.svh"))


def main(level="queue", help_bad="hold the retire port while the engine is busy"):
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help=help_bad)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    build(args.out, args.bad, level)


def build(out, bad, level):
    # The mutant's empty flag ignores count bit 2, so it differs only at a count of 4 or more, which the proof
    # excludes. The copy is written for the record and not read by the proof.
    buffer = copies.read_rtl(BUFFER)
    copies.write_diff(out, BUFFER, copies.replace_once(buffer, "  assign empty    = (count_q == '0);\n",
                                                            "  assign empty    = ({1'b0, count_q[1:0]} == '0);\n",
                                                            BUFFER))

    # The pipelines hand their control registers out for the invariants.
    buffer = copies.add_ports(buffer, "  output logic             empty",
                              ["output logic [$clog2(DEPTH):0] proof_count"], BUFFER)
    buffer = copies.strip_checks(buffer, "  // CHECKS\n", BUFFER)
    copies.write(out, "zfeq_retire_buffer_proof.sv", buffer + "  assign proof_count = count_q;\n\nendmodule\n")

    vectoring = copies.read_rtl(VECTORING)
    vectoring = copies.add_ports(vectoring, "  output logic [15:0]           diag_value",
                                 ["output logic [STAGES-1:0]     proof_valid",
                                  "output logic [STAGES-1:0]     proof_retire",
                                  "output logic [STAGES*TAG_WIDTH-1:0] proof_tag"], VECTORING)
    vectoring = copies.replace_once(vectoring,
                                    "  localparam int STAGES = 13;   // stage 0 holds the pair, stage 12 the new diagonal\n",
                                    "", VECTORING)
    vectoring = copies.replace_once(vectoring, "module zfeq_vectoring #(\n",
                                    "module zfeq_vectoring #(\n  parameter int STAGES    = 13,\n", VECTORING)
    vectoring = copies.strip_checks(vectoring, "  // CHECKS\n", VECTORING)
    copies.write(out, "zfeq_vectoring_proof.sv", vectoring + """  for (genvar s = 0; s < STAGES; s++) begin : g_proof
    assign proof_valid[s]  = valid_q[s];
    assign proof_retire[s] = retire_q[s];
    assign proof_tag[s*TAG_WIDTH +: TAG_WIDTH] = tag_q[s];
  end

endmodule
""")

    lane = copies.read_rtl(LANE)
    lane = copies.add_ports(lane, "  output logic [TAG_WIDTH-1:0]  out_tag",
                            ["output logic [16:0]            proof_valid",
                             "output logic [17*SLOT_BITS-1:0] proof_slot",
                             "output logic [17*TAG_WIDTH-1:0] proof_tag"], LANE)
    lane = copies.strip_checks(lane, "  // CHECKS\n", LANE)
    copies.write(out, "zfeq_rotation_lane_proof.sv", lane + """  for (genvar s = 0; s <= LAST; s++) begin : g_proof
    assign proof_valid[s] = valid_q[s];
    assign proof_slot[s*SLOT_BITS +: SLOT_BITS] = slot_q[s];
    assign proof_tag[s*TAG_WIDTH +: TAG_WIDTH] = tag_q[s];
  end

endmodule
""")

    # Bad cases: the rows proof takes rows outside a run, the tokens proof never clears a row's wait for its
    # phase bits, and the queue proof never takes a retiring element while the engine is busy. The last two also
    # clear two window words instead of 216 so that BMC reaches an engine run.
    givens = copies.strip_checks(copies.read_rtl(GIVENS), "  // CHECKS\n", GIVENS)
    if bad and level == "rows":
        givens = copies.replace_once(givens, "assign row_ready    = running && (", "assign row_ready    = (", GIVENS)
    if bad and level == "tokens":
        givens = copies.replace_once(givens, "        awaiting_phase_q[announce_row] <= 1'b0;\n", "", GIVENS)
    if bad and level == "queue":
        givens = copies.replace_once(givens, "retire_pick = retire_pick && fin_free;",
                                     "retire_pick = retire_pick && fin_free && !busy_q;", GIVENS)
    if bad and level != "rows":
        givens = copies.replace_once(givens, "localparam int WINDOW_USED = 216;", "localparam int WINDOW_USED = 2;",
                                     GIVENS)
    givens = copies.add_ports(givens, "  output logic [31:0] retire_data",
                              ["input  logic        proof_last_row_taken"], GIVENS)
    # Admission and lane issue are widened: a row may be admitted past the R-row and row-ahead checks, and a lane
    # may issue any ready stream or none, and end a stream with any issue. Every choice of the RTL stays possible,
    # so the invariants hold for it.
    givens = copies.replace_once(givens, "&& !r_busy && !ahead_blocks && (!admit_retire[s]",
                                 "&& proof_admit_open[s] && (!admit_retire[s]", GIVENS)
    givens = copies.replace_once(givens,
                                 "      issue_valid[l]    = found;\n"
                                 "      issue_slot[l]     = forward_found ? forward_slot : any_slot;\n",
                                 "      issue_valid[l]    = stream_ready[l][proof_issue_slot[l]];\n"
                                 "      issue_slot[l]     = proof_issue_slot[l];\n", GIVENS)
    givens = copies.replace_once(givens, "      issue_rhs[l]      = task_rhs_q[l][s];\n",
                                 "      issue_rhs[l]      = proof_issue_rhs[l];\n", GIVENS)
    givens = copies.replace_once(givens, "  // VECTORING ADMISSION\n",
                                 "  // VECTORING ADMISSION\n"
                                 "  (* anyseq *) logic [ROWS-1:0]      proof_admit_open;\n"
                                 "  (* anyseq *) logic [SLOT_BITS-1:0] proof_issue_slot [LANES];\n"
                                 "  (* anyseq *) logic [LANES-1:0]     proof_issue_rhs;\n\n", GIVENS)
    givens = copies.replace_once(givens, "    .diag_value     (diag_value)\n  );",
                                 "    .diag_value     (diag_value),\n    .proof_valid    (vector_valid),\n"
                                 "    .proof_retire   (vector_retire),\n    .proof_tag      (vector_tag)\n  );", GIVENS)
    for lane_index in range(2):
        givens = copies.replace_once(givens, f"    .out_tag      (lane_out_tag[{lane_index}])\n  );",
                                     f"    .out_tag      (lane_out_tag[{lane_index}]),\n"
                                     f"    .proof_valid  (lane_valid[{lane_index}]),\n"
                                     f"    .proof_slot   (lane_slot[{lane_index}]),\n"
                                     f"    .proof_tag    (lane_tag[{lane_index}])\n  );", GIVENS)
    for lane_index in range(2):
        givens = copies.replace_once(givens, f"    .empty     (buffer_empty[{lane_index}])\n  );",
                                     f"    .empty     (buffer_empty[{lane_index}]),\n"
                                     f"    .proof_count (lane_count[{lane_index}])\n  );", GIVENS)
    givens = copies.replace_once(givens, "    .empty     (buffer_empty[LANES])\n  );",
                                 "    .empty     (buffer_empty[LANES]),\n    .proof_count (diag_count)\n  );",
                                 GIVENS)
    givens = copies.replace_once(givens, "  // LANE PORTS\n", """  // PROOF PORTS
  logic [12:0]            vector_valid;
  logic [12:0]            vector_retire;
  logic [13*PAIR_TAG-1:0] vector_tag;
  logic [16:0]            lane_valid [LANES];
  logic [17*SLOT_BITS-1:0] lane_slot [LANES];
  logic [17*LANE_TAG-1:0] lane_tag   [LANES];
  logic [2:0]             diag_count;
  logic [CREDIT_BITS-1:0] lane_count [LANES];

  // LANE PORTS
""", GIVENS)
    copies.write(out, "zfeq_givens_control_proof.sv", givens + properties(level, bad) + "endmodule\n")

    # The pending banks and window macros stay free.
    with open(STUBS) as handle:
        stubs = handle.read()
    start = stubs.index("module zfeq_pending_bank")
    copies.write(out, "givens_banks_free.sv", stubs[start:])
    copies.write(out, "proof_top.sv", section("proof_top.sv"))


if __name__ == "__main__":
    main()
