#!/usr/bin/env python3
"""usage: merge_views.py CORNER SWEEP_DIR OUT_LIB

Joins the timing models that flow/node/views.tcl writes at each pair of
clock and data transitions into one view: checks indexed by the data and
clock pins' transitions, clock-to-output arcs and insertion delays by the
clock's. The checks and the clock-to-output tables are moved by the
derates' share that views.tcl measured at one point of the sweep, the
clock-to-output to its latest in the slow and typical views and to its
earliest in the fast view, less the derate that the top applies to it. Each input pin takes the lowest max_transition
of the cells that it drives, each output the max_capacitance of its
driver, from the libraries that the sweep read.
"""

import gzip
import re
import sys
from pathlib import Path

VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
SWEEP_NAME = re.compile(r"_c([0-9.]+)_d([0-9.]+)\.lib$")

# the top's constraints derate every cell's delay arcs, the node's among
# them, so its clock-to-output is written divided by that derate
TOP_DERATE = {"late": 1.05, "early": 0.95}


def fail(message):
    sys.exit(f"merge_views: {message}")


def read_sweep(directory, corner):
    models = {}
    for path in sorted(Path(directory).glob(f"deq_node_{corner}_c*_d*.lib")):
        match = SWEEP_NAME.search(path.name)
        models[(float(match.group(1)), float(match.group(2)))] = path.read_text().splitlines()
    if not models:
        fail(f"no models of corner {corner} in {directory}")
    clocks = sorted({clock for clock, _ in models})
    datas = sorted({data for _, data in models})
    for clock in clocks:
        for data in datas:
            if (clock, data) not in models:
                fail(f"model at clock {clock} and data {data} missing")
    if len(clocks) < 2 or len(datas) < 2:
        fail("the sweep needs two clock and two data transitions at least")
    return models, clocks, datas


def skeleton(lines):
    return [VALUES.sub(r"\1values()", line) for line in lines]


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def liberty_limits(paths):
    """max_transition of input pins and max_capacitance of output pins, by cell/pin"""
    limits = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            default_transition = None
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = None
            for line in stream:
                stripped = line.strip()
                match = re.match(r"default_max_transition\s*:\s*([0-9.eE+-]+)", stripped)
                if match and cell is None:
                    default_transition = float(match.group(1))
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                    limits[(cell, pin)] = {"max_transition": default_transition}
                match = re.match(r"(max_transition|max_capacitance)\s*:\s*([0-9.eE+-]+)", stripped)
                if match and pin is not None:
                    limits[(cell, pin)][match.group(1)] = float(match.group(2))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return limits


def port_limits(path, limits):
    result = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 3:
            fail(f"unreadable line in {path}: {line}")
        name, direction, cells = fields[0], fields[1], fields[2:]
        key = "max_transition" if direction == "input" else "max_capacitance"
        values = []
        for cell_pin in cells:
            cell, pin = cell_pin.rsplit("/", 1)
            value = limits.get((cell, pin), {}).get(key)
            if value is None:
                fail(f"no {key} for {cell_pin} behind port {name}")
            values.append(value)
        result[name] = (key, min(values))
    if not result:
        fail(f"no ports in {path}")
    return result


def read_margins(path):
    point = None
    checks = {}
    outputs = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "point":
            point = (float(fields[1]), float(fields[2]))
            continue
        if len(fields) != 6 or fields[0] not in ("derated", "plain") or fields[1] not in ("check", "output"):
            fail(f"unreadable line in {path}: {line}")
        tag, kind, port, edge, first, second = fields
        table = checks if kind == "check" else outputs
        table[(tag, port, edge)] = (float(first), float(second))
    if point is None or not checks or not outputs:
        fail(f"no measured point or margins in {path}")
    return point, checks, outputs


def row_text(values):
    return ", ".join(f"{value:.5f}" for value in values)


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[0])
    corner, sweep_dir, out_path = sys.argv[1:4]
    models, clocks, datas = read_sweep(sweep_dir, corner)
    base = models[(clocks[0], datas[0])]
    shape = skeleton(base)
    for key, lines in models.items():
        if skeleton(lines) != shape:
            fail(f"model at clock {key[0]} and data {key[1]} differs in structure")
    libraries = (Path(sweep_dir) / f"libraries_{corner}.txt").read_text().split()
    if not libraries:
        fail(f"no libraries listed for corner {corner}")
    ports = port_limits(Path(sweep_dir) / f"ports_{corner}.txt", liberty_limits(libraries))

    point, checks, outputs = read_margins(Path(sweep_dir) / f"margins_{corner}.txt")
    if point not in models:
        fail(f"the measured point {point} is not in the sweep")
    tolerance = 0.5
    worst_check = 0.0

    clock_index = row_text(clocks)
    data_index = row_text(datas)
    out = []
    group = None
    timing_type = None
    pin = None
    pins_limited = set()
    index = 0
    while index < len(base):
        line = base[index]
        stripped = line.strip()

        # templates of the joined tables
        if stripped.startswith("lu_table_template(template_1)"):
            loads = None
            end = index
            while not base[end].strip().startswith("}"):
                match = re.search(r'index_1\("([^"]*)"\)', base[end])
                if match:
                    loads = match.group(1)
                end += 1
            if loads is None:
                fail("template_1 has no load index")
            out += [
                "  lu_table_template(clock_and_load) {",
                "    variable_1 : input_net_transition;",
                "    variable_2 : total_output_net_capacitance;",
                f'    index_1("{clock_index}");',
                f'    index_2("{loads}");',
                "  }",
                "  lu_table_template(data_and_clock) {",
                "    variable_1 : constrained_pin_transition;",
                "    variable_2 : related_pin_transition;",
                f'    index_1("{data_index}");',
                f'    index_2("{clock_index}");',
                "  }",
                "  lu_table_template(clock_only) {",
                "    variable_1 : input_net_transition;",
                f'    index_1("{clock_index}");',
                "  }",
            ]
            index = end + 1
            continue

        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin = match.group(1)
        if stripped.startswith("bus("):
            pin = None
        match = re.match(r"timing_type\s*:\s*(\w+);", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r"(\w+)\((template_1|scalar)\)\s*\{", stripped)
        if match:
            group = (match.group(1), match.group(2))

        # pin limits after the pin's capacitance
        if stripped.startswith("capacitance :") and pin in ports and pin not in pins_limited:
            out.append(line)
            indent = line[: len(line) - len(line.lstrip())]
            key, value = ports[pin]
            out.append(f"{indent}{key} : {value:.4f};")
            pins_limited.add(pin)
            index += 1
            continue

        match = VALUES.match(line)
        if match and group is not None:
            indent = match.group(1)
            name, template = group
            header_at = len(out) - 1
            while not out[header_at].strip().startswith(f"{name}("):
                header_at -= 1
            header_indent = out[header_at][: len(out[header_at]) - len(out[header_at].lstrip())]
            if timing_type in ("setup_rising", "hold_rising") and template == "scalar":
                edge = {"rise_constraint": "rise", "fall_constraint": "fall"}[name]
                slot = 0 if timing_type == "setup_rising" else 1
                derated = checks.get(("derated", pin, edge))
                plain = checks.get(("plain", pin, edge))
                if derated is None or plain is None:
                    fail(f"no measured {timing_type} of {pin} {edge}")
                model = numbers(VALUES.match(models[point][index]).group(2))[0]
                worst_check = max(worst_check, abs(plain[slot] - model))
                if abs(plain[slot] - model) > tolerance:
                    fail(f"{timing_type} of {pin} {edge}: measured {plain[slot]:.2f}, model {model:.2f}")
                shift = derated[slot] - plain[slot]
                rows = []
                for data in datas:
                    rows.append(row_text([numbers(VALUES.match(models[(clock, data)][index]).group(2))[0] + shift
                                          for clock in clocks]))
                out[header_at] = f"{header_indent}{name}(data_and_clock) {{"
                out.append(f'{indent}index_1("{data_index}");')
                out.append(f'{indent}index_2("{clock_index}");')
                out.append(f"{indent}values(" + ", ".join(f'"{row}"' for row in rows) + ");")
            elif timing_type == "rising_edge" and template == "template_1":
                edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(name)
                shift = 0.0
                if edge is not None:
                    derated = outputs.get(("derated", pin, edge))
                    plain = outputs.get(("plain", pin, edge))
                    if derated is None or plain is None:
                        fail(f"no measured clock-to-output of {pin} {edge}")
                    if corner == "fast":
                        target = derated[1] / TOP_DERATE["early"]
                    else:
                        target = derated[0] / TOP_DERATE["late"]
                    shift = target - plain[0]
                    if abs(shift) > 0.25 * plain[0]:
                        fail(f"clock-to-output of {pin} {edge} moves by {shift:.1f} ps")
                rows = []
                for clock in clocks:
                    row = numbers(VALUES.match(models[(clock, datas[0])][index]).group(2))
                    for data in datas[1:]:
                        other = numbers(VALUES.match(models[(clock, data)][index]).group(2))
                        if max(abs(a - b) for a, b in zip(row, other)) > 0.01:
                            fail(f"arc of {pin} depends on the data transition")
                    rows.append(row_text([value + shift for value in row]))
                out[header_at] = f"{header_indent}{name}(clock_and_load) {{"
                # the load index line written by the model stays, as index_2
                if out[-1].strip().startswith("index_1("):
                    out[-1] = out[-1].replace("index_1(", "index_2(")
                    out.insert(len(out) - 1, f'{indent}index_1("{clock_index}");')
                out.append(f"{indent}values(" + ", ".join(f'"{row}"' for row in rows) + ");")
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path") and template == "scalar":
                row = [numbers(VALUES.match(models[(clock, datas[0])][index]).group(2))[0] for clock in clocks]
                out[header_at] = f"{header_indent}{name}(clock_only) {{"
                out.append(f'{indent}index_1("{clock_index}");')
                out.append(f'{indent}values("{row_text(row)}");')
            else:
                fail(f"table {name}({template}) of {pin} in a {timing_type} arc is not expected")
            group = None
            index += 1
            continue

        out.append(line)
        index += 1

    missing = set(ports) - pins_limited
    if missing:
        fail(f"no limit written on {len(missing)} pins, such as {sorted(missing)[0]}")
    Path(out_path).write_text("\n".join(out) + "\n")
    print(f"merge_views: {corner}: {len(ports)} pins limited, measured checks within "
          f"{worst_check:.2f} ps of the model's at the measured point")


if __name__ == "__main__":
    main()
