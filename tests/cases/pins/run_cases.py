#!/usr/bin/env python3
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CASES = Path(__file__).resolve().parent
REPO = CASES.parent.parent.parent
CHECKER = REPO / "scripts" / "check_pins.py"
LPF = REPO / "constraints" / "mdf.lpf"
TOP = REPO / "rtl" / "mdf_top.sv"


class CaseError(Exception):
    pass


def apply_edit(case, base_lines):
    """Return (LPF lines, directives) for one case file."""
    directives = {}
    lines = list(base_lines)
    position = None
    for raw in case.read_text().splitlines():
        directive = re.fullmatch(r"#\s*([\w-]+):\s*(.+)", raw.strip())
        if directive:
            directives[directive.group(1)] = directive.group(2).strip()
        elif raw.startswith("- "):
            target = raw[2:]
            hits = [i for i, line in enumerate(lines) if line == target]
            if len(hits) != 1:
                raise CaseError(f"'{target}' occurs {len(hits)} times in {LPF.name}")
            position = hits[0]
            del lines[position]
        elif raw.startswith("+ "):
            if position is None:
                lines.append(raw[2:])
            else:
                lines.insert(position, raw[2:])
                position += 1
        elif raw.strip():
            raise CaseError(f"cannot parse line '{raw}'")
    if "expect" not in directives:
        raise CaseError("no '# expect:' line")
    return lines, directives


def top_with_port(work, declaration):
    text = TOP.read_text()
    anchor = re.search(r"\)\s*\(", text)
    if not anchor:
        raise CaseError(f"cannot find the port list in {TOP.name}")
    shutil.copy(TOP.parent / "mdf_pkg.sv", work / "mdf_pkg.sv")
    path = work / "mdf_top.sv"
    path.write_text(text[:anchor.end()] + f"\n  {declaration},\n" + text[anchor.end():])
    return path


def run_checker(lpf, arguments):
    try:
        result = subprocess.run([sys.executable, str(CHECKER), str(lpf)] + arguments,
                                capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    return result.returncode, result.stdout + result.stderr


def main():
    passed = failed = 0
    base_lines = LPF.read_text().splitlines()

    # REAL LPF
    code, output = run_checker(LPF, [])
    if code == 0 and "check_pins: PASS" in output:
        passed += 1
        print(f"PASS  {LPF.relative_to(REPO)} accepted")
    else:
        failed += 1
        print(f"FAIL  {LPF.relative_to(REPO)} rejected (exit {code})\n{output}")

    # BAD CASES
    cases = sorted(CASES.glob("*.edit"))
    if not cases:
        failed += 1
        print("FAIL  no cases found")
    for case in cases:
        with tempfile.TemporaryDirectory() as directory:
            work = Path(directory)
            try:
                lines, directives = apply_edit(case, base_lines)
                lpf = work / "mdf.lpf"
                lpf.write_text("\n".join(lines) + "\n")
                arguments = []
                if "ports" in directives:
                    arguments += ["--ports", str(CASES / directives["ports"])]
                if "add-port" in directives:
                    arguments += ["--ports", str(top_with_port(work, directives["add-port"]))]
                if "db" in directives:
                    arguments += ["--db", str(CASES / directives["db"])]
            except CaseError as error:
                failed += 1
                print(f"FAIL  {case.name}: {error}")
                continue

            code, output = run_checker(lpf, arguments)
            tag = f"[{directives['expect']}]"
            reasons = [line for line in output.splitlines() if line.startswith(tag)]
            if code not in (0, None) and reasons:
                passed += 1
                print(f"PASS  {case.name} rejected: {reasons[0]}")
            else:
                failed += 1
                print(f"FAIL  {case.name}: exit {code}, expected a {tag} violation\n{output}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
