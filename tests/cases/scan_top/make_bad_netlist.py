#!/usr/bin/env python3
import argparse
import re
import sys

# BAD TOP NETLISTS
# cut: the scan input of the middle flop of chain 8 is left open.
# swap: three neighbouring flops of chain 9 change places, so the chain keeps its length.
# cross: the middle flops of chains 8 and 9 exchange scan inputs, so each chain runs into the other's clock.
# clock: the middle flop of chain 9 takes its clock from the first flop of chain 8, on reg_clk.
# clamp: the clamp of scan_out[2] takes its enable from u_domain_stage.open_q alone, without test_mode.
# clamp_scan_en: the clamp of scan_out[2] takes its enable from the scan_en port, which the shift cannot tell apart.
# scan_en_inverters: the middle flop of chain 9 takes its scan enable through two added inverters.


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append(line.strip().replace("\\", ""))
    return chains


def instance_span(text, name):
    header = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if not header:
        raise SystemExit(f"instance {name} not found in the netlist")
    return header.end(), text.index(");", header.end())


def pin_span(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\s*\(([^()]*)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"{name} has no {pin} pin")
    return match.start(1), match.end(1)


def connect(text, changes):
    spans = sorted(((pin_span(text, name, pin), net) for (name, pin), net in changes.items()), reverse=True)
    for (start, end), net in spans:
        text = text[:start] + net + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the top")
    parser.add_argument("--mutation", required=True,
                        choices=["cut", "swap", "cross", "clock", "clamp", "clamp_scan_en", "scan_en_inverters"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    chains = read_chains(args.chains)
    if sorted(chains) != [8, 9] or min(len(flops) for flops in chains.values()) < 3:
        raise SystemExit(f"{args.chains} must list chains 8 and 9 with three flops or more")

    def net_of(name, pin):
        start, end = pin_span(text, name, pin)
        return text[start:end]

    if args.mutation == "cut":
        changes = {(chains[8][len(chains[8]) // 2], "SCD"): ""}
    elif args.mutation == "swap":
        position = min(len(chains[9]) // 3, len(chains[9]) - 3)
        first, second, third = chains[9][position:position + 3]
        changes = {(second, "SCD"): net_of(first, "SCD"), (first, "SCD"): net_of(third, "SCD"),
                   (third, "SCD"): net_of(second, "SCD")}
    elif args.mutation == "cross":
        first, second = chains[8][len(chains[8]) // 2], chains[9][len(chains[9]) // 2]
        changes = {(first, "SCD"): net_of(second, "SCD"), (second, "SCD"): net_of(first, "SCD")}
    elif args.mutation == "clock":
        changes = {(chains[9][len(chains[9]) // 2], "CLK"): net_of(chains[8][0], "CLK")}
    elif args.mutation == "scan_en_inverters":
        changes = {(chains[9][len(chains[9]) // 2], "SCE"): "scan_en_restored"}
    else:
        flop = re.search(r"\s(\\?u_domain_stage\.open_q(?:\$\S*)?)\s*\(", text)
        clamp = re.search(r"\s\\?(clamp_scan_out\[2\]\.u_clamp_scan_out\.u_and)\s*\(", text)
        if not flop or not clamp:
            raise SystemExit("no u_domain_stage.open_q flop or no clamp of scan_out[2]")
        if args.mutation == "clamp":
            changes = {(clamp.group(1), "B"): net_of(flop.group(1).lstrip("\\"), "Q")}
        else:
            changes = {(clamp.group(1), "B"): "scan_en"}

    mutated = connect(text, changes)
    if args.mutation == "scan_en_inverters":
        name = chains[9][len(chains[9]) // 2]
        source = net_of(name, "SCE")
        declarations = re.search(r"^ *wire ", mutated, re.M)
        if not declarations:
            raise SystemExit("no wire declarations in the netlist")
        mutated = (mutated[:declarations.start()] + " wire scan_en_inverted;\n wire scan_en_restored;\n" +
                   mutated[declarations.start():])
        end = mutated.rindex("endmodule")
        mutated = (mutated[:end] + f" sg13g2_inv_1 scan_en_inverter_a (.A({source}), .Y(scan_en_inverted));\n"
                   " sg13g2_inv_1 scan_en_inverter_b (.A(scan_en_inverted), .Y(scan_en_restored));\n" + mutated[end:])
    if mutated == text:
        raise SystemExit("the mutation changed nothing")
    with open(args.output, "w") as handle:
        handle.write(mutated)
    for (name, pin), net in changes.items():
        print(f"{args.mutation}: {name} {pin} now ({net.strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
