#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[().,;\[\]:{}=]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv\w*$")
KIT_CELL = re.compile(r"sg13g2_\w+$")
CLAMP = re.compile(r"u_clamp\w*\.u_and$")
CORE_INSTANCE = "u_core"
CORE_MODULE = "zfeq_core"


# NETLIST READER
# Bus bits become names such as sym_data[3]; a concatenation becomes a list of bits, most significant first.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise ValueError(f"{path}: cannot read '{leftover[0]}'")
    modules = {}
    module = None
    position = 0

    def expression():
        nonlocal position
        bits = []
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(expression())
            position += 1
            return bits
        token = tokens[position]
        position += 1
        if "'" in token:
            width, value = token.split("'")
            return [f"{int(width)}'{value}"] if int(width) == 1 else [f"const:{token}"] * int(width)
        name = plain(token)
        if tokens[position] == "[":
            if tokens[position + 2] == ":":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            name += f"[{tokens[position + 1]}]"
            position += 3
        elif module is not None and name in module.ports and module.ports[name][1] is not None:
            high, low = module.ports[name][1]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(plain(tokens[position + 1]))
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if tokens[position] == "[":
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    module.ports[plain(tokens[position])] = (token, bounds)
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            target = expression()
            if tokens[position] != "=":
                raise ValueError(f"{path}: cannot read an assign in {module.name}")
            position += 1
            source = expression()
            if tokens[position] != ";" or len(target) != len(source):
                raise ValueError(f"{path}: cannot read the assign to {target[0]} in {module.name}")
            position += 1
            module.assigns.extend(zip(target, source))
        else:
            cell = plain(token)
            name = plain(tokens[position + 1])
            if module is None or tokens[position + 2] != "(":
                raise ValueError(f"{path}: cannot read the statement at {cell} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise ValueError(f"{path}: cannot read a pin of {name}")
                pin = tokens[position + 1]
                position += 3
                pins[pin] = expression() if tokens[position] != ")" else []
                if tokens[position] != ")":
                    raise ValueError(f"{path}: cannot read pin {pin} of {name}")
                position += 1
            if tokens[position + 1] != ";":
                raise ValueError(f"{path}: no ';' after instance {name}")
            position += 2
            module.instances[name] = (cell, pins)
    return modules


# KIT CELLS
# A flip-flop is a Liberty cell with an ff group; its state pin is the output whose function is IQ, and its clear
# and preset pins are read from the group. A tie cell is one whose output function is a constant. A cell with an ff,
# latch or statetable group, or an integrated clock gate, holds state.
def read_cells(paths):
    flops = {}
    ties = {}
    stateful = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", chunk):
                stateful.add(name)
            pins = re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", chunk, flags=re.S)
            for pin, body in pins:
                constant = re.search(r"function\s*:\s*\"([01])\"", body)
                if constant and re.search(r"direction\s*:\s*\"?output", body):
                    ties[name] = (pin, constant.group(1))
            group = re.search(r"\n\s*ff\s*\([^)]*\)\s*\{(.*?)\}", chunk, flags=re.S)
            if not group:
                continue
            state = [pin for pin, body in pins if re.search(r"direction\s*:\s*\"?output", body)
                     and re.search(r"function\s*:\s*\"\(?IQ\)?\"", body)]
            if not state:
                raise ValueError(f"{path}: flip-flop {name} has no output with function IQ")
            controls = []
            for kind in ("clear", "preset"):
                expression = re.search(kind + r"\s*:\s*\"([^\"]*)\"", group.group(1))
                if expression:
                    for negated, pin, postfix in re.findall(r"(!?)\s*(\w+)\s*('?)", expression.group(1)):
                        controls.append((pin, "1" if negated or postfix else "0"))
            flops[name] = (state[0], controls)
    if not flops:
        raise ValueError("no flip-flop cells found in " + " ".join(paths))
    return flops, ties, stateful


# KIT MODELS
# The cell models keep each flop's and latch's state in a sequential primitive, whose output net is the state. Its
# notifier is the input whose every change gives x in the primitive's table. The memory models keep their words in
# an unpacked array of a behavioral module inside the macro, and drive each read port from a register.
def model_files(list_path):
    files = []
    with open(list_path) as handle:
        for line in handle:
            for word in line.split("//")[0].split():
                if word.startswith(("-", "+")):
                    continue
                path = os.path.expandvars(word)
                if "$" in path:
                    raise ValueError(f"{list_path}: cannot resolve {word}")
                files.append(path)
    if not files:
        raise ValueError(f"{list_path} names no model files")
    return files


def read_models(paths):
    text = ""
    for path in paths:
        with open(path) as handle:
            text += re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S) + "\n"

    primitives = {}
    for name, ports, body in re.findall(r"\bprimitive\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendprimitive", text, re.S):
        output = ports.split(",")[0].strip()
        if not re.search(r"\breg\s+" + output + r"\s*;", body):
            continue
        notifier = None
        for row in re.search(r"\btable\b(.*?)\bendtable", body, re.S).group(1).split(";"):
            fields = row.split(":")
            columns = re.findall(r"\(\w\w\)|\S", fields[0])
            if len(fields) == 3 and fields[2].strip() == "x" and columns.count("*") == 1 \
                    and set(columns) <= {"*", "?"}:
                notifier = columns.index("*")
        primitives[name] = notifier

    modules = dict(re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule", text, re.S))
    state_cells = {}
    behavioral = {}
    for name, body in modules.items():
        registers = set(re.findall(r"\breg\s*(?:\[[^\]]*\]\s*)?(\w+)\s*;", body))
        states = []
        for primitive, connections in re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", body, re.M):
            if primitive in primitives:
                nets = [net.strip() for net in connections.split(",")]
                notifier = None if primitives[primitive] is None else nets[primitives[primitive] + 1]
                if notifier is not None and notifier not in registers:
                    raise ValueError(f"model {name}: notifier {notifier} of {primitive} is not a register")
                states.append((nets[0], notifier))
        if states:
            state_cells[name] = states
        arrays = re.findall(r"\breg\s*\[[^\]]*\]\s*(\w+)\s*\[[^\]]*\]\s*;", body)
        if arrays:
            outputs = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
            read_registers = [source for target, source in re.findall(r"\bassign\s+(\w+)\s*=\s*(\w+)\s*;", body)
                              if target in outputs and source in registers]
            if len(arrays) != 1 or not read_registers:
                raise ValueError(f"memory model {name}: {len(arrays)} arrays and {len(read_registers)} read registers")
            behavioral[name] = (arrays[0], read_registers)

    # The first instance in a macro is the one that the FUNCTIONAL define selects.
    memories = {}
    for name, body in modules.items():
        for module, parameters, instance in re.findall(r"\b(\w+)\s*#\s*\((.*?)\)\s*(\w+)\s*\(", body, re.S):
            if module in behavioral and name not in memories:
                width = re.search(r"\.P_ADDR_WIDTH\s*\(\s*(\d+)\s*\)", parameters)
                if not width:
                    raise ValueError(f"memory macro {name}: no P_ADDR_WIDTH for {instance}")
                array, read_registers = behavioral[module]
                memories[name] = (instance, array, 2 ** int(width.group(1)), read_registers)
    if not state_cells or not memories:
        raise ValueError("no sequential primitives or no memory models found in " + " ".join(paths))
    return state_cells, memories


# STRIP AND CORE
def optional_bit(pins, pin):
    bits = pins.get(pin)
    return bits[0] if bits and len(bits) == 1 else None


def single_bit(pins, pin, name):
    bits = pins.get(pin)
    if not bits or len(bits) != 1:
        raise ValueError(f"pin {pin} of {name} is not connected to one net")
    return bits[0]


# CLAMPS
# A clamp is a cell named after zfeq_clamp whose data input traces back through buffers to exactly one core output
# bit. Every core output bit must pass exactly one clamp.
def find_clamps(top, core):
    core_pins = top.instances[CORE_INSTANCE][1]
    core_outputs = {}
    for port, (kind, bounds) in core.ports.items():
        if kind != "output":
            continue
        width = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
        nets = core_pins.get(port, [])
        if len(nets) != width:
            raise ValueError(f"{CORE_INSTANCE}.{port} has {len(nets)} of {width} bits connected in the top")
        high = 0 if bounds is None else max(bounds)
        for offset, net in enumerate(nets):
            core_outputs[net] = port if bounds is None else f"{port}[{high - offset}]"

    drivers = {}
    for name, (cell, pins) in top.instances.items():
        if BUFFER.match(cell) and optional_bit(pins, "X"):
            drivers[optional_bit(pins, "X")] = single_bit(pins, "A", name)
    for target, source in top.assigns:
        drivers[target] = source

    clamps = []
    clamped_bits = {}
    for name, (cell, pins) in sorted(top.instances.items()):
        if not CLAMP.search(name):
            continue
        data_pins = []
        for pin in ("A", "B"):
            net = single_bit(pins, pin, name)
            for _ in range(64):
                if net in core_outputs or net not in drivers:
                    break
                net = drivers[net]
            if net in core_outputs:
                data_pins.append((pin, core_outputs[net]))
        if len(data_pins) != 1:
            raise ValueError(f"clamp {name}: {len(data_pins)} inputs come from {CORE_INSTANCE}, not one")
        pin, bit = data_pins[0]
        if bit in clamped_bits:
            raise ValueError(f"{CORE_INSTANCE}.{bit} passes clamps {clamped_bits[bit]} and {name}")
        clamped_bits[bit] = name
        clamps.append((name, pin, "B" if pin == "A" else "A", bit))
    missing = sorted(set(core_outputs.values()) - set(clamped_bits))
    if missing:
        raise ValueError(f"{len(missing)} outputs of {CORE_INSTANCE} pass no clamp, such as {missing[0]}")
    return clamps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of zfeq")
    parser.add_argument("--core", required=True, help="netlist of zfeq_core")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--models", required=True, help="option file that lists the kit's simulation models")
    parser.add_argument("--waive", action="append", default=[],
                        help="pattern of strip flops without reset that may stay X until they are first known")
    parser.add_argument("--leave-out", help="pattern of zfeq_core instances; the first flop, latch or memory that "
                                            "it matches is not held, for a bad case")
    parser.add_argument("--out", required=True, help="include file for the bench")
    args = parser.parse_args()

    flop_cells, tie_cells, stateful_cells = read_cells(args.liberty)
    state_cells, memory_cells = read_models(model_files(args.models))
    top_modules = read_netlist(args.top)
    core_modules = read_netlist(args.core)
    if "zfeq" not in top_modules:
        raise ValueError(f"{args.top} has no module zfeq")
    if CORE_MODULE not in core_modules:
        raise ValueError(f"{args.core} has no module {CORE_MODULE}")
    if CORE_MODULE in top_modules and top_modules[CORE_MODULE].instances:
        raise ValueError(f"{args.top} holds a {CORE_MODULE} of its own")
    top = top_modules["zfeq"]
    core = core_modules[CORE_MODULE]
    if top.instances.get(CORE_INSTANCE, (None,))[0] != CORE_MODULE:
        raise ValueError(f"{args.top}: no instance {CORE_INSTANCE} of {CORE_MODULE}")

    # strip flops, every flip-flop instance of the top outside the core
    strip = sorted((name, flop_cells[cell][0]) for name, (cell, pins) in top.instances.items() if cell in flop_cells)
    if not strip:
        raise ValueError(f"{args.top}: no flip-flops outside {CORE_INSTANCE}")

    # Waived flops have no working reset (every clear and preset tied off, through buffers or inverters) and match
    # a waiver pattern.
    sources = {}
    for name, (cell, pins) in top.instances.items():
        if cell in tie_cells:
            pin, value = tie_cells[cell]
            sources[single_bit(pins, pin, name)] = ("tie", value)
        elif BUFFER.match(cell) or INVERTER.match(cell):
            output = "X" if BUFFER.match(cell) else "Y"
            if optional_bit(pins, output):
                sources[optional_bit(pins, output)] = (output, single_bit(pins, "A", name))

    def constant(net):
        inverted = False
        for _ in range(64):
            if net in ("1'b0", "1'b1"):
                return str(int(net[-1]) ^ inverted)
            kind, source = sources.get(net, (None, None))
            if kind == "tie":
                return str(int(source) ^ inverted)
            if kind is None:
                return None
            inverted ^= kind == "Y"
            net = source
        return None

    def without_reset(name):
        cell, pins = top.instances[name]
        return all(constant(single_bit(pins, pin, name)) == inactive for pin, inactive in flop_cells[cell][1])

    waived = set()
    for pattern in args.waive:
        matched = [name for name, pin in strip if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise ValueError(f"waiver {pattern} matches no strip flop")
        with_reset = [name for name in matched if not without_reset(name)]
        if with_reset:
            raise ValueError(f"waiver {pattern} matches {len(with_reset)} flops with a reset, such as {with_reset[0]}")
        waived.update(matched)

    clamps = find_clamps(top, core)

    # DOMAIN STATE
    # Every instance of zfeq_core is a kit cell or a memory macro, and every kit cell that holds state has a model
    # whose sequential primitives all have a notifier.
    states = []
    memories = []
    for name, (cell, pins) in sorted(core.instances.items()):
        if cell in memory_cells:
            memories.append((name, *memory_cells[cell]))
        elif cell in stateful_cells or cell in state_cells:
            if cell not in state_cells or any(notifier is None for net, notifier in state_cells[cell]):
                raise ValueError(f"{args.core}: {name} is a {cell}, which holds state, but its model has no "
                                 "sequential primitive with a notifier")
            states += [(name, net, notifier) for net, notifier in state_cells[cell]]
        elif not KIT_CELL.match(cell):
            raise ValueError(f"{args.core}: {name} is a {cell}, neither a kit cell nor a memory macro")
    if not states or not memories:
        raise ValueError(f"{args.core}: {len(states)} flop or latch states and {len(memories)} memories found")
    checked_states = list(states)
    checked_memories = list(memories)

    left_out = None
    if args.leave_out:
        matched = [entry[0] for entry in states + memories if fnmatch.fnmatchcase(entry[0], args.leave_out)]
        if not matched:
            raise ValueError(f"{args.leave_out} matches no flop, latch or memory of {CORE_MODULE}")
        left_out = min(matched)
        states = [entry for entry in states if entry[0] != left_out]
        memories = [entry for entry in memories if entry[0] != left_out]
    words = sum(entry[3] for entry in memories)

    # INCLUDE FILE
    lines = [f"// generated by tests/checks/power_up_netlist.py from {args.top} and {args.core}, do not edit",
             f"localparam int STRIP_FLOPS = {len(strip)};",
             f"localparam int CLAMPS = {len(clamps)};",
             f"localparam int DOMAIN_STATES = {len(states)};",
             f"localparam int MEMORIES = {len(memories)};",
             f"localparam int MEMORY_WORDS = {words};",
             f'localparam string LEFT_OUT = "{left_out or ""}";',
             "",
             "wire [STRIP_FLOPS-1:0] strip_q;",
             "string strip_names [STRIP_FLOPS];",
             "bit strip_waived [STRIP_FLOPS];"]
    for index, (name, pin) in enumerate(strip):
        lines.append(f"assign strip_q[{index}] = dut.{escaped(name)}.{pin};")
    lines += ["", "wire [CLAMPS-1:0] clamp_data;", "wire [CLAMPS-1:0] clamp_out;", "string clamp_names [CLAMPS];"]
    for index, (name, data_pin, enable_pin, bit) in enumerate(clamps):
        lines.append(f"assign clamp_data[{index}] = dut.{escaped(name)}.{data_pin};")
        lines.append(f"assign clamp_out[{index}] = dut.{escaped(name)}.X;")
    lines += ["", "initial begin"]
    for index, (name, pin) in enumerate(strip):
        lines.append(f'  strip_names[{index}] = "{name}";')
        if name in waived:
            lines.append(f"  strip_waived[{index}] = 1'b1;")
    for index, (name, data_pin, enable_pin, bit) in enumerate(clamps):
        lines.append(f'  clamp_names[{index}] = "{name} ({CORE_INSTANCE}.{bit})";')
    lines.append("end")

    def state(name, item):
        return f"dut.{CORE_INSTANCE}.{escaped(name)}.{item}"

    def memory(name, instance, item):
        return f"dut.{CORE_INSTANCE}.{escaped(name)}.{instance}.{item}"

    def fill_memories():
        fill = []
        for name, instance, array, depth, read_registers in memories:
            fill.append(f"  for (int address = 0; address < {depth}; address++)")
            fill.append(f"    {memory(name, instance, array)}[address] = 'x;")
        return fill

    # The notifiers are toggled before the release, so that every primitive holds x when its net is let go.
    lines += ["", "task automatic hold_domain();"]
    lines += [f"  force {state(name, net)} = 1'bx;" for name, net, notifier in states]
    for name, instance, array, depth, read_registers in memories:
        lines += [f"  force {memory(name, instance, register)} = 'x;" for register in read_registers]
    lines += fill_memories()
    lines += ["endtask", "", "task automatic release_domain();"]
    lines += [f"  {state(name, notifier)} = {state(name, notifier)} !== 1'b0 ? 1'b0 : 1'b1;"
              for name, net, notifier in states]
    lines += fill_memories()
    lines += [f"  release {state(name, net)};" for name, net, notifier in states]
    for name, instance, array, depth, read_registers in memories:
        lines += [f"  release {memory(name, instance, register)};" for register in read_registers]
    lines += ["endtask", "",
              "task automatic count_known_domain(output int known_states, output int known_words, output string first);",
              "  known_states = 0;", "  known_words = 0;", '  first = "";']
    for name, net, notifier in checked_states:
        lines.append(f'  if ({state(name, net)} !== 1\'bx) begin known_states++; if (first == "") first = "{name}"; end')
    for name, instance, array, depth, read_registers in checked_memories:
        for register in read_registers:
            lines.append(f"  if ({memory(name, instance, register)} !== 'x) begin known_words++; "
                         f'if (first == "") first = "{name} {register}"; end')
        lines.append(f"  for (int address = 0; address < {depth}; address++)")
        lines.append(f"    if ({memory(name, instance, array)}[address] !== 'x) begin known_words++; "
                     f'if (first == "") first = $sformatf("{name} word %0d", address); end')
    lines.append("endtask")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    flops = sum(1 for name, net, notifier in states if core.instances[name][0] in flop_cells)
    print(f"{len(strip)} strip flops ({len(waived)} waived), {len(clamps)} clamps; {CORE_MODULE} held: {flops} flops, "
          f"{len(states) - flops} clock gate latches, {len(memories)} memories of {words} words"
          + (f"; {left_out} left out" if left_out else "") + f"; written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL power_up_netlist: {error}")
        sys.exit(1)
