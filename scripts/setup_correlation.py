#!/usr/bin/env python3
# Setup correlation table
import argparse
import re
import statistics
import sys

PATH_FIELDS = ["slack", "launch", "capture", "crpr", "uncertainty", "setup", "data_cell", "data_wire", "data_cap",
               "data_slew", "launch_wire", "capture_wire", "clock_cap"]

# Steps from the flow's session to sign-off's, each with one input swapped
STEPS = [
    ("loading", "flow", "router_flow_rc"),
    ("timer", "router_flow_rc", "opensta_flow_rc"),
    ("extraction", "opensta_flow_rc", "opensta_signoff_rc"),
    ("libraries", "opensta_signoff_rc", "signoff"),
]
SESSIONS = ["flow", "router_flow_rc", "opensta_flow_rc", "opensta_signoff_rc", "signoff", "router_signoff_rc",
            "opensta_extraction"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_session(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "end":
        fail(f"{path} is cut short")
    session = {"worst": [], "paths": {}, "derates": [], "references": [], "path_order": []}
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session" and len(fields) == 6:
            session["label"] = fields[1]
        elif kind == "worst_slack" and len(fields) == 2:
            session["worst_slack"] = float(fields[1])
        elif kind == "derate" and len(fields) == 2:
            session["derates"].append(normal_derate(fields[1], path))
        elif kind == "reference" and len(fields) == 3:
            session["references"].append((fields[1], fields[2]))
        elif kind == "worst" and len(fields) == 5:
            session["worst"].append((fields[2], fields[3], float(fields[4])))
        elif kind == "path" and len(fields) == 3 + len(PATH_FIELDS) + 4:
            values = dict(zip(PATH_FIELDS, map(float, fields[3:3 + len(PATH_FIELDS)])))
            values["startpoint"] = fields[2]
            values["stages"] = int(fields[-4])
            values["sram"] = int(fields[-3])
            values["endpoint_worst"] = float(fields[-2])
            values["endpoint_worst_start"] = fields[-1]
            session["paths"][fields[1]] = values
            session["path_order"].append(fields[1])
        else:
            fail(f"cannot read this line of {path}: {line}")
    for key in ("label", "worst_slack"):
        if key not in session:
            fail(f"{path} has no {key}")
    return session


def normal_derate(line, path):
    match = re.match(r"set_timing_derate( -cell_delay)? -(early|late) ([0-9.]+)( \[get_lib_cells \{([^}]+)\}\])?$", line)
    if not match:
        fail(f"cannot read this derate of {path}: {line}")
    return (match.group(1) or "", match.group(2), round(float(match.group(3)), 4), match.group(5) or "")


def flow_report_paths(path, corner):
    # Slack, endpoint and startpoint of each path in the flow's report at one corner
    paths = []
    record = {}
    for line in open(path):
        if line.startswith("Startpoint:"):
            record = {"start": line.split()[1]}
        elif line.startswith("Endpoint:"):
            record["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            record["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Corner:"):
            record["corner"] = line.split()[1]
        elif "slack (" in line:
            record["slack"] = float(line.split()[0])
            if record.get("corner") == corner:
                paths.append(record)
    if not paths:
        fail(f"{path} holds no path at the corner {corner}")
    return paths


def signoff_report_worst(path):
    slacks = [float(line.split()[0]) * 1000 for line in open(path) if "slack (" in line]
    if not slacks:
        fail(f"{path} holds no slack")
    return min(slacks)


def table(out, header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out(rule)
    out(" ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    out(rule)
    for row in rows:
        out(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out(rule)
    out("")


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_(/\w+)?$", "", name)


def spef_nets(path):
    # Total capacitance (ground and coupling, in fF) and summed resistance (ohm) of each net
    units = {"PF": 1e3, "FF": 1.0}
    names = {}
    nets = {}
    scale = None
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            if current is None:
                if line.startswith("*C_UNIT"):
                    _, value, unit = line.split()
                    scale = float(value) * units[unit.upper()]
                elif line.startswith("*R_UNIT") and line.split()[2].upper() != "OHM":
                    fail(f"{path} gives resistance in {line.split()[2]}")
                elif line.startswith("*D_NET"):
                    if scale is None:
                        fail(f"{path} has no capacitance unit")
                    _, key, total = line.split()[:3]
                    current = [float(total) * scale, 0.0]
                    nets[names.get(key, key).replace("\\", "")] = current
                    section = None
                elif line.startswith("*") and not line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) == 2 and fields[0][1:].isdigit():
                        names[fields[0]] = fields[1]
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"cannot read this resistor of {path}: {line.strip()}")
                current[1] += float(fields[3])
    if not nets:
        fail(f"{path} holds no net")
    return nets


def command_spef(args):
    flow = spef_nets(args.flow)
    signoff = spef_nets(args.signoff)
    common = [name for name in flow if name in signoff]
    if len(common) < 0.99 * len(signoff):
        fail(f"only {len(common)} of the {len(signoff)} nets of {args.signoff} are in {args.flow}")
    lines = []
    clock = [name for name in common if name.startswith("clknet_") or name in ("clk", "ring_clk")]
    for title, names in (("every net", common), ("clock tree nets", clock)):
        capacitance = [sum(nets[n][0] for n in names) for nets in (flow, signoff)]
        resistance = [sum(nets[n][1] for n in names) for nets in (flow, signoff)]
        ratios = sorted(flow[n][0] / signoff[n][0] for n in names if signoff[n][0] > 0)
        lines.append(f"{title} ({len(names)}): capacitance {capacitance[0] / 1e3:.1f} pF in the flow's, "
                     f"{capacitance[1] / 1e3:.1f} pF in sign-off's ({100 * (capacitance[0] / capacitance[1] - 1):+.1f}%), "
                     f"per net median {100 * (statistics.median(ratios) - 1):+.1f}%; resistance "
                     f"{resistance[0] / 1e6:.2f} and {resistance[1] / 1e6:.2f} Mohm "
                     f"({100 * (resistance[0] / resistance[1] - 1):+.1f}%)")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text, end="")
    print(f"Wrote {args.out}")


def command_pairs(args):
    flow = read_session(args.flow)
    signoff = read_session(args.signoff)

    # Hold the sessions to the reports that they stand for
    report = flow_report_paths(args.flow_report, args.flow_corner)
    report_worst = min(p["slack"] for p in report)
    if abs(flow["worst_slack"] - report_worst) > 0.05:
        fail(f"the flow session's worst setup slack {flow['worst_slack']:.3f} ps is not the report's {report_worst} ps")
    report_ends = {p["end"]: p["slack"] for p in report if p["group"] == "clk"}
    for endpoint, startpoint, slack in flow["worst"]:
        register = endpoint.rsplit("/", 1)[0]
        if register not in report_ends or abs(report_ends[register] - slack) > 0.05:
            fail(f"the flow session's endpoint {endpoint} at {slack:.3f} ps is not among the report's")
    print(f"PASS the flow session gives the flow's report: worst {flow['worst_slack']:.3f} ps, "
          f"{len(flow['worst'])} endpoints")
    signoff_worst = signoff_report_worst(args.signoff_report)
    if abs(signoff["worst_slack"] - signoff_worst) > 0.05:
        fail(f"the sign-off session's worst setup slack {signoff['worst_slack']:.3f} ps is not sign-off's "
             f"{signoff_worst:.1f} ps")
    print(f"PASS the sign-off session gives sign-off's worst setup slack: {signoff['worst_slack']:.3f} ps")

    # Trace each endpoint from the startpoint of its worst path on the side whose list holds it, the flow's first
    pairs = {}
    for endpoint, startpoint, _ in flow["worst"] + signoff["worst"]:
        pairs.setdefault(endpoint, startpoint)
    with open(args.out, "w") as stream:
        for endpoint, startpoint in pairs.items():
            stream.write(f"{{{endpoint}}} {{{startpoint}}}\n")
    both = len({e for e, _, _ in flow["worst"]} & {e for e, _, _ in signoff["worst"]})
    print(f"Wrote {len(pairs)} endpoints to {args.out}, {both} of them in both lists")


def command_table(args):
    sessions = {}
    for item in args.session:
        label, _, path = item.partition("=")
        sessions[label] = read_session(path)
        if sessions[label]["label"] != label:
            fail(f"{path} holds the session {sessions[label]['label']}, not {label}")
    for label in SESSIONS:
        if label not in sessions:
            fail(f"no session {label}")
    order = sessions["flow"]["path_order"]
    if not order:
        fail("the sessions traced no path")
    for label, session in sessions.items():
        if session["path_order"] != order:
            fail(f"the session {label} traced other paths than the flow's")
    lists = {"flow": {e for e, _, _ in sessions["flow"]["worst"]},
             "signoff": {e for e, _, _ in sessions["signoff"]["worst"]}}
    totals = {}
    step_totals = {}

    lines = []
    out = lines.append
    flow = sessions["flow"]
    signoff = sessions["signoff"]
    out(f"Worst setup slack: flow {flow['worst_slack']:.1f} ps, sign-off {signoff['worst_slack']:.1f} ps, "
        f"difference {signoff['worst_slack'] - flow['worst_slack']:.1f} ps")
    for label in SESSIONS:
        out(f"  {label}: {sessions[label]['worst_slack']:.2f} ps")
    out("")

    # Constraints as each session read them
    derates = {label: sorted(s["derates"]) for label, s in sessions.items()}
    same = all(d == derates["flow"] for d in derates.values())
    read = ", ".join(f"{m.split('/')[0] if m else 'cells and nets'} {w} {v}" for _, w, v, m in derates["flow"])
    out(f"Derates: {'the same in every session' if same else 'DIFFERENT'} ({read})")
    for label in SESSIONS:
        pins = sorted(set(p for c, p in sessions[label]["references"] if c == "clk"))
        out(f"Port budgets of clk count from {', '.join(pins) or 'the clock edge'} ({label})")
    out("")

    # One row for each endpoint, in three tables
    slacks, parts, steps = [], [], []
    diffs = {}
    for endpoint in order:
        a = flow["paths"][endpoint]
        b = signoff["paths"][endpoint]
        if a["sram"] or b["sram"]:
            out(f"Note: the path to {endpoint} passes an SRAM")
        name = short(endpoint)
        in_lists = ("F" if endpoint in lists["flow"] else "") + ("S" if endpoint in lists["signoff"] else "")
        diff = b["slack"] - a["slack"]
        diffs[endpoint] = diff
        slacks.append([name, in_lists, f"{a['endpoint_worst']:.1f}", f"{b['endpoint_worst']:.1f}",
                       short(a["startpoint"]), f"{a['slack']:.1f}", f"{b['slack']:.1f}", f"{diff:+.1f}"])

        # Each part as it moves the slack from the flow's figure to sign-off's
        moved = {
            "launch": a["launch"] - b["launch"],
            "capture": b["capture"] - a["capture"],
            "crpr": b["crpr"] - a["crpr"],
            "setup": a["setup"] - b["setup"],
            "cells": a["data_cell"] - b["data_cell"],
            "wires": a["data_wire"] - b["data_wire"],
        }
        moved["clock"] = moved["launch"] + moved["capture"] + moved["crpr"]
        for key, value in moved.items():
            totals.setdefault(key, []).append(value)
        load = 100 * (a["data_cap"] / b["data_cap"] - 1)
        clock_load = 100 * (a["clock_cap"] / b["clock_cap"] - 1)
        parts.append([name, *(f"{moved[key]:+.1f}" for key in moved),
                      f"{a['launch_wire'] - b['launch_wire']:+.1f}", f"{load:+.1f}%", f"{clock_load:+.1f}%",
                      f"{a['data_slew']:.0f}/{b['data_slew']:.0f}"])

        row = [name]
        for step, before, after in STEPS:
            value = sessions[after]["paths"][endpoint]["slack"] - sessions[before]["paths"][endpoint]["slack"]
            step_totals.setdefault(step, []).append(value)
            row.append(f"{value:+.1f}")
        router = (sessions["router_signoff_rc"]["paths"][endpoint]["slack"]
                  - sessions["router_flow_rc"]["paths"][endpoint]["slack"])
        step_totals.setdefault("router extraction", []).append(router)
        own = sessions["opensta_extraction"]["paths"][endpoint]["slack"] - b["slack"]
        step_totals.setdefault("OpenROAD extraction against sign-off", []).append(own)
        steps.append(row + [f"{router:+.1f}", f"{diff:+.1f}", f"{own:+.1f}"])

    table(out, ["Endpoint", "Lists", "Flow worst", "Sign-off worst", "Traced from", "Flow", "Sign-off", "Diff"],
          slacks)
    table(out, ["Endpoint", "Launch", "Capture", "CRPR", "Setup", "Cells", "Wires", "Clock", "Launch clock wires",
                "Data load", "Clock load", "Data slew"], parts)
    table(out, ["Endpoint", "Loading", "Timer", "Extraction", "Libraries", "Extraction (router)", "Total",
                "OpenROAD extraction"], steps)

    # Summary over each side's list and over the parts
    for side, title in (("flow", "The flow's"), ("signoff", "Sign-off's")):
        values = [diffs[e] for e in order if e in lists[side]]
        agree = sum(1 for d in values if abs(d) <= args.agree_ps)
        out(f"{title} {len(values)} endpoints: {agree} agree within {args.agree_ps} ps, sign-off minus flow "
            f"from {min(values):+.1f} to {max(values):+.1f} ps, median {statistics.median(values):+.1f} ps")
    for key, values in list(totals.items()) + list(step_totals.items()):
        out(f"  {key}: median {statistics.median(values):+.1f}, from {min(values):+.1f} to {max(values):+.1f} ps")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text, end="")
    print(f"Wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pairs = commands.add_parser("pairs")
    pairs.add_argument("--flow", required=True)
    pairs.add_argument("--signoff", required=True)
    pairs.add_argument("--flow-report", required=True)
    pairs.add_argument("--flow-corner", default="func_slow")
    pairs.add_argument("--signoff-report", required=True)
    pairs.add_argument("--out", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("--flow", required=True)
    spef.add_argument("--signoff", required=True)
    spef.add_argument("--out", required=True)
    table = commands.add_parser("table")
    table.add_argument("--session", action="append", required=True, help="LABEL=FILE")
    table.add_argument("--agree-ps", type=float, default=1.0)
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "pairs":
        command_pairs(args)
    elif args.command == "spef":
        command_spef(args)
    else:
        command_table(args)


if __name__ == "__main__":
    main()
