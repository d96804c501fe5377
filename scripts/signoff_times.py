#!/usr/bin/env python3
# Sign-off run times
import argparse
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of a sign-off run, such as build/signoff/vfe")
    parser.add_argument("--top", type=int, default=12, help="tools to list, longest first")
    args = parser.parse_args()

    # Read the checks' times
    report_path = os.path.join(args.folder, "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"error: no report.json in {args.folder}")
    with open(report_path) as stream:
        report = json.load(stream)
    checks = report.get("checks")
    if not checks:
        sys.exit(f"error: {report_path} lists no checks")

    # Time each tool from its command line to the last line of its log
    tools = []
    for command in glob.glob(os.path.join(args.folder, "**", "*.cmd"), recursive=True):
        log = command[: -len(".cmd")]
        if not os.path.exists(log):
            sys.exit(f"error: {command} has no log beside it")
        seconds = os.path.getmtime(log) - os.path.getmtime(command)
        tools.append((seconds, os.path.relpath(log, args.folder)))
    if not tools:
        sys.exit(f"error: no tool command lines under {args.folder}")
    tools.sort(reverse=True)

    print(f"verdict {report.get('verdict')}, {len(checks)} checks, {len(tools)} tool runs")
    print("longest tools (minutes, log):")
    for seconds, log in tools[: args.top]:
        print(f"  {seconds / 60:6.1f}  {log}")
    print("checks (minutes, as the report gives them):")
    for name, check in sorted(checks.items(), key=lambda item: item[1].get("seconds", 0.0), reverse=True):
        if "seconds" not in check:
            sys.exit(f"error: check {name} has no time")
        print(f"  {check['seconds'] / 60:6.1f}  {name:12s} {check.get('status')}")


if __name__ == "__main__":
    main()
