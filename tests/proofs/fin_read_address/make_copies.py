#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "lib"))
import copies  # noqa: E402

BACKSUB = "rtl/core/zfeq_back_substitution.sv"
MEMORY = "rtl/lib/zfeq_sram_1p_256x64.sv"

# Every fin macro also hands out the read register of the mutant, which also loads in a write cycle.
DECLARATIONS = """  logic [63:0] read_through [MACROS];
  logic [63:0] capture_through [MACROS];
  logic [63:0] selected_through;
  logic [31:0] element_through;

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="let an element retire during a solve")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Scripted mutant for the record: fin macros read in write cycles too.
    memory = copies.read_rtl(MEMORY)
    mutant = copies.replace_once(memory, ".A_REN       (!write_enable),", ".A_REN       (1'b1),", MEMORY)
    copies.write(args.out, "zfeq_sram_1p_256x64_mutant.sv", mutant)
    copies.write_diff(args.out, MEMORY, mutant)

    backsub = copies.read_rtl(BACKSUB)
    backsub = copies.add_ports(backsub, "  output logic        backsub_done", ["output logic        proof_fin_held"],
                               BACKSUB)
    for macro in range(5):
        backsub = copies.replace_once(backsub, f"    .read_data    (read_data[{macro}])\n",
                                      f"    .read_data    (read_data[{macro}]),\n"
                                      f"    .read_through (read_through[{macro}])\n", BACKSUB)
    backsub = copies.replace_once(backsub, "  // FINISHED ROWS\n", DECLARATIONS + "  // FINISHED ROWS\n", BACKSUB)
    backsub = copies.strip_checks(backsub, "  // ASSERTIONS\n", BACKSUB)
    # The bad case keeps the read-register property alone, without the retire rules and invariants.
    with open(os.path.join(HERE, "backsub_read_registers.svh")) as handle:
        properties = handle.read()
    if not args.bad:
        with open(os.path.join(HERE, "backsub_invariants.svh")) as handle:
            properties += "\n" + handle.read()
    copies.write(args.out, "zfeq_back_substitution_proof.sv", backsub + properties + "\nendmodule\n")

    # The bad case lets an element retire while the finished rows are held.
    with open(os.path.join(HERE, "proof_top.sv.in")) as handle:
        top = handle.read()
    if args.bad:
        top = copies.replace_once(top, "      assume (!(retire_valid && fin_held));\n", "", "proof_top")
    copies.write(args.out, "proof_top.sv", top)


if __name__ == "__main__":
    main()
