#!/usr/bin/env python3
"""Flow gate for continuous integration"""

import argparse
import sys
import tempfile
from pathlib import Path

# Each figure of the flow's summary, the pending key that may excuse it, and when it fails
RULES = [
    ("setup_func_ss_ps", "flow_setup", lambda value: value < 0, "negative setup slack in func at SS"),
    ("setup_shift_ss_ps", "flow_setup", lambda value: value < 0, "negative setup slack in shift at SS"),
    ("hold_func_ff_ps", "flow_hold", lambda value: value < 0, "negative hold slack in func at FF"),
    ("hold_shift_ff_ps", "flow_hold", lambda value: value < 0, "negative hold slack in shift at FF"),
    ("slew_cap_violations_func_slow", "flow_electrical", lambda value: value > 0, "pins over slew or load limits in func at SS"),
    ("slew_cap_violations_func_fast", "flow_electrical", lambda value: value > 0, "pins over slew or load limits in func at FF"),
    ("slew_cap_violations_shift_slow", "flow_electrical", lambda value: value > 0, "pins over slew or load limits in shift at SS"),
    ("slew_cap_violations_shift_fast", "flow_electrical", lambda value: value > 0, "pins over slew or load limits in shift at FF"),
    ("router_violations", "flow_router_drc", lambda value: value > 0, "router DRC violations"),
    ("unrouted_nets", "flow_unrouted", lambda value: value > 0, "unrouted signal nets"),
    ("placement_violations", "flow_placement", lambda value: value > 0, "illegal placement, macros included"),
    ("unconnected_supply_pins", "flow_supply", lambda value: value > 0, "supply pins on no supply net"),
    ("supply_nets_failed", "flow_supply", lambda value: value > 0, "supply nets that fail the grid check"),
]


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise SystemExit(f"check_flow: FAIL {path}:{number}: cannot read '{line}'")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            raise SystemExit(f"check_flow: FAIL {path}:{number}: '{words[1]}' is no number")
    return figures


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def check(summary, pending):
    figures = read_summary(summary)
    listed = read_pending(pending)
    failures = 0
    for figure, key, bad, meaning in RULES:
        if figure not in figures:
            print(f"check_flow: FAIL {figure} is missing from {summary}")
            failures += 1
            continue
        value = figures[figure]
        if not bad(value):
            print(f"check_flow: pass {figure} = {value:g}")
        elif key in listed:
            print(f"check_flow: open {figure} = {value:g} ({meaning}), listed as {key} in {pending}")
        else:
            print(f"check_flow: FAIL {figure} = {value:g}: {meaning}, not listed in {pending}")
            failures += 1
    return failures


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        summary = Path(folder) / "summary.txt"
        pending = Path(folder) / "pending"
        good = "\n".join(f"{figure} 0" for figure, *_ in RULES) + "\n"
        summary.write_text(good)
        pending.write_text("")
        print("check_flow: self-test, clean summary")
        if check(summary, pending):
            return 1
        print("check_flow: self-test, negative setup slack and a router violation")
        summary.write_text(good.replace("setup_func_ss_ps 0", "setup_func_ss_ps -3.5").replace("router_violations 0", "router_violations 2"))
        if check(summary, pending) != 2:
            return 1
        print("check_flow: self-test, the same with both listed")
        pending.write_text("flow_setup    3.5 ps short\nflow_router_drc  two markers\n")
        if check(summary, pending):
            return 1
        print("check_flow: self-test, pins over the slew limit at SS")
        summary.write_text(good.replace("slew_cap_violations_func_slow 0", "slew_cap_violations_func_slow 9"))
        if check(summary, pending) != 1:
            return 1
        print("check_flow: self-test, a missing figure")
        summary.write_text(good.replace("unrouted_nets 0\n", ""))
        if check(summary, pending) != 1:
            return 1
    print("check_flow: self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the flow's final figures to zero, or to rows of the pending list.")
    parser.add_argument("--summary", default="build/flow/reports/summary.txt")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    summary = Path(arguments.summary)
    if not summary.exists():
        print(f"check_flow: FAIL {summary} does not exist")
        return 1
    failures = check(summary, Path(arguments.pending))
    print(f"check_flow: {'FAIL' if failures else 'PASS'}, {failures} figure(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
