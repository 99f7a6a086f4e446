#!/usr/bin/env python3
"""Run testbench cases and print one line per case and a closing count."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys
import threading
import time


def case_mode(path):
    for line in path.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 2 and words[0] == "mode":
            return words[1]
    return "ci"


def known_failure(path):
    """Reason given on a '#! known_failure' line, or None. The testbench takes the line as a comment."""
    for line in path.read_text().splitlines():
        if line.startswith("#! known_failure"):
            return line[len("#! known_failure"):].strip() or "no reason given"
    return None


def read_seconds(path):
    seconds = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) == 2:
                try:
                    seconds[fields[0]] = float(fields[1])
                except ValueError:
                    pass
    return seconds


class Runner:
    def __init__(self, tb, log_dir, timeout, environment, stop_at_failure):
        self.tb = tb
        self.log_dir = log_dir
        self.timeout = timeout
        self.environment = environment
        self.stop_at_failure = stop_at_failure
        self.stopping = threading.Event()
        self.lock = threading.Lock()
        self.processes = set()
        self.seconds = {}

    def stop_all(self):
        with self.lock:
            self.stopping.set()
            for process in self.processes:
                process.kill()

    def run(self, case):
        """Result of one case: True, False or None where it was stopped or not started."""
        with self.lock:
            if self.stopping.is_set():
                return None, f"SKIP {case.stem:<24} not run after an earlier failure"
            log = self.log_dir / (case.stem + ".log")
            started = time.monotonic()
            try:
                process = subprocess.Popen([str(self.tb), str(case), str(log)], stdout=subprocess.PIPE,
                                           stderr=subprocess.PIPE, text=True, env=self.environment)
            except OSError as error:
                return False, f"FAIL {case.stem:<24} could not run: {error}"
            self.processes.add(process)
        try:
            stdout, stderr = process.communicate(timeout=self.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.communicate()
            return False, f"FAIL {case.stem:<24} timed out after {self.timeout} s"
        finally:
            with self.lock:
                self.processes.discard(process)
        seconds = time.monotonic() - started
        if self.stopping.is_set() and process.returncode < 0:
            return None, f"SKIP {case.stem:<24} stopped after an earlier failure"
        self.seconds[case.stem] = seconds
        lines = [line for line in stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
        rates = "".join("\n" + line for line in stdout.splitlines()
                        if line.startswith(("RATE", "STATS", "RING", "APPLY", "MASK", "HEARTBEAT", "INTEGRITY")))
        if process.returncode == 0 and lines and lines[-1].startswith("PASS"):
            return True, f"{lines[-1]}  [{seconds:.0f} s]{rates}"
        if lines:
            return False, f"{lines[-1]}  [{seconds:.0f} s]{rates}"
        output = (stdout + stderr).splitlines()
        errors = [line.strip() for line in output if "%Error" in line or "Assertion" in line]
        detail = errors[0] if errors else (output[-1] if output else "no result line")
        return False, f"FAIL {case.stem:<24} exit {process.returncode}: {detail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tb", required=True)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--mode", default="ci", choices=["ci", "full", "all"])
    parser.add_argument("--logs", default="build/tb/logs")
    parser.add_argument("--jobs", type=int, default=min(8, len(os.sched_getaffinity(0))))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--coverage-dir")
    parser.add_argument("--stop-at-failure", action="store_true",
                        default=os.environ.get("CASES_STOP_AT_FAILURE") == "1",
                        help="stop the other cases at the first failure (or set CASES_STOP_AT_FAILURE=1)")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    tb = pathlib.Path(args.tb)
    cases = sorted(pathlib.Path(args.cases).glob("*.case"))
    known = {c.stem for c in cases}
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

    # LONGEST FIRST
    # Cases start in the order of their times in the last run into the same log folder. Cases
    # without a time start first, full-length ones ahead of the rest.
    times_file = log_dir / "seconds.tsv"
    seconds = read_seconds(times_file)
    cases.sort(key=lambda c: (c.stem in seconds, -seconds.get(c.stem, 0), case_mode(c) != "full", c.stem))

    runner = Runner(tb, log_dir, args.timeout, environment, args.stop_at_failure)
    # A case listed as a known failure (README, known issues) must still fail. It is counted
    # apart, and it fails the run if it passes, so that the list is kept up to date.
    passed = failed = not_run = known_failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(runner.run, c): c for c in cases}
        for future in concurrent.futures.as_completed(futures):
            ok, line = future.result()
            reason = known_failure(futures[future])
            if reason is not None and ok is False:
                print("KNOWN " + line + f"\n  known failure: {reason}", flush=True)
                known_failed += 1
                continue
            if reason is not None and ok:
                line = f"FAIL {futures[future].stem:<24} passed but is listed as a known failure ({reason})"
                ok = False
            print(line, flush=True)
            if ok is None:
                not_run += 1
            elif ok:
                passed += 1
            else:
                failed += 1
                if args.stop_at_failure:
                    runner.stop_all()

    seconds.update(runner.seconds)
    times_file.write_text("".join(f"{name}\t{value:.1f}\n" for name, value in sorted(seconds.items()) if name in known))
    print(f"{passed} passed, {failed} failed" + (f", {not_run} not run" if not_run else "") +
          (f", {known_failed} known failures" if known_failed else ""))
    return 0 if failed == 0 and not_run == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
