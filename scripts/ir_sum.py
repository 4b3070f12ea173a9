#!/usr/bin/env python3
"""Static drop from bump to instance, the top's and the node's sign-off added.

usage: ir_sum.py [--top DIR] [--node DIR] [--verbose]
       ir_sum.py --selftest
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
RAILS = ("VDD", "VSS")
GROUND = {"VSS"}
NODES = [f"u_node{index}" for index in range(8)]
PEAK_SCALE = 1.25
TOTAL_LIMIT_PCT = 3.0
NODE_LIMIT_PCT = 1.5


class TableError(Exception):
    pass


def read_supply(folder):
    path = os.path.join(folder, "VDD.log")
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", text, re.M)
    if not supply:
        raise TableError(f"{path} has no supply voltage line")
    volts = float(supply.group(1))
    if volts <= 0:
        raise TableError(f"{path} gives a supply of {volts} V")
    return volts


def read_table(folder, rail, supply):
    """Return (instance, x, y, drop in volts) for every row of RAIL.voltage.csv."""
    path = os.path.join(folder, f"{rail}.voltage.csv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        raise TableError(f"{path} does not start with the voltage table's header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != 6 or fields[1] != rail:
                raise ValueError
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except ValueError:
            raise TableError(f"{path} line {number} is not read: {line[:80]!r}")
        drop = volts if rail in GROUND else supply - volts
        # the table rounds to 1 uV, so anything beyond that is no drop
        if drop < -2e-6:
            raise TableError(f"{path} line {number} lies outside the supply: {line[:80]!r}")
        rows.append((fields[0], x, y, drop))
    if not rows:
        raise TableError(f"{path} holds no rows")
    return rows


def instance_drops(rows, names, path):
    drops = {}
    for name, _, _, drop in rows:
        if name in names:
            if name in drops:
                raise TableError(f"{path} lists {name} twice")
            drops[name] = drop
    missing = [name for name in names if name not in drops]
    if missing:
        raise TableError(f"{path} has no row for {', '.join(missing)}")
    return drops


def check(top, node, verbose):
    top_supply = read_supply(top)
    node_supply = read_supply(node)
    if abs(top_supply - node_supply) > 1e-9:
        raise TableError(f"the top was solved at {top_supply} V and the node at {node_supply} V")
    supply = top_supply
    print(f"ir_sum: top tables {top}, node tables {node}, supply {supply:.2f} V")

    def percent(volts):
        return 100 * PEAK_SCALE * volts / supply

    passed = True
    for rail in RAILS:
        top_rows = read_table(top, rail, supply)
        node_rows = read_table(node, rail, supply)
        at_pins = instance_drops(top_rows, NODES, os.path.join(top, f"{rail}.voltage.csv"))
        node_name, node_x, node_y, node_drop = max(node_rows, key=lambda row: row[3])

        # one node run serves every instance, R0 and MY alike, so each
        # instance adds the same node drop to its own drop at the pins
        worst = max(NODES, key=lambda name: at_pins[name])
        total = at_pins[worst] + node_drop
        total_pct = percent(total)
        node_pct = percent(node_drop)
        verdict = total_pct <= TOTAL_LIMIT_PCT and node_pct <= NODE_LIMIT_PCT
        passed = passed and verdict
        if verbose:
            for name in NODES:
                print(f"ir_sum: {rail} {name} pins {1000 * at_pins[name]:.3f} mV, "
                      f"with the node {percent(at_pins[name] + node_drop):.3f}%")
            print(f"ir_sum: {rail} node worst at {node_name} ({node_x:.2f}, {node_y:.2f})")
        print(f"ir_sum: {rail} top {1000 * at_pins[worst]:.3f} mV at {worst} pins "
              f"+ node {1000 * node_drop:.3f} mV = {1000 * total:.3f} mV at 1x; "
              f"at {PEAK_SCALE}x {total_pct:.3f}% (limit {TOTAL_LIMIT_PCT}%), "
              f"node {node_pct:.3f}% (limit {NODE_LIMIT_PCT}%): {'PASS' if verdict else 'FAIL'}")
    return passed


def write_case(folder, supply, rows_by_rail):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "VDD.log"), "w") as log:
        log.write(f"Supply voltage   : {supply:.2e} V\n")
    for rail, rows in rows_by_rail.items():
        with open(os.path.join(folder, f"{rail}.voltage.csv"), "w") as table:
            table.write(HEADER + "\n")
            for line in rows:
                table.write(line + "\n")


def selftest():
    def top_rows(rail, drop_mv):
        volts = drop_mv / 1000 if rail in GROUND else 0.7 - drop_mv / 1000
        rows = [f"{name},{rail},M1,{10 * index}.0,5.0,{volts:.6f}" for index, name in enumerate(NODES)]
        return rows + [f"FILLER_1_1,{rail},M1,1.0,1.0,{0.0 if rail in GROUND else 0.7:.6f}"]

    def node_rows(rail, drop_mv):
        volts = drop_mv / 1000 if rail in GROUND else 0.7 - drop_mv / 1000
        return [f"u_lane/_1_,{rail},M1,3.0,4.0,{volts:.6f}",
                f"u_lane/_2_,{rail},M1,6.0,4.0,{0.0 if rail in GROUND else 0.7:.6f}"]

    good_top = {rail: top_rows(rail, 5.0) for rail in RAILS}
    good_node = {rail: node_rows(rail, 2.5) for rail in RAILS}
    cases = [
        ("good", "PASS", 0, good_top, good_node, None),
        ("node_over", r"VSS .*node 1\.607% \(limit 1\.5%\): FAIL", 1,
         good_top, {"VDD": good_node["VDD"], "VSS": node_rows("VSS", 9.0)}, None),
        ("sum_over", r"VDD .*at 1\.25x 3\.125% \(limit 3\.0%\).*: FAIL", 1,
         {"VDD": top_rows("VDD", 15.0), "VSS": good_top["VSS"]}, good_node, None),
        ("unparsed_line", r"FAIL .*line 3 is not read", 1,
         good_top, {"VDD": good_node["VDD"], "VSS": good_node["VSS"][:1] + ["u_lane/_2_,VSS,M1,6.0,4.0,n/a"]}, None),
        ("missing_table", r"FAIL cannot read .*VSS\.voltage\.csv", 1,
         good_top, {"VDD": good_node["VDD"]}, None),
        ("empty_table", r"FAIL .*VDD\.voltage\.csv holds no rows", 1,
         good_top, {"VDD": [], "VSS": good_node["VSS"]}, None),
        ("missing_node", r"FAIL .*has no row for u_node7", 1,
         {"VDD": top_rows("VDD", 5.0)[:7], "VSS": good_top["VSS"]}, good_node, None),
        ("other_supply", r"FAIL the top was solved at 0\.7 V and the node at 0\.63 V", 1,
         good_top, good_node, 0.63),
    ]
    status = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, pattern, expected, top_case, node_case, node_supply in cases:
            top = os.path.join(scratch, name, "top")
            node = os.path.join(scratch, name, "node")
            write_case(top, 0.7, top_case)
            write_case(node, node_supply or 0.7, node_case)
            run = subprocess.run([sys.executable, __file__, "--top", top, "--node", node],
                                 capture_output=True, text=True)
            found = [line for line in run.stdout.splitlines() if re.search(pattern, line)]
            if run.returncode == expected and found:
                kind = "passes" if expected == 0 else "fails"
                print(f"selftest {name}: {kind} as it should ({found[0]})")
            else:
                print(f"selftest {name}: WRONG (exit {run.returncode})\n{run.stdout}{run.stderr}")
                status = 1
    print("selftest: PASS" if status == 0 else "selftest: FAIL")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/deq_top/ir")
    parser.add_argument("--node", default="build/signoff/deq_node/ir")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    try:
        passed = check(args.top, args.node, args.verbose)
    except TableError as error:
        print(f"ir_sum: FAIL {error}")
        return 1
    print("ir_sum: PASS" if passed else "ir_sum: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
