#!/usr/bin/env python3
"""Run testbench cases and print one line per case and a closing count."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import time


def case_mode(path):
    for line in path.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 2 and words[0] == "mode":
            return words[1]
    return "ci"


def run_case(tb, case, log_dir, timeout, environment):
    log = log_dir / (case.stem + ".log")
    started = time.monotonic()
    try:
        result = subprocess.run([str(tb), str(case), str(log)], capture_output=True, text=True,
                                timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        return False, f"FAIL {case.stem:<24} timed out after {timeout} s"
    except OSError as error:
        return False, f"FAIL {case.stem:<24} could not run: {error}"
    seconds = time.monotonic() - started
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    rates = "".join("\n" + line for line in result.stdout.splitlines() if line.startswith(("RATE", "STATS", "RING", "APPLY", "MASK", "HEARTBEAT", "INTEGRITY")))
    if result.returncode == 0 and lines and lines[-1].startswith("PASS"):
        return True, f"{lines[-1]}  [{seconds:.0f} s]{rates}"
    if lines:
        return False, f"{lines[-1]}  [{seconds:.0f} s]{rates}"
    output = (result.stdout + result.stderr).splitlines()
    errors = [line.strip() for line in output if "%Error" in line or "Assertion" in line]
    detail = errors[0] if errors else (output[-1] if output else "no result line")
    return False, f"FAIL {case.stem:<24} exit {result.returncode}: {detail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tb", required=True)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--mode", default="ci", choices=["ci", "full", "all"])
    parser.add_argument("--logs", default="build/tb/logs")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--coverage-dir")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    tb = pathlib.Path(args.tb)
    cases = sorted(pathlib.Path(args.cases).glob("*.case"))
    if args.names:
        cases = [c for c in cases if c.stem in args.names]
    elif args.mode != "all":
        cases = [c for c in cases if case_mode(c) == args.mode]
    log_dir = pathlib.Path(args.logs)
    log_dir.mkdir(parents=True, exist_ok=True)

    environment = dict(os.environ)
    if args.coverage_dir:
        pathlib.Path(args.coverage_dir).mkdir(parents=True, exist_ok=True)
        environment["MDF_COVERAGE_DIR"] = args.coverage_dir

    if not tb.is_file():
        print(f"FAIL testbench {tb} not built")
        print(f"0 passed, {max(len(cases), 1)} failed")
        return 1
    if not cases:
        print("FAIL no cases found")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, tb, c, log_dir, args.timeout, environment) for c in cases]
        for future in futures:
            ok, line = future.result()
            print(line, flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
