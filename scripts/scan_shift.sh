#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--full] node NODE_NETLIST NODE_CHAINS
#        scripts/scan_shift.sh [--full] top TOP_NETLIST TOP_CHAINS NODE_NETLIST NODE_CHAINS
#        scripts/scan_shift.sh --selftest [NODE_NETLIST NODE_CHAINS]
# a netlist may also be given as an OpenROAD database (.odb)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$flow_home/platforms/asap7/lib/NLDM
out_root=${SCAN_SHIFT_OUT:-$root/build/scan_sim}
sim_limit=${SCAN_SHIFT_TIMEOUT:-3600}
seed=${SCAN_SHIFT_SEED:-1}
macros=$root/tb/models/fakeram_256x128.v,$root/tb/models/fakeram_256x64.v
node_result=$root/build/node/results/asap7/deq_node/base

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

read -r -d '' tool <<'PY'
import glob
import gzip
import json
import re
import sys
import traceback

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>\S)
""", re.S | re.X)

SCAN_FLOP = re.compile(r"^SDF")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, text_name):
        self.cell = cell
        self.name = name
        self.text_name = text_name
        self.pins = {}
        self.pin_text = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.ranges = {}
        self.port_bits = {}
        self.instances = []
        self.assigns = []
        self.text = []
        self.drivers = {}
        self.multiple = set()

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    width, _, value = token.partition("'")
    if not value:
        raise NetlistError(f"unsized constant {token} in a netlist")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else f"{int(digit, 16):04b}" for digit in digits)
    elif base == "d":
        bits = f"{int(digits):b}"
    else:
        raise NetlistError(f"cannot read the constant {token}")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["'" + bit for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = [(m.lastgroup, m.group(), m.start(), m.end())
                       for m in TOKEN.finditer(text) if m.lastgroup != "comment"]
        self.position = 0

    def fail(self, message):
        where = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, where) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][1] if index < len(self.tokens) else ""

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def name(self):
        kind, text, _, _ = self.take()
        if kind == "escaped":
            return text[1:], text
        if kind == "name":
            return text, text
        self.fail(f"expected a name, found '{text}'")

    def integer(self):
        kind, text, _, _ = self.take()
        if kind != "number" or "'" in text:
            self.fail(f"expected an integer, found '{text}'")
        return int(text)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        start = self.tokens[self.position][2]
        bits = self.expression_bits(module)
        end = self.tokens[self.position - 1][3] if bits is not None else start
        # an escaped name ends at white space, so one is kept after the text
        return bits or [], self.text[start:end] + " " if bits else ""

    def expression_bits(self, module):
        token = self.peek()
        if token in (")", ","):
            return None
        if token == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression_bits(module) or []
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression_bits(module) or []
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = self.tokens[self.position][0]
        if kind == "number":
            return constant_bits(self.take()[1])
        name, _ = self.name()
        if self.peek() == "[":
            self.take("[")
            first = self.integer()
            if self.peek() == ":":
                self.take(":")
                second = self.integer()
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        name, _ = self.name()
        module = Module(name)
        ports = []
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                port, _ = self.name()
                ports.append(port)
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            start = self.tokens[self.position][2]
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                if self.peek() == "wire":
                    self.take()
                width = self.range()
                while True:
                    net, _ = self.name()
                    if width:
                        module.ranges[net] = width
                    if word in ("input", "output", "inout"):
                        module.direction[net] = word
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                self.take()
                left, _ = self.expression(module)
                self.take("=")
                right, _ = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment widths differ")
                module.assigns.append((left, right))
            else:
                cell, _ = self.name()
                if self.peek() == "#":
                    self.fail(f"parameters on {cell} are not supported")
                inst_name, text_name = self.name()
                instance = Instance(cell, inst_name, text_name)
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin, _ = self.name()
                    self.take("(")
                    bits, text = self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                    instance.pin_text[pin] = text
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
                module.text.append(("instance", len(module.instances) - 1))
                continue
            module.text.append(("text", self.text[start:self.tokens[self.position - 1][3]]))
        for port in ports:
            if port not in module.direction:
                self.fail(f"port {port} of {name} has no direction")
            module.port_bits[port] = module.bits(port)
        return module


def pin_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b([^;]*);")
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for match in declaration.finditer(block.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", match.group(2))
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    pins[pin] = match.group(1)
            directions[block.group(1).lstrip("\\")] = pins
    return directions


LIBERTY = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;)
  | (?P<complex>\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;)
""", re.S | re.X)


def liberty_cell(text, start):
    root = {"group": "cell", "args": "", "attributes": {}, "children": []}
    stack = []
    for match in LIBERTY.finditer(text, start):
        if match.lastgroup == "open":
            group = {"group": match.group("group"), "args": match.group("args").strip().strip('"'),
                     "attributes": {}, "children": []}
            if stack:
                stack[-1]["children"].append(group)
            else:
                root = group
            stack.append(group)
        elif match.lastgroup == "close":
            stack.pop()
            if not stack:
                return root
        elif match.lastgroup == "attribute" and stack:
            stack[-1]["attributes"][match.group("key")] = match.group("value").strip('"')
    raise NetlistError("unterminated cell group in the Liberty file")


def verilog_expression(function, cell):
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    if re.search(r"'|\w\s+\w|\w\s*\(|\)\s*\w", function):
        raise NetlistError(f"{cell}: cannot read the function '{function}'")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(expression, cell):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
    if not match:
        raise NetlistError(f"{cell}: cannot read the edge '{expression}'")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def cell_model(group):
    name = group["args"]
    pins = [child for child in group["children"] if child["group"] == "pin"
            and child["attributes"].get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin['args'] for pin in pins)});"]
    lines += [f"  {pin['attributes']['direction']} {pin['args']};" for pin in pins]
    gated = "clock_gating_integrated_cell" in group["attributes"]
    for child in group["children"]:
        attributes = child["attributes"]
        if child["group"] in ("ff", "latch"):
            state, inverse = [variable.strip() for variable in child["args"].split(",")]
            lines.append(f"  reg {state};")
            if any(re.search(rf"\b{inverse}\b", pin["attributes"].get("function", "")) for pin in pins):
                lines.append(f"  wire {inverse} = ~{state};")
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if child["group"] == "ff":
                events = [edge(attributes["clocked_on"], name)]
                events += [edge(level, name) for level in (clear, preset) if level]
                body = f"{state} <= {verilog_expression(attributes['next_state'], name)};"
                if preset:
                    body = f"if ({verilog_expression(preset, name)}) {state} <= 1'b1; else {body}"
                if clear:
                    body = f"if ({verilog_expression(clear, name)}) {state} <= 1'b0; else {body}"
                lines.append(f"  always @({' or '.join(events)}) {body}")
            else:
                if clear or preset:
                    raise NetlistError(f"{name}: latch with clear or preset")
                lines.append(f"  always @* if ({verilog_expression(attributes['enable'], name)}) "
                             f"{state} = {verilog_expression(attributes['data_in'], name)};")
    if gated:
        role = {}
        for child in group["children"]:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if child["attributes"].get(key) == "true":
                    role[key] = child["args"]
        if len(role) != 3:
            raise NetlistError(f"{name}: clock gate pins not found")
        # transparent while the clock is low, as latch_posedge_precontrol
        lines += ["  reg IQ;",
                  f"  always @* if (!{role['clock_gate_clock_pin']}) "
                  f"IQ = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};"]
    for pin in pins:
        if pin["attributes"]["direction"] != "output":
            continue
        function = pin["attributes"].get("function") or (pin["attributes"].get("state_function") if gated else None)
        if function is None:
            raise NetlistError(f"{name}: no function for {pin['args']}")
        lines.append(f"  assign {pin['args']} = {verilog_expression(function, name)};")
    lines.append("endmodule")
    directions = {pin["args"]: pin["attributes"]["direction"] for pin in pins}
    return "\n".join(lines) + "\n", directions


def kit_models(cells, library_dir, path):
    by_vt = {}
    for cell in cells:
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", cell)
        if match:
            by_vt.setdefault({"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)], set()).add(cell)
    directions = {}
    with open(path, "w") as stream:
        for vt, wanted in sorted(by_vt.items()):
            for family in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
                if wanted <= set(directions):
                    break
                found = sorted(glob.glob(f"{library_dir}/asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
                if not found:
                    raise NetlistError(f"no {family} {vt} Liberty file in {library_dir}")
                opener = gzip.open if found[0].endswith(".gz") else open
                with opener(found[0], "rt") as library:
                    text = library.read()
                for cell in sorted(wanted - set(directions)):
                    start = text.find(f"cell ({cell})")
                    if start < 0:
                        continue
                    model, directions[cell] = cell_model(liberty_cell(text, start))
                    stream.write(model)
    return directions


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.traced = {}
        self.reduced_modules = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return self.cells.get(cell, {}).get(pin)

    def index(self, module):
        if module.drivers:
            return
        for port, bits in module.port_bits.items():
            if module.direction[port] == "input":
                for bit in bits:
                    module.drivers[bit] = ("port",)
        for number, instance in enumerate(module.instances):
            for pin, bits in instance.pins.items():
                direction = self.direction(instance.cell, pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: no pin {pin} on {instance.cell} ({instance.name})")
                if direction != "output":
                    continue
                for position, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    if bit in module.drivers:
                        module.multiple.add(bit)
                    module.drivers[bit] = ("instance", number, pin, position)
        for left, right in module.assigns:
            for bit, source in zip(left, right):
                if bit in module.drivers:
                    module.multiple.add(bit)
                module.drivers[bit] = ("assign", source)

    def trace_port(self, module, bit):
        key = (module.name, bit)
        if key not in self.traced:
            self.traced[key] = self.trace(module, bit)
        return self.traced[key]

    def trace(self, module, net):
        self.index(module)
        result = {"flops": 0, "inverters": 0, "crossings": [], "source": None, "error": None}
        visited = set()
        while True:
            if net.startswith("'"):
                result["error"] = f"constant {net[1:]} in {module.name}"
                return result
            if net in module.multiple:
                result["error"] = f"{net} in {module.name} has more than one driver"
                return result
            driver = module.drivers.get(net)
            if driver is None:
                result["error"] = f"{net} in {module.name} is undriven"
                return result
            if driver[0] == "port":
                result["source"] = net
                return result
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, number, pin, position = driver
            if number in visited:
                result["error"] = f"loop through {module.instances[number].name} in {module.name}"
                return result
            visited.add(number)
            instance = module.instances[number]
            cell = instance.cell
            if cell in self.modules:
                inner = self.modules[cell]
                port_bit = inner.port_bits[pin][position]
                found = self.trace_port(inner, port_bit)
                if found["error"]:
                    result["error"] = f"{instance.name}: {found['error']}"
                    return result
                result["flops"] += found["flops"]
                result["inverters"] += found["inverters"]
                result["crossings"].append((instance.name, port_bit, found["source"]))
                source_port = found["source"].split("[")[0]
                net = instance.pins[source_port][inner.port_bits[source_port].index(found["source"])]
                continue
            # a scan flop has QN alone, so every link inverts once, and once more
            # for each inverter on it
            if SCAN_FLOP.match(cell) and pin == "QN":
                result["flops"] += 1
                result["inverters"] += 1
                net = instance.pins.get("SI", ["'z"])[0]
            elif INVERTER.match(cell):
                result["inverters"] += 1
                net = instance.pins.get("A", ["'z"])[0]
            elif BUFFER.match(cell):
                net = instance.pins.get("A", ["'z"])[0]
            else:
                result["error"] = f"{instance.name} ({cell}) in {module.name} drives the chain"
                return result

    # D of every scan flop and ENA of every clock gate are left floating, so
    # the functional logic drops out of the simulation. neither pin counts
    # while SE is high, and a flop or gate that is not in shift turns unknown.
    def reduce(self, module, needed_outputs):
        self.index(module)
        keep = set()
        inputs_read = set()
        cut = {}
        pending = list(needed_outputs)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            driver = module.drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                inputs_read.add(net)
                continue
            if driver[0] == "assign":
                pending.append(driver[1])
                continue
            number = driver[1]
            if number in keep:
                continue
            keep.add(number)
            instance = module.instances[number]
            cell = instance.cell
            if cell in self.modules:
                inner = self.modules[cell]
                read = self.reduced(inner)[2]
                for pin, bits in instance.pins.items():
                    for port_bit, bit in zip(inner.port_bits[pin], bits):
                        if port_bit in read:
                            pending.append(bit)
                continue
            if SCAN_FLOP.match(cell):
                dropped = {"D"}
            elif CLOCK_GATE.match(cell):
                dropped = {"ENA"}
            else:
                dropped = set()
            cut[number] = dropped
            for pin, bits in instance.pins.items():
                if pin not in dropped and self.direction(cell, pin) != "output":
                    pending.extend(bits)
        return keep, cut, inputs_read

    # a block keeps the cone of its scan outputs alone, so a chain that leaves
    # it by another output meets an undriven net and fails
    def reduced(self, module):
        if module.name not in self.reduced_modules:
            self.reduced_modules[module.name] = self.reduce(module, module.port_bits["scan_out"])
        return self.reduced_modules[module.name]


def write_module(module, keep, cut, stream):
    ports = ", ".join(module.port_bits)
    stream.write(f"module {module.name} ({ports});\n")
    for kind, item in module.text:
        if kind == "text":
            stream.write(f"  {item}\n")
        elif keep is None or item in keep:
            instance = module.instances[item]
            dropped = cut.get(item, set()) if cut else set()
            pins = ", ".join(f".{pin}({'' if pin in dropped else text})"
                             for pin, text in instance.pin_text.items())
            stream.write(f"  {instance.cell} {instance.text_name} ({pins});\n")
    stream.write("endmodule\n\n")


def read_chains(path, module):
    chains = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6 or not fields[3].isdigit() or int(fields[3]) < 1:
            raise NetlistError(f"{path}:{number}: expected 'clock input output count first last'")
        clock, source, output, count = fields[:4]
        for bit, direction in ((clock, "input"), (output, "output")) + (((source, "input"),) if source != "-" else ()):
            port = bit.split("[")[0]
            if module.direction.get(port) != direction or bit not in module.port_bits[port]:
                raise NetlistError(f"{path}:{number}: {module.name} has no {direction} port {bit}")
        chains.append({"clock": clock, "input": source, "output": output, "listed": int(count),
                       "first": fields[4], "last": fields[5]})
    outputs = [chain["output"] for chain in chains]
    inputs = [chain["input"] for chain in chains if chain["input"] != "-"]
    for bit in set(outputs + inputs):
        if outputs.count(bit) + inputs.count(bit) > 1:
            raise NetlistError(f"{path}: {bit} is listed twice")
    unlisted = [bit for bit in module.port_bits.get("scan_out", []) if bit not in outputs]
    if unlisted:
        raise NetlistError(f"{path}: no chain listed for {', '.join(unlisted)}")
    return chains


LEVELS = {"node": ("deq_node", 8, ("clk",)), "top": ("deq_top", 9, ("clk", "ctl_clk"))}
FLUSH_MARGIN = 64


def bit_index(bit):
    return int(bit.split("[")[1].rstrip("]"))


def prepare(level, out, mode, options):
    top_name, width, clocks = LEVELS[level]
    modules = {}
    for path in options["netlists"].split(","):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    names = [top_name] + (["deq_node"] if level == "top" else [])
    widths = {"deq_node": LEVELS["node"][1], "deq_top": LEVELS["top"][1]}
    for name in names:
        if name not in modules:
            raise NetlistError(f"no module {name} in {options['netlists']}")
        for port in ("scan_in", "scan_out"):
            if len(modules[name].port_bits.get(port, [])) != widths[name]:
                raise NetlistError(f"{name} has no {widths[name]}-bit {port} port")

    # cell models: kit cells from Liberty, macros from the project models,
    # and empty modules for cells without connections
    used = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
    cells = pin_directions(options["macros"].split(","))
    cells.update(kit_models(used - set(cells), options["liberty"], f"{out}/kit_cells.v"))
    stubs = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell in cells or instance.cell in modules:
                continue
            if any(instance.pins.values()):
                raise NetlistError(f"no model for {instance.cell} ({instance.name})")
            stubs.add(instance.cell)
    with open(f"{out}/stubs.v", "w") as stream:
        for cell in sorted(stubs):
            stream.write(f"module {cell};\nendmodule\n")

    design = Design(modules, cells)
    node_chains = {}
    node_count = 0
    if level == "top":
        for chain in read_chains(options["node_chains"], modules["deq_node"]):
            node_chains[chain["output"]] = chain
        node_count = sum(instance.cell == "deq_node" for instance in modules[top_name].instances)
    chains = read_chains(options["chains"], modules[top_name])

    for chain in chains:
        if chain["clock"] not in clocks:
            raise NetlistError(f"{chain['output']}: the bench has no shift phase for clock {chain['clock']}")
        found = design.trace_port(modules[top_name], chain["output"])
        problems = []

        # a chain listed from "-" continues the node chains of its own index,
        # which start at scan_in of that index
        source = chain["input"]
        expected = chain["listed"]
        crossings = 0
        if source == "-":
            source = f"scan_in[{bit_index(chain['output'])}]"
            crossings = node_count
            inner = node_chains.get(chain["output"])
            if inner is None and node_count:
                raise NetlistError(f"{chain['output']}: no node chain of that index in {options['node_chains']}")
            if inner is not None:
                expected += node_count * inner["listed"]

        if found["error"]:
            problems.append(f"trace stops: {found['error']}")
        else:
            if found["source"] != source:
                problems.append(f"traced from {found['source']}, listed from {source}")
            crossed = [name for name, _, _ in found["crossings"]]
            if len(crossed) != crossings or len(set(crossed)) != len(crossed):
                problems.append(f"passes {len(crossed)} node chains, {crossings} expected")
            for name, port_bit, entry in found["crossings"]:
                inner = node_chains.get(port_bit)
                if port_bit != chain["output"] or inner is None or inner["input"] != entry:
                    problems.append(f"{name}: passes the node from {entry} to {port_bit}")
            if found["flops"] != expected:
                problems.append(f"netlist holds {found['flops']} flops, lists give {expected}")
        chain.update(index=bit_index(chain["output"]), expected=expected, traced=found["flops"],
                     inverted=None if found["error"] else found["inverters"] % 2 == 1,
                     problems=problems)

    cycles = {}
    for clock in clocks:
        lengths = [max(chain["expected"], chain["traced"]) for chain in chains if chain["clock"] == clock]
        cycles[clock] = 2 * max(lengths) + FLUSH_MARGIN if lengths else 0

    if mode == "reduced":
        with open(f"{out}/shift_netlist.v", "w") as stream:
            for name in names:
                module = modules[name]
                keep, cut, _ = design.reduced(module)
                write_module(module, keep, cut, stream)
                print(f"scan_shift: {name} reduced to {len(keep)} of {len(module.instances)} instances")
    with open(f"{out}/plan.json", "w") as stream:
        json.dump({"level": level, "width": width, "cycles": cycles, "chains": chains}, stream, indent=1)
    with open(f"{out}/plusargs", "w") as stream:
        stream.write(" ".join(f"+{clock}_cycles={count}" for clock, count in cycles.items()) + "\n")


def polarity(inverted):
    return {True: "inverted", False: "direct", None: "unknown"}[inverted]


def judge(out, trace_path):
    plan = json.load(open(f"{out}/plan.json"))
    width = plan["width"]
    rows = {}
    for line in open(trace_path):
        fields = line.split()
        if len(fields) != 4 or len(fields[2]) != width or len(fields[3]) != width:
            raise NetlistError(f"{trace_path}: unreadable line '{line.strip()}'")
        rows.setdefault(fields[0], []).append((fields[2], fields[3]))
    failed = 0
    for chain in plan["chains"]:
        clock_rows = rows.get(chain["clock"], [])
        if len(clock_rows) != plan["cycles"][chain["clock"]]:
            raise NetlistError(f"{trace_path}: {len(clock_rows)} {chain['clock']} shifts, "
                               f"{plan['cycles'][chain['clock']]} planned")
        column = width - 1 - chain["index"]
        given = [row[0][column] for row in clock_rows]
        shown = [row[1][column] for row in clock_rows]
        total = len(shown)
        seen = None
        for delay in range(1, total - FLUSH_MARGIN + 1):
            if shown[delay] not in "01":
                continue
            flip = int(shown[delay]) ^ int(given[0])
            if all(shown[cycle] in "01" and int(shown[cycle]) ^ flip == int(given[cycle - delay])
                   for cycle in range(delay, total)):
                seen = (delay, flip == 1)
                break
        problems = list(chain["problems"])
        unknown = sum(value not in "01" for value in shown[min(chain["expected"], total):])
        if unknown:
            problems.append(f"unknown at {unknown} of the samples after the fill")
        if seen is None:
            problems.append("scan_in does not reach scan_out intact")
        elif seen[0] != chain["expected"]:
            problems.append("length differs from the list")
        elif chain["inverted"] is not None and seen[1] != chain["inverted"]:
            problems.append("polarity differs from the netlist")
        verdict = "FAIL" if problems else "pass"
        failed += bool(problems)
        shown_length = f"{seen[0]} {polarity(seen[1])}" if seen else "none"
        line = (f"scan_shift: {chain['output']} on {chain['clock']}: expected {chain['expected']} "
                f"{polarity(chain['inverted'])}, traced {chain['traced']}, seen {shown_length}, {verdict}")
        if problems:
            line += " (" + "; ".join(problems) + ")"
        print(line)
    count = len(plan["chains"])
    if failed:
        print(f"scan_shift: FAIL {plan['level']}, {failed} of {count} chains")
        return 1
    print(f"scan_shift: PASS {plan['level']}, {count} chains")
    return 0


# the last flop of one chain takes its scan input from the last flop of another
def move_scan_input(netlist, chain_list, victim, donor, out):
    module = Parser(open(netlist).read(), netlist).modules()["deq_node"]
    last = {}
    for line in open(chain_list):
        fields = line.split()
        if len(fields) == 6:
            last[fields[2]] = re.sub(r"\\(.)", r"\1", fields[5])
    instances = {instance.name: instance for instance in module.instances}
    target = instances[last[victim]]
    target.pin_text["SI"] = instances[last[donor]].pin_text["QN"]
    with open(out, "w") as stream:
        write_module(module, None, None, stream)
    print(f"scan_shift: {target.name} now shifts from {last[donor]}")


def main(argv):
    try:
        if argv[0] == "prepare":
            prepare(argv[1], argv[2], argv[3], dict(arg.split("=", 1) for arg in argv[4:]))
            return 0
        if argv[0] == "judge":
            return judge(argv[1], argv[2])
        if argv[0] == "move_si":
            move_scan_input(*argv[1:6])
            return 0
    except NetlistError as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"scan_shift: FAIL tool: {type(error).__name__} in step {argv[0]}")
        return 1
    print(f"scan_shift: FAIL unknown step {argv[0]}")
    return 1


sys.exit(main(sys.argv[1:]))
PY

# netlist of a database
netlist_of() {
  local input=$1 out=$2
  if [[ $input != *.odb ]]; then
    echo "$input"
    return
  fi
  local written=$out/$(basename "$input" .odb).v
  echo 'read_db $::env(INPUT_ODB); write_verilog $::env(OUTPUT_V)' > "$out/write_verilog.tcl"
  INPUT_ODB=$input OUTPUT_V=$written timeout 900 openroad -exit -no_splash -no_init \
    "$out/write_verilog.tcl" > "$out/write_verilog.log" 2>&1 || return 1
  echo "$written"
}

# the embedded steps print their own FAIL line before a non-zero exit
python_step() {
  local step=$1
  shift
  timeout 900 python3 -c "$tool" "$@"
  local status=$?
  [[ $status -eq 124 ]] && fail "$step timed out"
  return $status
}

run_level() {
  local mode=reduced
  if [[ ${1:-} == --full ]]; then
    mode=full
    shift
  fi
  local level=${1:-}
  case $level in
    node) [[ $# -eq 3 ]] || fail "usage: node NODE_NETLIST NODE_CHAINS" ;;
    top) [[ $# -eq 5 ]] || fail "usage: top TOP_NETLIST TOP_CHAINS NODE_NETLIST NODE_CHAINS" ;;
    *) fail "unknown level '$level'" ;;
  esac
  shift
  local inputs=("$@")
  local out=$out_root/$level
  [[ $mode == full ]] && out=$out_root/${level}_full
  local started=$SECONDS

  for tool_name in python3 iverilog vvp timeout; do
    command -v $tool_name > /dev/null || fail "tool: $tool_name is not on PATH"
  done
  for file in "${inputs[@]}" $root/tb/scan_shift_tb.sv ${macros//,/ }; do
    [[ -r $file ]] || fail "cannot read $file"
  done
  [[ -d $liberty ]] || fail "cannot read the kit's Liberty folder $liberty"
  rm -rf "$out"
  mkdir -p "$out"

  local netlists chains node_chains=""
  if [[ $level == node ]]; then
    netlists=$(netlist_of "${inputs[0]}" "$out") || fail "openroad cannot write a netlist of ${inputs[0]}"
    chains=${inputs[1]}
  else
    local top_netlist node_netlist
    top_netlist=$(netlist_of "${inputs[0]}" "$out") || fail "openroad cannot write a netlist of ${inputs[0]}"
    node_netlist=$(netlist_of "${inputs[2]}" "$out") || fail "openroad cannot write a netlist of ${inputs[2]}"
    netlists=$top_netlist,$node_netlist
    chains=${inputs[1]}
    node_chains=node_chains=${inputs[3]}
  fi

  python_step "netlist reading" prepare $level "$out" $mode netlists="$netlists" chains="$chains" \
    $node_chains macros="$macros" liberty="$liberty" || exit 1

  local design=$out/shift_netlist.v
  [[ $mode == full ]] && design=${netlists//,/ }
  local defines=""
  [[ $level == top ]] && defines=-DSCAN_TOP
  local status
  timeout 900 iverilog -g2012 $defines -o "$out/shift.vvp" -s scan_shift_tb $root/tb/scan_shift_tb.sv \
    $design "$out/kit_cells.v" "$out/stubs.v" ${macros//,/ } > "$out/compile.log" 2>&1
  status=$?
  if [[ $status -ne 0 ]]; then
    head -n 5 "$out/compile.log" | sed 's/^/scan_shift: /'
    fail "tool: iverilog cannot compile the $level netlist (exit $status), see $out/compile.log"
  fi

  timeout $sim_limit vvp -n "$out/shift.vvp" $(cat "$out/plusargs") +seed=$seed +trace="$out/shift.trace" \
    > "$out/sim.log" 2>&1
  status=$?
  [[ $status -eq 124 ]] && fail "simulation timed out after $sim_limit s, see $out/sim.log"
  [[ $status -eq 0 ]] || fail "simulation ended with exit $status, see $out/sim.log"
  grep -q "^scan_shift_tb: done" "$out/sim.log" || fail "simulation did not finish, see $out/sim.log"

  python_step "trace check" judge "$out" "$out/shift.trace"
  status=$?
  echo "scan_shift: $level ($mode) took $((SECONDS - started)) s, $(cat "$out/plusargs")"
  return $status
}

expect_case() {
  local name=$1 want=$2 pattern=$3
  shift 3
  SCAN_SHIFT_OUT=$scratch/$name "$@" > "$scratch/$name.log" 2>&1
  local result=$?
  local verdict=fail
  [[ $result -eq 0 ]] && verdict=pass
  if [[ $verdict == "$want" ]] && grep -q -E -- "$pattern" "$scratch/$name.log"; then
    echo "selftest $name: ends in $want as it should ($(grep -m1 -E -- "$pattern" "$scratch/$name.log"))"
  else
    echo "selftest $name: WRONG (exit $result), see $scratch/$name.log"
    selftest_status=1
  fi
}

# each broken input must fail with its own message
selftest() {
  local netlist=${1:-$node_result/6_final.v}
  local chains=${2:-$node_result/scan_chains.txt}
  scratch=$out_root/selftest
  selftest_status=0
  rm -rf "$scratch"
  mkdir -p "$scratch"
  [[ -r $netlist ]] || fail "cannot read $netlist"
  [[ -r $chains ]] || fail "cannot read $chains"
  netlist=$(netlist_of "$netlist" "$scratch") || fail "openroad cannot write a netlist of $netlist"

  awk '$3 == "scan_out[3]" { $4 += 1 } { print }' "$chains" > "$scratch/long_chain.txt"
  sed 's/scan_out\[3\]/scan_out[9]/' "$chains" > "$scratch/bad_port.txt"
  python_step "scan input move" move_si "$netlist" "$chains" "scan_out[5]" "scan_out[2]" \
    "$scratch/moved_si.v" || exit 1

  expect_case clean pass "PASS node" "$0" node "$netlist" "$chains"
  expect_case missing fail "FAIL cannot read" "$0" node "$scratch/no_such_netlist.v" "$chains"
  expect_case bad_port fail "no output port scan_out\[9\]" "$0" node "$netlist" "$scratch/bad_port.txt"
  expect_case long_chain fail "scan_out\[3\] on clk: expected [0-9]+ .*FAIL" \
    "$0" node "$netlist" "$scratch/long_chain.txt"
  expect_case moved_si fail "scan_out\[5\] on clk: .*seen none, FAIL" "$0" node "$scratch/moved_si.v" "$chains"
  expect_case time_out fail "simulation timed out" env SCAN_SHIFT_TIMEOUT=1 "$0" node "$netlist" "$chains"
  return $selftest_status
}

if [[ ${1:-} == --selftest ]]; then
  shift
  selftest "$@"
  exit $?
fi
run_level "$@"
exit $?
