#!/usr/bin/env python3
"""Power windows of the sign-off configurations against the workload runs.

Exit 0 when the window passes, 1 when it fails, 2 when the check cannot run.
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

CASE_LINE = re.compile(r"^CASE (.+) at ([0-9.]+) ns$")
PERIOD_LINE = re.compile(r"^SIGNOFF clock clk_core ([0-9.]+) ")
OPEN_RISE = re.compile(r"^WINDOW force open rises at ([0-9.]+) ns$")
OPEN_FALL = re.compile(r"^WINDOW force open falls at ([0-9.]+) ns$")
TRAFFIC = re.compile(r"^WINDOW traffic while open: (\d+) events taken, first ([0-9.]+) ns, last ([0-9.]+) ns$")
RECORDS = re.compile(r"^WINDOW records while open: (\d+), last ([0-9.]+) ns$")
COUNT_START = re.compile(r"^WINDOW full-rate count starts at ([0-9.]+) ns$")
COUNT_END = re.compile(r"^WINDOW full-rate count ends at ([0-9.]+) ns$")

VIRUS_CASES = ["every clock gate forced open", "back-to-back updates with own orders and rejects"]
SUSTAINED_CASES = ["full rate on distinct legs"]

# Times agree to the printed precision of the logs
SAME_NS = 0.0015


class CannotRun(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def one_match(lines, pattern, what, path):
    found = [pattern.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        raise CannotRun(f"{path}: {len(found)} lines of {what}, expected one")
    return found[0]


def case_times(lines, names, path):
    times = {}
    for line in lines:
        match = CASE_LINE.match(line)
        if match and match.group(1) in names:
            if match.group(1) in times:
                raise CannotRun(f"{path}: case '{match.group(1)}' starts twice")
            times[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in times]
    if missing:
        raise CannotRun(f"{path}: no CASE line for {', '.join(missing)}")
    return times


def read_window(config):
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {config}: {error}")
    power = settings.get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        raise CannotRun(f"{config}: no power.from_ns and power.to_ns")
    return float(power["from_ns"]), float(power["to_ns"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workload", choices=["virus", "sustained"])
    parser.add_argument("config", help="sign-off configuration that sets the window")
    parser.add_argument("run_log", help="the sign-off's workload run (activity/run.log)")
    parser.add_argument("monitor_log", help="simulation of the same test with tests/window_monitor.sv")
    args = parser.parse_args()

    failures = []
    try:
        start, end = read_window(args.config)
        run_lines = read_lines(args.run_log)
        monitor_lines = read_lines(args.monitor_log)
        period = float(one_match(run_lines, PERIOD_LINE, "the core clock", args.run_log).group(1))
        if not any(line == "BENCH PASS" for line in run_lines):
            failures.append(f"{args.run_log} has no BENCH PASS")

        # Both logs must come from the same traffic
        names = VIRUS_CASES if args.workload == "virus" else SUSTAINED_CASES
        run_cases = case_times(run_lines, names, args.run_log)
        monitor_cases = case_times(monitor_lines, names, args.monitor_log)
        for name in names:
            print(f"case '{name}': {run_cases[name]:.3f} ns in the sign-off run, "
                  f"{monitor_cases[name]:.3f} ns in the monitored run")
            if abs(run_cases[name] - monitor_cases[name]) > SAME_NS:
                failures.append(f"case '{name}' starts at different times in the two runs")

        print(f"window {start:.3f} to {end:.3f} ns, {(end - start) / period:.0f} core cycles of {period:.4f} ns")
        if end <= start:
            failures.append("window ends before it starts")

        if args.workload == "virus":
            rise = float(one_match(monitor_lines, OPEN_RISE, "force-open rise", args.monitor_log).group(1))
            fall = float(one_match(monitor_lines, OPEN_FALL, "force-open fall", args.monitor_log).group(1))
            traffic = one_match(monitor_lines, TRAFFIC, "traffic", args.monitor_log)
            records = one_match(monitor_lines, RECORDS, "records", args.monitor_log)
            first_event = float(traffic.group(2))
            last_record = float(records.group(2))
            print(f"force open from {rise:.3f} to {fall:.3f} ns")
            print(f"traffic while open: first event {first_event:.3f} ns, last record {last_record:.3f} ns")

            if start < rise or end > fall:
                failures.append(f"window {start:.3f} to {end:.3f} ns is not inside the force-open "
                                f"interval {rise:.3f} to {fall:.3f} ns")
            if start > first_event + period or end < last_record - period:
                failures.append(f"window leaves out traffic of the virus ({first_event:.3f} to "
                                f"{last_record:.3f} ns)")
            if start < first_event - period or end > last_record + period:
                failures.append(f"window takes in idle time outside the virus traffic ({first_event:.3f} "
                                f"to {last_record:.3f} ns)")
        else:
            count_start = float(one_match(monitor_lines, COUNT_START, "count start", args.monitor_log).group(1))
            count_end = float(one_match(monitor_lines, COUNT_END, "count end", args.monitor_log).group(1))
            print(f"full-rate count window {count_start:.3f} to {count_end:.3f} ns")
            if abs(start - count_start) > SAME_NS or abs(end - count_end) > SAME_NS:
                failures.append("window is not the bench's full-rate count window")
    except CannotRun as error:
        print(f"WINDOW CHECK CANNOT RUN: {error}")
        return 2

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"WINDOW CHECK {'FAIL' if failures else 'PASS'} ({args.workload})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
