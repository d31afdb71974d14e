#!/usr/bin/env python3
import argparse
import re
import sys

from domain_layout import CheckError, Cone, evaluate, is_buffer, logic_of, read_liberty
from scan_chains import BUFFER, INVERTER, OUTPUT_PINS, SCAN_FLOP, plain, read_report

CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
ANY_FLOP = re.compile(r"sg13g2_s?df\w*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[().,;\[\]:{}=]")
CORE_CHAINS = range(8)
TOP_CHAINS = (8, 9)
TRACE_LIMIT = 100000


class NetlistError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name: (direction, bits, most significant first)
        self.widths = {}       # bus name: (msb, lsb)
        self.instances = {}    # name: (cell, {pin bit: net bit})
        self.aliases = {}      # net bit: net bit it is assigned from
        self.drivers = {}


def bits_of(name, widths):
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def expression(tokens, position, widths, path):
    """Bits of one connection expression, most significant first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expression(tokens, position, widths, path)
            bits += part
        return bits, position + 1
    if re.match(r"\d+'[bhd]", token):
        base = {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0]]
        width = int(token.split("'")[0])
        value = token.split("'")[1][1:].replace("_", "")
        if re.search(r"[xXzZ]", value):
            raise NetlistError(f"{path}: constant {token} is not 0 or 1")
        number = int(value, base)
        return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)], position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return bits_of(name, widths), position


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise NetlistError(f"{path}: cannot parse '{leftover[0]}'")
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(plain(tokens[position + 1]))
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif module is None:
            raise NetlistError(f"{path}: '{token}' outside a module")
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = (token, bits_of(name, module.widths))
                position += 1
            position += 1
        elif token == "assign":
            left, position = expression(tokens, position + 1, module.widths, path)
            if tokens[position] != "=":
                raise NetlistError(f"{path}: cannot parse an assign statement in {module.name}")
            right, position = expression(tokens, position + 1, module.widths, path)
            if tokens[position] != ";" or len(left) != len(right):
                raise NetlistError(f"{path}: cannot parse an assign statement in {module.name}")
            position += 1
            for bit, source in zip(left, right):
                module.aliases[bit] = source
        else:
            cell = token
            name = plain(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise NetlistError(f"{path}: cannot parse the instance after {cell} {name}")
            pins = {}
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise NetlistError(f"{path}: cannot parse a pin of {name}")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits, position = expression(tokens, position, module.widths, path)
                if tokens[position] != ")":
                    raise NetlistError(f"{path}: cannot parse pin {pin} of {name}")
                pins[pin] = bits
                position += 1
            if tokens[position + 1] != ";":
                raise NetlistError(f"{path}: no ';' after instance {name}")
            position += 2
            module.instances[name] = (cell, pins)
    return modules


def bind(module, modules):
    """Pin bit to net bit for every instance, with the bits of a hierarchical instance's bus pins named by the
    lower module's ports."""
    for name, (cell, pins) in module.instances.items():
        bound = {}
        for pin, bits in pins.items():
            if cell in modules:
                port = modules[cell].ports.get(pin)
                if port is None:
                    raise NetlistError(f"{module.name}: {name} connects {pin}, which {cell} lacks")
                if bits and len(bits) != len(port[1]):
                    raise NetlistError(f"{module.name}: {name} pin {pin} has {len(bits)} bits, {cell} {len(port[1])}")
                for port_bit, bit in zip(port[1], bits):
                    bound[port_bit] = bit
            elif len(bits) > 1:
                for offset, bit in enumerate(bits):
                    bound[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            else:
                bound[pin] = bits[0] if bits else None
        module.instances[name] = (cell, bound)
    for name, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if cell in modules:
                output = modules[cell].ports[re.sub(r"\[\d+\]$", "", pin)][0] == "output"
            else:
                output = pin in OUTPUT_PINS
            if output:
                if net in module.drivers:
                    raise NetlistError(f"{module.name}: net {net} has two drivers")
                module.drivers[net] = (name, pin)


# TRACE
class Design:
    def __init__(self, top, core, core_instance):
        self.levels = {"top": top, "core": core}
        self.core_instance = core_instance

    def step_back(self, level, net):
        """What drives a net: ('port', level, name), ('instance', level, name, pin) or ('alias', level, net)."""
        module = self.levels[level]
        if net in module.aliases:
            return ("alias", level, module.aliases[net])
        if net in module.drivers:
            name, pin = module.drivers[net]
            return ("instance", level, name, pin)
        for port, (direction, bits) in module.ports.items():
            if net in bits and direction == "input":
                return ("port", level, net)
        return None

    def out_of_core(self, port_bit):
        cell, pins = self.levels["top"].instances[self.core_instance]
        return pins.get(port_bit)


# CLAMP ENABLE
# Rows of a scan clamp's truth table: (data, test_mode), data the most significant.
CLAMP_DATA = 0b1100
CLAMP_TEST_MODE = 0b1010
CLAMP_MASK = 0b1111


def top_driver(design, net):
    """Driver of a top net for a cone: (instance, cell, pin), ('PORT', None, name), ('CONST', None, value) or None."""
    for _ in range(TRACE_LIMIT):
        if net in ("1'b0", "1'b1"):
            return ("CONST", None, net[-1])
        found = design.step_back("top", net)
        if found is None:
            return None
        if found[0] == "alias":
            net = found[2]
            continue
        if found[0] == "port":
            return ("PORT", None, found[2])
        name, pin = found[2], found[3]
        return (name, design.levels["top"].instances[name][0], pin)
    return None


def from_core(design, library, net):
    """Whether a top net comes from a zfeq_core output through buffers and inverters alone."""
    for _ in range(TRACE_LIMIT):
        found = top_driver(design, net)
        if found is None or found[0] in ("PORT", "CONST"):
            return False
        name, cell, pin = found
        if name == design.core_instance:
            return True
        logic = logic_of(library, cell)
        if logic is None or len(logic[0]) != 1:
            return False
        net = design.levels["top"].instances[name][1].get(logic[0][0])
    return False


def judge_clamp(design, library, name, test_mode):
    """Reason why a top cell on a chain is not a clamp that opens on test_mode alone, or None, and its data pin."""
    cell, pins = design.levels["top"].instances[name]
    logic = logic_of(library, cell)
    if logic is None or len(logic[1]) != 1:
        return f"passes through {cell} {name} in top", None
    inputs, functions = logic
    data = [pin for pin in inputs if pins.get(pin) and from_core(design, library, pins[pin])]
    if len(data) != 1:
        return f"passes through {cell} {name} in top, which has {len(data)} inputs from zfeq_core", None

    def leaf(found):
        return CLAMP_TEST_MODE if found[0] == "PORT" and found[2] == test_mode else None

    cone = Cone(library, lambda net: top_driver(design, net), lambda instance, pin:
                design.levels["top"].instances[instance][1].get(pin), leaf, CLAMP_MASK)
    values = {}
    for pin in inputs:
        if pin == data[0]:
            values[pin] = CLAMP_DATA
            continue
        if pins.get(pin) is None:
            return f"clamp {name} ({cell}) has input {pin} open", data[0]
        try:
            values[pin] = cone.column(pins[pin])
        except CheckError as error:
            return f"clamp {name} ({cell}) input {pin} is not from {test_mode} alone: {error}", data[0]
    table = evaluate(next(iter(functions.values())), values, CLAMP_MASK)
    if table != CLAMP_DATA & CLAMP_TEST_MODE:
        return (f"clamp {name} ({cell}) gives {table:04b} over (data, {test_mode}) = 11 10 01 00, not data & "
                f"{test_mode}"), data[0]
    return None, data[0]


def trace_chain(design, library, index, scan_in, scan_out, errors, test_mode):
    """Flops of one chain from the top's scan_out bit back to its scan_in bit, as (level, name), scan input first,
    with the clamps and core crossings on the way. A gate other than a buffer or inverter on the way must be a
    clamp: one input from zfeq_core, the others from the test_mode port, passing data in test mode alone."""
    level, net = "top", scan_out
    order = []
    clamps = []
    crossings = []
    inversions = 0
    for _ in range(TRACE_LIMIT):
        if level == "top" and net == scan_in:
            break
        found = design.step_back(level, net)
        if found is None:
            errors.append(f"chain {index}: net {net} in {level} has no driver, {len(order)} flops from the output")
            return None
        kind = found[0]
        if kind == "alias":
            net = found[2]
            continue
        if kind == "port":
            if level == "core":
                crossings.append(("in", net))
                net = design.out_of_core(net)
                level = "top"
                if net is None:
                    errors.append(f"chain {index}: core input {found[2]} is open at the top")
                    return None
                continue
            errors.append(f"chain {index}: reaches {net}, not {scan_in}, {len(order)} flops from the output")
            return None
        name, pin = found[2], found[3]
        cell, pins = design.levels[level].instances[name]
        if level == "top" and name == design.core_instance:
            crossings.append(("out", pin))
            level, net = "core", pin
            continue
        if SCAN_FLOP.match(cell) and pin == "Q":
            order.append((level, name))
            net = pins.get("SCD")
        elif BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            inversions += 1
            net = pins.get("A")
        elif level == "top":
            reason, data = judge_clamp(design, library, name, test_mode)
            if data is None:
                errors.append(f"chain {index}: {reason}")
                return None
            if reason:
                errors.append(f"chain {index}: {reason}")
            clamps.append(name)
            net = pins.get(data)
        else:
            errors.append(f"chain {index}: passes through {cell} {name} in {level}")
            return None
        if net is None:
            errors.append(f"chain {index}: an input of {name} in {level} is open")
            return None
    else:
        errors.append(f"chain {index}: no end after {TRACE_LIMIT} steps")
        return None
    order.reverse()
    if inversions % 2:
        errors.append(f"chain {index}: {inversions} inverters, so the chain inverts")
    return order, clamps, crossings


def source_port(design, level, net, allowed, limit=256):
    """Top port that a net comes from through the allowed cells (name: input pin), or a reason why not."""
    inversions = 0
    for _ in range(limit):
        found = design.step_back(level, net)
        if found is None:
            return None, f"net {net} in {level} has no driver"
        if found[0] == "alias":
            net = found[2]
            continue
        if found[0] == "port":
            if level == "core":
                net = design.out_of_core(found[2])
                level = "top"
                if net is None:
                    return None, f"core input {found[2]} is open at the top"
                continue
            return (net, inversions), None
        name, pin = found[2], found[3]
        cell, pins = design.levels[level].instances[name]
        for pattern, input_pin, inverting in allowed:
            if pattern.match(cell):
                inversions += inverting
                net = pins.get(input_pin)
                break
        else:
            return None, f"{cell} {name} in {level}"
        if net is None:
            return None, f"an input of {name} in {level} is open"
    return None, f"more than {limit} cells"


def scan_enable_source(design, library, level, net, known):
    """Port that a scan enable net comes from through buffers alone, as (port, None), or (None, the first other
    cell met going back from the flop)."""
    path = []
    result = None
    for _ in range(TRACE_LIMIT):
        if (level, net) in known:
            result = known[(level, net)]
            break
        path.append((level, net))
        found = design.step_back(level, net)
        if found is None:
            result = (None, f"net {net} in {level} has no driver")
            break
        if found[0] == "alias":
            net = found[2]
            continue
        if found[0] == "port":
            if level == "core":
                net = design.out_of_core(found[2])
                level = "top"
                if net is None:
                    result = (None, f"core input {found[2]} is open at the top")
                    break
                continue
            result = (net, None)
            break
        name, pin = found[2], found[3]
        cell, pins = design.levels[level].instances[name]
        if not is_buffer(library, cell):
            result = (None, f"{cell} {name} in {level}")
            break
        net = pins.get(logic_of(library, cell)[0][0])
        if net is None:
            result = (None, f"an input of {name} in {level} is open")
            break
    else:
        result = (None, f"more than {TRACE_LIMIT} cells")
    for key in path:
        known[key] = result
    return result


def scan_enable_tree(module, library, port, hierarchical):
    """The one-input cells below a level's scan enable port, walked forward through buffers and inverters: (buffers,
    inverters, most such cells between the port and a scan enable pin). For the log only; it judges nothing."""
    loads = {}
    for name, (cell, pins) in module.instances.items():
        if cell in hierarchical:
            continue
        for pin, net in pins.items():
            if net is not None and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, cell, pin))
    assigned = {}
    for bit, source in module.aliases.items():
        assigned.setdefault(source, []).append(bit)
    buffers, inverters, deepest = set(), set(), 0
    front, seen = [(port, 0)], set()
    while front:
        net, depth = front.pop()
        if net in seen:
            continue
        seen.add(net)
        front += [(bit, depth) for bit in assigned.get(net, [])]
        for name, cell, pin in loads.get(net, []):
            if pin == "SCE":
                deepest = max(deepest, depth)
                continue
            logic = logic_of(library, cell)
            if logic is None or len(logic[0]) != 1 or len(logic[1]) != 1:
                continue
            (inverters if INVERTER.match(cell) else buffers).add(name)
            output = next(iter(logic[1]))
            if module.instances[name][1].get(output) is not None:
                front.append((module.instances[name][1][output], depth + 1))
    return len(buffers), len(inverters), deepest


CLOCK_PATH = [(BUFFER, "A", 0), (INVERTER, "A", 1), (CLOCK_GATE, "CLK", 0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="top netlist, with zfeq_core as a cell")
    parser.add_argument("--core-netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the top (chains 8 and 9)")
    parser.add_argument("--core-chains", required=True, help="chain report of zfeq_core (chains 0 to 7)")
    parser.add_argument("--plusargs", required=True, help="argument file with the chain lengths")
    parser.add_argument("--top", default="zfeq")
    parser.add_argument("--core", default="zfeq_core")
    parser.add_argument("--core-instance", default="u_core")
    parser.add_argument("--liberty", action="append", required=True, help="cell functions of the kit")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        read_liberty(path, library)
    if not library:
        raise NetlistError("the Liberty files hold no cells")

    top_modules = read_netlist(args.netlist)
    core_modules = read_netlist(args.core_netlist)
    if args.top not in top_modules:
        raise NetlistError(f"{args.netlist} has no module {args.top}")
    if args.core not in core_modules:
        raise NetlistError(f"{args.core_netlist} has no module {args.core}")
    if args.core in top_modules:
        raise NetlistError(f"{args.netlist} defines {args.core} itself")
    top, core = top_modules[args.top], core_modules[args.core]
    bind(core, {})
    bind(top, {args.core: core})
    cores = [name for name, (cell, pins) in top.instances.items() if cell == args.core]
    if cores != [args.core_instance]:
        raise NetlistError(f"{args.top} holds {args.core} as {cores}, not as {args.core_instance} alone")
    design = Design(top, core, args.core_instance)
    errors = []

    # REPORTS
    core_report = read_report(args.core_chains)
    top_report = read_report(args.chains)
    if [chain["index"] for chain in core_report] != list(CORE_CHAINS):
        errors.append(f"the core report lists chains {[chain['index'] for chain in core_report]}, not 0 to 7")
    if [chain["index"] for chain in top_report] != list(TOP_CHAINS):
        errors.append(f"the top report lists chains {[chain['index'] for chain in top_report]}, not 8 and 9")
    report = sorted(core_report + top_report, key=lambda chain: chain["index"])
    for chain in report:
        if chain["length"] != len(chain["flops"]):
            errors.append(f"chain {chain['index']}: header says {chain['length']} flops, the report lists "
                          f"{len(chain['flops'])}")
        if chain["index"] in TOP_CHAINS and (chain["scan_in"], chain["scan_out"]) != (
                f"scan_in[{chain['index']}]", f"scan_out[{chain['index']}]"):
            errors.append(f"chain {chain['index']}: the report gives {chain['scan_in']} to {chain['scan_out']}")

    # TRACE
    chained = {}
    for chain in report:
        index = chain["index"]
        level = "core" if index in CORE_CHAINS else "top"
        traced = trace_chain(design, library, index, f"scan_in[{index}]", f"scan_out[{index}]", errors, args.test_mode)
        if traced is None:
            print(f"chain {index}: not traced")
            continue
        order, clamps, crossings = traced
        wanted_crossings = [("out", chain["scan_out"]), ("in", chain["scan_in"])] if level == "core" else []
        if crossings != wanted_crossings:
            errors.append(f"chain {index}: crosses {args.core_instance} at {crossings}, not {wanted_crossings}")
        if len(clamps) != (1 if level == "core" else 0):
            errors.append(f"chain {index}: passes {len(clamps)} clamps")
        strays = [name for where, name in order if where != level]
        if strays:
            errors.append(f"chain {index}: holds {len(strays)} flops outside {level}, such as {strays[0]}")
        names = [name for where, name in order]
        for name in names:
            if (level, name) in chained:
                errors.append(f"chain {index}: {name} is already in chain {chained[(level, name)]}")
                break
            chained[(level, name)] = index
        if len(names) != chain["length"]:
            errors.append(f"chain {index}: the netlist has {len(names)} flops, the report {chain['length']}")
        elif names != chain["flops"]:
            first = next(i for i, (a, b) in enumerate(zip(names, chain["flops"])) if a != b)
            errors.append(f"chain {index}: position {first} holds {names[first]} in the netlist and "
                          f"{chain['flops'][first]} in the report")

        # Clock of every flop: chain 8 on reg_clk, the others on clk.
        wanted_clock = "reg_clk" if index == 8 else "clk"
        clocks = {}
        for where, name in order:
            net = design.levels[where].instances[name][1].get("CLK")
            found, reason = source_port(design, where, net, CLOCK_PATH) if net else (None, "CLK is open")
            if found is None or found[1] % 2:
                errors.append(f"chain {index}: the clock of {name} cannot be traced to a port ({reason or 'inverted'})")
                break
            clocks[found[0]] = clocks.get(found[0], 0) + 1
        if set(clocks) - {wanted_clock}:
            errors.append(f"chain {index}: flops on {clocks}, not on {wanted_clock} alone")
        print(f"chain {index}: {chain['scan_in']} to {chain['scan_out']} in {level}, {len(names)} flops in the "
              f"netlist, {chain['length']} in the report, clocks {clocks}, {len(clamps)} clamps")

    # FLOPS OUTSIDE THE CHAINS
    known = {}
    for level, module in design.levels.items():
        flops = [name for name, (cell, pins) in module.instances.items() if SCAN_FLOP.match(cell)]
        loose = [name for name in flops if (level, name) not in chained]
        plain_flops = [name for name, (cell, pins) in module.instances.items()
                       if ANY_FLOP.match(cell) and not SCAN_FLOP.match(cell)]
        if loose:
            errors.append(f"{len(loose)} scan flops of {module.name} are in no chain, such as {loose[0]}")
        print(f"{module.name}: {len(flops)} scan flops, {len(flops) - len(loose)} of them in chains, "
              f"{len(plain_flops)} flops without scan")

        # SCAN ENABLE
        # Buffers only: an inverter pair passes the shift but leaves the tree to the router's repair.
        blocked = {}
        for name in flops:
            net = module.instances[name][1].get("SCE")
            port, reason = scan_enable_source(design, library, level, net, known) if net else (None, "SCE is open")
            if port != args.scan_enable:
                reason = reason or f"port {port}"
                blocked.setdefault(reason, []).append(name)
        for reason, names in sorted(blocked.items()):
            errors.append(f"the scan enable of {len(names)} scan flops in {level}, such as {names[0]}, does not come "
                          f"from {args.scan_enable} through buffers alone: it meets {reason}")
        print(f"{module.name}: {len(flops) - sum(len(names) for names in blocked.values())} of {len(flops)} scan "
              f"flops take {args.scan_enable} through buffers alone")
        buffers, inverters, deepest = scan_enable_tree(module, library, args.scan_enable, {args.core})
        print(f"{module.name}: below {args.scan_enable}, {buffers} buffers and {inverters} inverters, at most {deepest} "
              f"of them on the way to a scan flop")

    for error in errors:
        print(f"FAIL {error}")
    with open(args.plusargs, "w") as handle:
        handle.write(f"+chain_count={len(report)}\n")
        for chain in report:
            handle.write(f"+chain_length_{chain['index']}={chain['length']}\n")
    print("scan chains: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError, NetlistError, CheckError) as error:
        print(f"FAIL {error}")
        print("scan chains: FAIL")
        sys.exit(1)
