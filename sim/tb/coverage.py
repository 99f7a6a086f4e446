#!/usr/bin/env python3
"""Line coverage of the RTL (rtl/ only) from Verilator coverage data."""

import argparse
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="directory of .dat files")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--minimum", type=float, default=0.0)
    parser.add_argument("--report", help="per-file table written here")
    args = parser.parse_args()

    data = sorted(pathlib.Path(args.data).glob("*.dat"))
    if not data:
        print(f"FAIL no coverage data in {args.data}")
        return 1
    info = pathlib.Path(args.data) / "merged.info"
    result = subprocess.run(["verilator_coverage", "--write-info", str(info)] + [str(d) for d in data],
                            capture_output=True, text=True)
    if result.returncode != 0 or not info.is_file():
        print(f"FAIL verilator_coverage: {result.stderr.strip()}")
        return 1

    rtl = pathlib.Path(args.rtl).resolve()
    files = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            path = pathlib.Path(line[3:]).resolve()
            current = files.setdefault(str(path), {}) if rtl in path.parents else None
        elif line.startswith("DA:") and current is not None:
            fields = line[3:].split(",")
            if len(fields) < 2:
                print(f"FAIL cannot read coverage line '{line}'")
                return 1
            number, count = int(fields[0]), int(fields[1])
            current[number] = max(current.get(number, 0), count)
        elif line.startswith(("TN:", "end_of_record", "FN", "BR", "LF:", "LH:", "BRF:", "BRH:")) or not line:
            continue
        elif current is not None:
            print(f"FAIL cannot read coverage line '{line}'")
            return 1

    if not files:
        print(f"FAIL no lines of {rtl} in the coverage data")
        return 1

    rows = []
    total = hit = 0
    for path in sorted(files):
        lines = files[path]
        covered = sum(1 for c in lines.values() if c > 0)
        total += len(lines)
        hit += covered
        rows.append((pathlib.Path(path).relative_to(rtl), covered, len(lines)))
    percent = 100.0 * hit / total
    table = [f"{'file':<40} {'lines':>6} {'hit':>6} {'%':>6}"]
    table += [f"{str(name):<40} {n:>6} {c:>6} {100.0 * c / n:>6.1f}" for name, c, n in rows]
    table.append(f"{'rtl/ total':<40} {total:>6} {hit:>6} {percent:>6.1f}")
    print("\n".join(table))
    if args.report:
        pathlib.Path(args.report).write_text("\n".join(table) + "\n")
    if percent < args.minimum:
        print(f"FAIL line coverage {percent:.1f}% is below {args.minimum:.1f}%")
        return 1
    print(f"line coverage {percent:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
