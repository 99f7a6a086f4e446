#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--force", "--freq",
             "--no-tmdriv", "--ignore-loops"]


def has_sequence(tokens, sequence):
    return any(tokens[index:index + len(sequence)] == sequence for index in range(len(tokens)))


def main():
    parser = argparse.ArgumentParser(description="Check that the flow runs the device and options of the sign-off.")
    parser.add_argument("--root", type=Path, default=REPO)
    args = parser.parse_args()
    root = args.root.resolve()
    problems = []

    # COMMANDS AS MAKE WOULD RUN THEM
    with tempfile.TemporaryDirectory() as scratch:
        dry = subprocess.run(["make", "-n", "-B", "--no-print-directory", "-C", str(root), f"BUILD={scratch}",
                              "SEED=1", "pack", "pnr-run-1", "ooc-mdf_lookup"],
                             capture_output=True, text=True)
    if dry.returncode != 0:
        print(dry.stderr.strip())
        print("check_flow: FAIL, make -n could not list the flow commands")
        return 1
    commands = []
    for line in dry.stdout.replace("\\\n", " ").splitlines():
        try:
            commands.append(shlex.split(line))
        except ValueError:
            continue

    pack = [tokens for tokens in commands if "nextpnr-ecp5" in tokens and "--pack-only" in tokens]
    pnr = [tokens for tokens in commands if "syn/pnr.sh" in tokens and "--out-of-context" not in tokens]
    ooc = [tokens for tokens in commands if "syn/pnr.sh" in tokens and "--out-of-context" in tokens]
    for name, found in (("pack", pack), ("place and route", pnr), ("out-of-context", ooc)):
        if len(found) != 1:
            problems.append(f"{name}: {len(found)} nextpnr commands found, 1 expected")

    for name, found in (("pack", pack), ("place and route", pnr), ("out-of-context", ooc)):
        for tokens in found:
            if not has_sequence(tokens, DEVICE[:1]) or not has_sequence(tokens, DEVICE[1:3]) \
                    or not has_sequence(tokens, DEVICE[3:]):
                problems.append(f"{name}: device is not {' '.join(DEVICE)}")
            for option in FORBIDDEN:
                if option in tokens:
                    problems.append(f"{name}: forbidden option {option}")
    for tokens in pack + pnr:
        if not has_sequence(tokens, ["--lpf", "constraints/mdf.lpf"]):
            problems.append("pack and route must read constraints/mdf.lpf")
    for tokens in pnr:
        if not has_sequence(tokens, ["--placer", "static"]) or "--seed" not in tokens:
            problems.append("place and route must use --placer static and --seed")

    # SCRIPTS
    pnr_script = (root / "syn" / "pnr.sh").read_text() if (root / "syn" / "pnr.sh").is_file() else ""
    if not re.search(r'^nextpnr-ecp5 "\$@" \\$', pnr_script, re.MULTILINE):
        problems.append("syn/pnr.sh must pass its arguments to nextpnr-ecp5 unchanged")
    for option in FORBIDDEN:
        if re.search(r"(^|\s)" + re.escape(option) + r"(\s|$)", pnr_script):
            problems.append(f"syn/pnr.sh: forbidden option {option}")
    for option in ("--report", "--textcfg"):
        if option not in pnr_script:
            problems.append(f"syn/pnr.sh: no {option}")

    for name, top in (("synth.tcl", "mdf_top"), ("synth_ooc.tcl", "$top")):
        path = root / "syn" / name
        script = path.read_text() if path.is_file() else ""
        steps = re.findall(r"^synth_ecp5 .*$", script, re.MULTILINE)
        if len(steps) != 1 or "-nowidelut" not in steps[0].split() or f"-top {top}" not in steps[0]:
            problems.append(f"syn/{name} must run synth_ecp5 -nowidelut -top {top} once")

    if problems:
        for problem in problems:
            print(f"check_flow: {problem}")
        print(f"check_flow: FAIL, {len(problems)} problem(s)")
        return 1
    print("check_flow: PASS, device, constraints and options as signed off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
