#!/usr/bin/env python3
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CASES = Path(__file__).resolve().parent
REPO = CASES.parent.parent.parent
sys.path.insert(0, str(REPO / "scripts"))
import mutate  # noqa: E402


class CaseError(Exception):
    pass


def apply_edit(edit, folder):
    """Apply a case file to a copy: '# file:' picks the file, '-' removes a line, '+' inserts one."""
    expect, target, lines, position = None, None, None, None

    def flush():
        if target is not None:
            (folder / target).write_text("\n".join(lines) + "\n")

    for raw in edit.read_text().splitlines():
        directive = re.fullmatch(r"#\s*(expect|file|delete):\s*(.+)", raw.strip())
        if directive:
            key, value = directive.groups()
            if key == "expect":
                expect = value
            elif key == "delete":
                (folder / value).unlink()
            else:
                flush()
                target, position = value, None
                lines = (folder / target).read_text().splitlines()
        elif raw.startswith("- "):
            hits = [index for index, line in enumerate(lines) if line == raw[2:]]
            if len(hits) != 1:
                raise CaseError(f"{edit.name}: '{raw[2:]}' occurs {len(hits)} times in {target}")
            position = hits[0]
            del lines[position]
        elif raw.startswith("+ "):
            if position is None:
                lines.append(raw[2:])
            else:
                lines.insert(position, raw[2:])
                position += 1
        elif raw.strip():
            raise CaseError(f"{edit.name}: unparsed line {raw!r}")
    flush()
    if expect not in ("pass", "fail"):
        raise CaseError(f"{edit.name}: no '# expect: pass' or '# expect: fail'")
    return expect


def run(command, cwd=None):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# TIMING CHECK

def timing_cases(report):
    folder = CASES / "timing"
    checker = [sys.executable, str(REPO / "scripts" / "timing_check.py"), "--clocks", str(folder / "clocks.tsv")]
    code, output = run(checker + [str(folder / "base")])
    report("timing base", code == 0, output)
    for edit in sorted(folder.glob("*.edit")):
        with tempfile.TemporaryDirectory() as scratch:
            run_folder = Path(scratch) / "run"
            shutil.copytree(folder / "base", run_folder)
            expect = apply_edit(edit, run_folder)
            code, output = run(checker + [str(run_folder)])
            report(f"timing {edit.stem}", (code == 0) == (expect == "pass"), output)


# CROSSING CHECK

def cdc_cases(report):
    folder = CASES / "cdc"

    def check(run_folder):
        return run([sys.executable, str(REPO / "scripts" / "cdc_check.py"), "--table", str(run_folder / "table.rst"),
                    "--clocks", str(run_folder / "clocks.tsv"), str(run_folder)])

    code, output = check(folder / "base")
    report("cdc base", code == 0, output)
    for edit in sorted(folder.glob("*.edit")):
        with tempfile.TemporaryDirectory() as scratch:
            run_folder = Path(scratch) / "run"
            shutil.copytree(folder / "base", run_folder)
            expect = apply_edit(edit, run_folder)
            code, output = check(run_folder)
            report(f"cdc {edit.stem}", (code == 0) == (expect == "pass"), output)


# FLOW OPTIONS

def option_cases(report):
    checker = [sys.executable, str(REPO / "scripts" / "check_flow.py"), "--root"]
    with tempfile.TemporaryDirectory() as scratch:
        tree = Path(scratch) / "tree"
        mutate.copy_tree(REPO, tree)
        code, output = run(checker + [str(tree)])
        report("options base", code == 0, output)
    for edit in sorted((CASES / "options").glob("*.edit")):
        with tempfile.TemporaryDirectory() as scratch:
            tree = Path(scratch) / "tree"
            mutate.copy_tree(REPO, tree)
            expect = apply_edit(edit, tree)
            code, output = run(checker + [str(tree)])
            report(f"options {edit.stem}", (code == 0) == (expect == "pass"), output)


# PLANTED-BUG TOOL

def changed_lines(first, second):
    changes = []
    for path in sorted(first.rglob("*")):
        if path.is_file() and ".git" not in path.parts:
            other = second / path.relative_to(first)
            old, new = path.read_text().splitlines(), other.read_text().splitlines()
            if old != new:
                changes += [(str(path.relative_to(first)), a, b) for a, b in zip(old, new) if a != b]
                if len(old) != len(new):
                    changes.append((str(path.relative_to(first)), "line count", ""))
    return changes


def mutation_cases(report):
    tool = [sys.executable, str(REPO / "scripts" / "mutate.py")]
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        tree = scratch / "tree"
        shutil.copytree(CASES / "mutate" / "tree", tree)
        run(["git", "init", "-q", str(tree)])
        table = scratch / "table.tsv"
        base = tool + ["--root", str(tree), "--table", str(table)]

        code, output = run(base + ["draw", "--seed", "7", "--rtl", "4", "--lpf", "2", "--flow", "1"])
        rows = mutate.read_table(table) if table.exists() else []
        report("mutate draw", code == 0 and len(rows) == 7, output)

        again = scratch / "again.tsv"
        run(tool + ["--root", str(tree), "--table", str(again), "draw", "--seed", "7", "--rtl", "4", "--lpf", "2",
                    "--flow", "1"])
        same = again.exists() and again.read_text() == table.read_text()
        report("mutate draw repeats with its seed", same, "")

        first = table.read_text()
        code, output = run(base + ["draw", "--seed", "8", "--rtl", "1"])
        grown = mutate.read_table(table)
        report("mutate later draw only adds", code == 0 and table.read_text().startswith(first)
               and len(grown) == 8, output)

        # every row changes exactly one line of one file
        for row in grown:
            copy = scratch / f"copy-{row['id']}"
            code, output = run(base + ["apply", row["id"], str(copy)])
            changes = changed_lines(tree, copy) if code == 0 else []
            good = code == 0 and len(changes) == 1 and row["after"] in changes[0][2]
            report(f"mutate apply {row['id']} {row['operator']}", good, output)

        # the fault follows its line when code is added above it and the line is reindented
        rtl_row = next(row for row in grown if row["kind"] == "rtl")
        source = tree / rtl_row["file"]
        original = source.read_text()
        moved = original.replace("  logic running;", "  logic running;\n  logic spare_a;\n  logic spare_b;\n")
        moved = moved.replace(rtl_row["anchor"], "  " + rtl_row["anchor"])
        source.write_text(moved)
        copy = scratch / "moved"
        code, output = run(base + ["apply", rtl_row["id"], str(copy)])
        changes = changed_lines(tree, copy) if code == 0 else []
        report("mutate fault follows a moved line", code == 0 and len(changes) == 1
               and changes[0][1].strip() == rtl_row["anchor"], output)

        # and when the line is rewritten around the fault
        rewritten = original.replace(rtl_row["anchor"], rtl_row["anchor"].replace("  ", " ") + "  // rewritten")
        source.write_text(rewritten)
        copy = scratch / "rewritten"
        code, output = run(base + ["apply", rtl_row["id"], str(copy)])
        changes = changed_lines(tree, copy) if code == 0 else []
        report("mutate fault follows a rewritten line", code == 0 and len(changes) == 1
               and "// rewritten" in changes[0][1] and rtl_row["after"] in changes[0][2], output)

        # a row whose logic is deleted cannot be applied
        source.write_text(original.replace(rtl_row["anchor"], "").replace(rtl_row["before"], "removed"))
        code, output = run(base + ["apply", rtl_row["id"], str(scratch / "deleted")])
        report("mutate deleted line is reported", code != 0 and "not found" in output, output)
        source.write_text(original)

        # dry-run checks: one that sees every change, and one that sees none
        seen = "git diff --no-index --quiet " + str(tree) + "/rtl rtl && " \
               "git diff --no-index --quiet " + str(tree) + "/constraints constraints && " \
               "git diff --no-index --quiet " + str(tree) + "/Makefile Makefile"
        code, output = run(base + ["check", "--jobs", "4", "--work", str(scratch / "work"), "--command", seen])
        report("mutate check catches every row", code == 0 and "8 passed, 0 failed" in output, output)
        code, output = run(base + ["check", "--jobs", "4", "--work", str(scratch / "work"), "--command", "true"])
        report("mutate check fails on survivors", code != 0 and "0 passed, " in output, output)

        # a check that fails only where nothing was planted
        unseen = "! ( " + seen + " )"
        code, output = run(base + ["check", "--jobs", "4", "--work", str(scratch / "work"), "--command", unseen])
        closing = output.strip().splitlines()[-1] if output.strip() else ""
        report("mutate check fails when the unchanged tree fails",
               code != 0 and "unchanged tree fails" in output and closing.startswith("0 passed, "), output)

        # a check that fails everywhere
        code, output = run(base + ["check", "--jobs", "4", "--work", str(scratch / "work"), "--command", "false"])
        closing = output.strip().splitlines()[-1] if output.strip() else ""
        report("mutate check fails when the check fails everywhere",
               code != 0 and "unchanged tree fails" in output and closing.startswith("0 passed, "), output)

        empty = scratch / "empty.tsv"
        code, output = run(tool + ["--root", str(tree), "--table", str(empty), "check", "--command", "true"])
        report("mutate check fails on an empty table", code != 0, output)

        # --since draws only from lines changed since a commit, and from files that commit lacks
        git = ["git", "-C", str(tree), "-c", "user.name=flow cases", "-c", "user.email=flow-cases@localhost"]
        run(git + ["add", "-A"])
        code, output = run(git + ["commit", "-q", "-m", "base"])
        if code != 0:
            raise CaseError(f"git commit in the scratch tree failed: {output}")
        changed_line = "      if (count == limit - 8'd1) running <= 1'b0;"
        new_line = changed_line.replace("8'd1", "8'd2")
        source.write_text(original.replace(changed_line, new_line))
        (tree / "rtl" / "demo_gate.sv").write_text(
            "// Gate used to test the draw over changed lines.\nmodule demo_gate (input logic a, input logic b,"
            " output logic y);\n  assign y = a && b;\n  assign z = a == b;\nendmodule\n")
        since = scratch / "since.tsv"
        code, output = run(tool + ["--root", str(tree), "--table", str(since), "draw", "--seed", "3", "--rtl", "4",
                                   "--since", "HEAD"])
        rows = mutate.read_table(since) if since.exists() else []
        on_changes = all(row["file"] == "rtl/demo_gate.sv" or row["anchor"] == new_line.strip() for row in rows)
        report("mutate draw since a commit keeps to changed lines",
               code == 0 and len(rows) == 4 and on_changes and "since HEAD" in rows[0]["note"], output)
        code, output = run(tool + ["--root", str(tree), "--table", str(scratch / "bad.tsv"), "draw", "--seed", "3",
                                   "--rtl", "1", "--since", "no-such-revision"])
        report("mutate draw since an unknown revision fails", code != 0 and "not a commit" in output, output)
        source.write_text(original)
        (tree / "rtl" / "demo_gate.sv").unlink()
        code, output = run(tool + ["--root", str(tree), "--table", str(scratch / "none.tsv"), "draw", "--seed", "3",
                                   "--rtl", "1", "--since", "HEAD"])
        report("mutate draw since a commit with no change fails", code != 0 and "no rtl line" in output, output)


# BLOCK RAM MODEL

def dp16kd_cases(report):
    folder = CASES / "dp16kd"
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    model = (REPO / "sim" / "fourstate" / "DP16KD.sv").read_text()
    broken = model.replace("word[35:18] : word[17:0]", "word[17:0] : word[17:0]")
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        code, output = run(["yosys", "-q", "-p", f"read_slang {folder / 'rams.sv'} --top rams; "
                            "synth_ecp5 -nowidelut -top rams; rename rams rams_net; "
                            f"write_verilog -noattr {scratch / 'net.v'}"])
        if code != 0:
            report("dp16kd netlist", False, output)
            return
        for name, text, expect in (("dp16kd model", model, "PASS"), ("dp16kd broken model", broken, "FAIL")):
            (scratch / "model.sv").write_text(text)
            code, output = run(["iverilog", "-g2012", "-o", str(scratch / "tb.vvp"), "-s", "tb_rams",
                                f"-I{share}/ecp5", str(folder / "tb.sv"), str(folder / "rams.sv"),
                                str(scratch / "net.v"), f"{share}/ecp5/common_sim.vh",
                                f"{share}/ecp5/ccu2c_sim.vh", str(scratch / "model.sv")])
            if code == 0:
                code, output = run(["vvp", "-n", str(scratch / "tb.vvp")])
            report(name, f"dp16kd: {expect}" in output, output)


def main():
    results = []

    def report(name, good, output):
        results.append(good)
        print(f"{'ok  ' if good else 'FAIL'}  {name}")
        if not good:
            print("      " + "\n      ".join(output.strip().splitlines()[-15:]))

    try:
        timing_cases(report)
        cdc_cases(report)
        option_cases(report)
        mutation_cases(report)
        dp16kd_cases(report)
    except (CaseError, mutate.MutationError, OSError) as error:
        report(f"case error: {error}", False, "")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
