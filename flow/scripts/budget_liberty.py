#!/usr/bin/env python3
"""The flow's copy of a partition's timing view, each input's hold and setup
checks raised to its minimum and maximum budgets.

usage: budget_liberty.py VIEW.lib BUDGETS.tsv OUT.lib

VIEW.lib is the view that write_timing_model wrote at one corner. BUDGETS.tsv
has a row for each input port with a budget: port, clock, clock_pin,
period_ns, budget_min_ns, budget_max_ns (either may be empty),
mean_latency_ns, the mean arrival of the clock at the partition's registers
from its pin at that corner, and setup_uncertainty_ns and
hold_uncertainty_ns, the clock uncertainty of the timing that reads the
copy. A budget counts from that mean arrival, so the earliest arrival at the
port that it allows is mean_latency_ns + budget_min_ns after the clock at the
clock pin, and the latest mean_latency_ns + budget_max_ns. Each hold_rising
or hold_falling check of the port against the clock pin is raised to at
least the first figure less the hold uncertainty, and each setup_rising or
setup_falling check to at least period_ns less the second and the setup
uncertainty, so that the slack of the check is the budget's margin; a check
that asks more stays as it is. A port with no such check is
listed and left as it is. The script stops on a budget for a port that the
view lacks, on a view whose time unit is not 1 ns, and on a check whose
values it can't read.
"""
import csv
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
CONSTRAINT = re.compile(r'^\s*(rise|fall)_constraint\([^)]*\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*values\()(.*)(\);\s*)$')
CHECKS = ("hold_rising", "hold_falling", "setup_rising", "setup_falling")
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def read_budgets(path):
    budgets = {}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        needed = {"port", "clock", "clock_pin", "period_ns", "budget_min_ns", "budget_max_ns", "mean_latency_ns",
                  "setup_uncertainty_ns", "hold_uncertainty_ns"}
        if rows.fieldnames is None or not needed <= set(rows.fieldnames):
            sys.exit(f"{path}: the header lacks one of {sorted(needed)}")
        for row in rows:
            try:
                mean = float(row["mean_latency_ns"])
                period = float(row["period_ns"])
                setup_uncertainty = float(row["setup_uncertainty_ns"])
                hold_uncertainty = float(row["hold_uncertainty_ns"])
                targets = {}
                if row["budget_min_ns"] != "":
                    targets["hold"] = mean + float(row["budget_min_ns"]) - hold_uncertainty
                if row["budget_max_ns"] != "":
                    targets["setup"] = period - mean - float(row["budget_max_ns"]) - setup_uncertainty
            except (TypeError, ValueError):
                sys.exit(f"{path}: unreadable figures in row {row}")
            if not targets:
                sys.exit(f"{path}: no budget in row {row}")
            budgets[row["port"]] = (row["clock_pin"], targets)
    if not budgets:
        sys.exit(f"{path}: no budget")
    return budgets


def raise_values(text, target, where):
    """the values text with each number raised to target; the highest old figure"""
    numbers = NUMBER.findall(text)
    if not numbers or re.sub(r'[\s",\\]', "", NUMBER.sub("", text)):
        sys.exit(f"{where}: cannot read the values {text}")
    highest = max(float(number) for number in numbers)
    raised = NUMBER.sub(lambda match: f"{max(float(match.group(0)), target):.5f}", text)
    return raised, highest


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    view, budget_path, out = sys.argv[1:]
    budgets = read_budgets(budget_path)
    with open(view) as stream:
        lines = stream.read().split("\n")
    if not any(re.match(r'^\s*time_unit\s*:\s*"1ns"\s*;', line) for line in lines):
        sys.exit(f"{view}: the time unit is not 1 ns")

    seen = set()
    checks = {}
    pin = None
    depth = 0
    pin_depth = None
    timing_depth = None
    related = None
    kind = None
    constraint = False
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pin_depth = depth
            if pin in budgets:
                seen.add(pin)
        elif pin is not None and re.match(r'^\s*timing\(\)\s*\{\s*$', line):
            timing_depth = depth
            related = kind = None
        elif timing_depth is not None:
            if RELATED.match(line):
                related = RELATED.match(line).group(1)
            elif TYPE.match(line):
                kind = TYPE.match(line).group(1)
            elif CONSTRAINT.match(line):
                constraint = True
            elif constraint and re.match(r'^\s*values\(', line) and not VALUES.match(line):
                sys.exit(f"{view}:{index + 1}: values that run over more than one line")
            elif constraint and VALUES.match(line) and pin in budgets:
                clock_pin, targets = budgets[pin]
                check = kind.split("_")[0] if kind else None
                if related == clock_pin and kind in CHECKS and check in targets:
                    head, text, tail = VALUES.match(line).groups()
                    raised, highest = raise_values(text, targets[check], f"{view}:{index + 1}")
                    lines[index] = head + raised + tail
                    old = checks.get((pin, check), highest)
                    checks[(pin, check)] = max(old, highest)
        depth += line.count("{") - line.count("}")
        if constraint and timing_depth is not None and depth <= timing_depth + 1:
            constraint = False
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
    if depth != 0:
        sys.exit(f"{view}: unbalanced braces")
    missing = sorted(set(budgets) - seen)
    if missing:
        sys.exit(f"{view}: no pin for the budgets of {' '.join(missing)}")

    raised = {"hold": 0, "setup": 0}
    for port in sorted(budgets):
        clock_pin, targets = budgets[port]
        for check, target in sorted(targets.items()):
            if (port, check) not in checks:
                print(f"budget_liberty: {port} has no {check} check against {clock_pin}, left as it is")
                continue
            if checks[(port, check)] < target:
                raised[check] += 1
                print(f"budget_liberty: {port} {check} against {clock_pin} raised from "
                      f"{checks[(port, check)]:.3f} to {target:.3f} ns")
    with open(out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"budget_liberty: of {len(budgets)} budgeted inputs, {raised['hold']} hold and "
          f"{raised['setup']} setup checks raised, {out}")


if __name__ == "__main__":
    main()
