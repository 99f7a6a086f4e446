#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CONSTRAINT_PATTERNS = [
    re.compile(r"constraining clock net '(?P<net>[^']+)' to (?P<mhz>[0-9.]+) MHz"),
    re.compile(r"Derived frequency constraint of (?P<mhz>[0-9.]+) MHz for net (?P<net>\S+)"),
]
OVERRIDE = re.compile(r"Overriding derived constraint of [0-9.]+ MHz on net (?P<net>\S+) "
                      r"with user-specified constraint of (?P<mhz>[0-9.]+) MHz")
FMAX_CLOCK = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'(?P<clock>[^']+)': "
                        r"(?P<achieved>[0-9.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
FMAX_PAIR = re.compile(r"^(Info|Warning|ERROR): Max frequency for +(?P<start>.+) -> (?P<end>.+): "
                       r"(?P<achieved>[0-9.]+) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
NO_PATHS = re.compile(r"Clock '(?P<clock>[^']+)' has no interior paths")
HOLD_COUNT = re.compile(r"(?P<count>[0-9]+) Hold/min time violations")
ROUTED = "Info: Routing complete."


class CheckError(Exception):
    pass


def base_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


def matches(pattern, name):
    return re.fullmatch(pattern, name) is not None or re.fullmatch(pattern, name.rsplit(".", 1)[-1]) is not None


def read_requirements(path):
    rows = []
    if not os.path.isfile(path):
        raise CheckError(f"missing clock table {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) not in (3, 4):
                raise CheckError(f"{path}:{number}: expected pattern, MHz, count and an optional port")
            try:
                rows.append((fields[0], float(fields[1]), int(fields[2]),
                             fields[3] if len(fields) == 4 else None))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if not rows:
        raise CheckError(f"{path} lists no clocks")
    return rows


def read_log(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing log {path}")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()

    constraints = {}
    for line in lines:
        override = OVERRIDE.search(line)
        if override:
            constraints[base_name(override["net"])] = float(override["mhz"])
            continue
        for pattern in CONSTRAINT_PATTERNS:
            found = pattern.search(line)
            if found:
                constraints[base_name(found["net"])] = float(found["mhz"])

    routed = [index for index, line in enumerate(lines) if line.strip() == ROUTED]
    if not routed:
        raise CheckError(f"{path}: routing did not complete")
    final = lines[routed[-1] + 1:]

    clocks, pairs, hold = {}, [], 0
    no_paths = set()
    for line in final:
        if "Max frequency for" in line:
            found = FMAX_CLOCK.match(line)
            if found:
                clocks[found["clock"]] = (float(found["achieved"]), float(found["target"]), found["verdict"])
                continue
            found = FMAX_PAIR.match(line)
            if found:
                pairs.append((found["start"].strip(), found["end"].strip(), float(found["achieved"]),
                              float(found["target"]), found["verdict"]))
                continue
            raise CheckError(f"{path}: unparsed line {line!r}")
        found = NO_PATHS.search(line)
        if found:
            no_paths.add(found["clock"])
        found = HOLD_COUNT.search(line)
        if found:
            hold += int(found["count"])
        elif "Hold/min" in line and "violation" in line and "for clock" not in line and "for path" not in line:
            raise CheckError(f"{path}: unparsed line {line!r}")
    return constraints, clocks, pairs, no_paths, hold


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON ({error})")
    if not isinstance(report, dict) or "fmax" not in report:
        raise CheckError(f"{path}: no fmax section")
    fmax = {}
    for clock, entry in report["fmax"].items():
        try:
            fmax[clock] = (float(entry["achieved"]), float(entry["constraint"]))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: unparsed fmax entry for {clock}")
    return fmax


def port_constraint(name, requirements, constraints):
    # A clock that enters on a pin is constrained on its port net, and the global buffer
    # may carry the name of the net inside the design. The clock table names that port.
    for pattern, mhz, count, port in requirements:
        if port is None or not matches(pattern, name):
            continue
        index = re.search(r"\[[0-9]+\]$", name)
        for net, value in constraints.items():
            if matches(port, net) and (index is None or net.endswith(index.group())):
                return value
    return None


def check_run(run, requirements, extra):
    report = read_report(os.path.join(run, "report.json"))
    constraints, logged, pairs, no_paths, hold = read_log(os.path.join(run, "nextpnr.log"))
    rc_path = os.path.join(run, "nextpnr.rc")
    if not os.path.isfile(rc_path):
        raise CheckError(f"missing {rc_path}")
    with open(rc_path) as handle:
        text = handle.read().strip()
    if not text.isdigit():
        raise CheckError(f"{rc_path}: unparsed exit code {text!r}")
    exit_code = int(text)

    for clock, mhz in extra:
        constraints.setdefault(clock, mhz)
    if not report and not no_paths:
        raise CheckError(f"{run}: the report lists no clock")
    if set(report) != set(logged):
        raise CheckError(f"{run}: report and log disagree on the clocks "
                         f"({sorted(set(report) ^ set(logged))})")

    rows, failures = [], []
    for clock in sorted(report):
        achieved, target = report[clock]
        name = base_name(clock)
        constraint = constraints.get(name)
        if constraint is None:
            constraint = port_constraint(name, requirements, constraints)
        slack = 1000.0 / target - 1000.0 / achieved
        if constraint is None:
            verdict = "UNCONSTRAINED"
        elif abs(constraint - target) > 0.05:
            verdict = "MISMATCH"
        elif achieved < target or logged[clock][2] != "PASS":
            verdict = "FAIL"
        else:
            verdict = "PASS"
        rows.append((name, f"{target:.2f}", f"{achieved:.2f}", f"{slack:+.3f}", verdict))
        if verdict != "PASS":
            failures.append(f"clock {name}: {verdict}")

    for clock in sorted(no_paths):
        name = base_name(clock)
        constraint = constraints.get(name)
        verdict = "NO PATHS" if constraint is not None else "UNCONSTRAINED"
        rows.append((name, f"{constraint:.2f}" if constraint else "-", "-", "-", verdict))
        if constraint is None:
            failures.append(f"clock {name}: UNCONSTRAINED")

    for start, end, achieved, target, verdict in pairs:
        if achieved < target:
            verdict = "FAIL"
        rows.append((f"{start} -> {end}", f"{target:.2f}", f"{achieved:.2f}",
                      f"{1000.0 / target - 1000.0 / achieved:+.3f}", verdict))
        if verdict != "PASS":
            failures.append(f"{start} -> {end}: FAIL")

    rows.append(("hold", "-", "-", "-", "PASS" if hold == 0 else f"FAIL ({hold})"))
    if hold:
        failures.append(f"{hold} hold violations")

    seen = {base_name(clock): report[clock][1] for clock in report}
    seen.update({base_name(clock): constraints.get(base_name(clock), 0.0) for clock in no_paths})
    for pattern, mhz, count, port in requirements:
        found = [name for name in seen if matches(pattern, name)]
        if len(found) != count:
            failures.append(f"required clock {pattern}: {len(found)} found, {count} expected")
        for name in found:
            if seen[name] + 0.05 < mhz:
                failures.append(f"required clock {pattern}: {name} constrained to {seen[name]:.2f} MHz, "
                                f"below {mhz:.2f} MHz")

    if exit_code != 0 and not failures:
        failures.append(f"nextpnr exited with {exit_code}")
    return rows, failures


def print_table(title, rows):
    header = ("clock", "constraint MHz", "achieved MHz", "slack ns", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
    print(title)
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Check a nextpnr run against its clock constraints.")
    parser.add_argument("runs", nargs="+", help="run folders with report.json, nextpnr.log and nextpnr.rc")
    parser.add_argument("--clocks", help="table of required clocks: pattern, MHz, count")
    parser.add_argument("--clock", action="append", default=[], metavar="NET=MHZ",
                        help="a clock set outside the LPF, as in out-of-context runs")
    parser.add_argument("--others-needed", type=int, default=None,
                        help="the first run must pass, and at least this many of the others")
    args = parser.parse_args()

    try:
        requirements = read_requirements(args.clocks) if args.clocks else []
        extra = []
        for item in args.clock:
            net, _, mhz = item.partition("=")
            extra.append((net, float(mhz)))
            requirements.append((re.escape(net), float(mhz), 1, None))
    except (CheckError, ValueError) as error:
        print(f"timing-check: {error}")
        return 1

    if args.others_needed is None and len(args.runs) > 1:
        print("timing-check: several runs need --others-needed")
        return 1

    passed = []
    for run in args.runs:
        try:
            rows, failures = check_run(run, requirements, extra)
            print_table(run, rows)
        except CheckError as error:
            failures = [str(error)]
        for failure in failures:
            print(f"  {run}: {failure}")
        verdict = "PASS" if not failures else "FAIL"
        print(f"  {run}: {verdict}")
        passed.append(not failures)

    if len(args.runs) == 1:
        return 0 if passed[0] else 1
    others = sum(passed[1:])
    print(f"timing-check: first run {'passes' if passed[0] else 'fails'}, "
          f"{others} of {len(args.runs) - 1} others pass, {args.others_needed} needed")
    return 0 if passed[0] and others >= args.others_needed else 1


if __name__ == "__main__":
    sys.exit(main())
