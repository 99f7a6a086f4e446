#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

# STEPS
# Three lanes run side by side. The device lane holds the long place and route, the netlist lane
# starts once synthesis has ended, and the check lane holds the simulations and the
# out-of-context runs. Within a lane a failed step does not stop the steps after it.
DEVICE_LANE = [
    ("synth", ["synth"]),
    ("pnr-seeds", ["pnr-seeds"]),
    ("placement", ["placement"]),
    ("bit", ["bit"]),
]
NETLIST_LANE = [
    ("netlist-smoke", ["netlist-smoke"]),
    ("icarus-4state", ["icarus-4state"]),
]
CHECK_LANE = [
    ("lint", ["lint"]),
    ("check-pins", ["check-pins"]),
    ("flow-check", ["flow-check"]),
    ("flow-selftest", ["flow-selftest"]),
    ("fourstate-selftest", ["fourstate-selftest"]),
    ("model", ["model"]),
    ("unit", ["unit"]),
    ("sim-full", ["sim-full"]),
    ("coverage", ["coverage"]),
    ("mutation-check", ["mutation-check"]),
    ("ooc", ["ooc-all"]),
]
BUILD_OUTPUTS = ("lint", "synth", "pack", "pnr", "ooc", "tb", "netlist", "fourstate", "unit", "model")

# MACHINE
# The steps call these tools of the machine image, which a release cannot install, so a missing
# one stops the release before any step starts. The placement picture needs numpy.
IMAGE_TOOLS = ("make", "git", "yosys", "yosys-config", "nextpnr-ecp5", "ecppack", "verilator",
               "verilator_coverage", "iverilog", "vvp", "cc", "c++", "timeout")
IMAGE_MODULES = ("numpy",)
# Debian packages that a new machine may lack, each with the command it provides. The model step
# calls /usr/bin/time by its path, because the shell keyword has no format option.
DEBIAN_PACKAGES = (("rumur", "rumur"), ("time", "/usr/bin/time"))


def last_match(text, pattern):
    found = re.findall(pattern, text, re.MULTILINE)
    return found[-1] if found else ""


SYNTH_DONE = threading.Event()


def installed(command):
    return Path(command).is_file() if command.startswith("/") else shutil.which(command) is not None


def prepare_machine():
    missing = [tool for tool in IMAGE_TOOLS if shutil.which(tool) is None]
    missing += [f"python module {name}" for name in IMAGE_MODULES if importlib.util.find_spec(name) is None]
    if missing:
        verb, pronoun = ("is", "it") if len(missing) == 1 else ("are", "them")
        print(f"release: {', '.join(missing)} {verb} missing from the machine image, "
              f"and a release cannot install {pronoun}")
        return False

    needed = [package for package, command in DEBIAN_PACKAGES if not installed(command)]
    if not needed:
        print(f"release: {', '.join(package for package, _ in DEBIAN_PACKAGES)} already installed, nothing to add")
        return True
    print(f"release: installing {', '.join(needed)} from the distribution", flush=True)
    environment = dict(os.environ, DEBIAN_FRONTEND="noninteractive")
    for command in (["apt-get", "update"], ["apt-get", "install", "-y"] + needed):
        if subprocess.run(command, env=environment).returncode != 0:
            print(f"release: {' '.join(command)} failed")
            return False
    still = [package for package, command in DEBIAN_PACKAGES if not installed(command)]
    if still:
        print(f"release: {', '.join(still)} still missing after apt-get install")
        return False
    return True


def run_lane(steps, build, seed, logs, results, wait=None):
    if wait is not None:
        wait.wait()
    for name, targets in steps:
        log = logs / f"{name}.log"
        started = time.monotonic()
        with open(log, "w") as handle:
            code = subprocess.run(["make", "--no-print-directory", f"BUILD={build}", f"SEED={seed}"] + targets,
                                  cwd=REPO, stdout=handle, stderr=subprocess.STDOUT).returncode
        minutes = (time.monotonic() - started) / 60
        text = log.read_text(errors="replace")
        closing = last_match(text, r"^(?:\w[\w-]*: )?\d+ passed, \d+ failed.*$")
        results[name] = (code, minutes, closing)
        print(f"{name:18} {'PASS' if code == 0 else 'FAIL'}  {minutes:6.1f} min  {closing}", flush=True)
        if name == "synth":
            SYNTH_DONE.set()


def main():
    parser = argparse.ArgumentParser(description="Run every full-size step of a release and write its record.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--record", default="runs/release.md")
    args = parser.parse_args()

    if not prepare_machine():
        return 1

    build = REPO / args.build
    stale = [name for name in BUILD_OUTPUTS if (build / name).exists()]
    if stale:
        print(f"release: {args.build} is not empty ({', '.join(stale)}), a release starts from an empty build folder")
        return 1
    logs = build / "release"
    logs.mkdir(parents=True, exist_ok=True)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=REPO, capture_output=True,
                            text=True).stdout.strip() or "unknown"

    results = {}
    started = time.monotonic()
    device = threading.Thread(target=run_lane, args=(DEVICE_LANE, args.build, args.seed, logs, results))
    checks = threading.Thread(target=run_lane, args=(CHECK_LANE, args.build, args.seed, logs, results))
    netlist = threading.Thread(target=run_lane, args=(NETLIST_LANE, args.build, args.seed, logs, results, SYNTH_DONE))
    device.start()
    checks.start()
    netlist.start()
    device.join()
    SYNTH_DONE.set()
    checks.join()
    netlist.join()
    total = (time.monotonic() - started) / 60

    # RECORD
    order = [name for name, _ in DEVICE_LANE + NETLIST_LANE + CHECK_LANE]
    lines = [f"# Release run of {commit}", "",
             f"`make release` ran every step below on commit {commit} from a clean checkout with an empty build "
             f"folder, in {total:.0f} minutes. The device, netlist and check steps ran side by side, and a failed "
             "step did not stop the others.", "",
             "| step | result | minutes | closing line |", "|---|---|---|---|"]
    for name in order:
        code, minutes, closing = results.get(name, (None, 0.0, "did not run"))
        state = "pass" if code == 0 else "FAIL"
        lines.append(f"| {name} | {state} | {minutes:.1f} | {closing} |")

    def section(title, path, grep=None):
        lines.extend(["", f"## {title}", ""])
        if not path.is_file():
            lines.append(f"Not produced ({path.relative_to(build)} is missing).")
            return
        text = path.read_text(errors="replace").rstrip().splitlines()
        if grep:
            text = [line for line in text if re.search(grep, line)]
        lines.extend(["```"] + text + ["```"])

    section("Synthesis", build / "synth" / "utilization.txt")
    section("Place and route, four seeds", build / "pnr" / "seeds.txt")
    section("Clock crossings, four seeds", build / "pnr" / "cdc.txt")
    section("Floorplan of the committed seed", build / "pnr" / f"seed{args.seed}" / "floorplan.txt")
    for unit in ("mdf_lookup", "mdf_parser", "mdf_arbiter", "mdf_host_regs", "mdf_repack", "mdf_tx_mac",
                 "mdf_rx_mac"):
        section(f"Out of context, {unit}", build / "ooc" / unit / "timing.txt")
    section("Full-length cases", logs / "sim-full.log", r"^(PASS|FAIL|RATE|RING|\d+ passed)")
    section("Line coverage", build / "tb" / "coverage" / "lines.txt")
    section("Netlist smoke case", logs / "netlist-smoke.log", r"^(PASS|FAIL|\d+ passed)")
    section("Four-state run", build / "fourstate" / "vvp.log")
    section("Planted bugs", logs / "mutation-check.log", r"(caught|missed|M\d{3}|passed)")
    section("Bitstream", logs / "bit.log", r"(ecppack|bytes|\.bit)")

    failed = [name for name in order if results.get(name, (1,))[0] != 0]
    lines.extend(["", "## Open", ""])
    lines.append("Every step passed." if not failed else
                 "These steps failed, with their logs in the build folder's release/ folder: " + ", ".join(failed) + ".")

    record = "\n".join(lines) + "\n"
    (logs / "release.md").write_text(record)
    (REPO / args.record).write_text(record)
    print(f"release: record in {args.record}")
    print(f"release: {len(order) - len(failed)} passed, {len(failed)} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
