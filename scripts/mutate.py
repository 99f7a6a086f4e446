#!/usr/bin/env python3
import argparse
import difflib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
COLUMNS = ["id", "kind", "file", "operator", "site", "anchor", "before", "after", "context",
           "check", "status", "note"]
DEFAULT_CHECK = {"rtl": "sim", "lpf": "check-pins", "flow": "flow-check"}

# Checks a mutant can be run against, as make targets in its copy of the tree. The stages of a
# check run one after the other and the targets of a stage side by side. "unit" stands for one
# target per unit testbench.
CHECKS = {
    "lint": [["lint"]],
    "sim": [["sim-quick"], ["unit"]],
    "check-pins": [["check-pins"]],
    "timing-check": [["pnr"]],
    "synth": [["synth"]],
    "flow-check": [["flow-check"]],
}

KEYWORDS = {
    "begin", "end", "if", "else", "case", "endcase", "default", "for", "assign", "always_ff",
    "always_comb", "always_latch", "posedge", "negedge", "or", "and", "logic", "wire", "reg",
    "int", "unique", "priority", "return", "function", "automatic", "input", "output", "inout",
    "localparam", "parameter", "genvar", "module", "endmodule", "import", "typedef", "struct",
    "packed", "signed", "unsigned", "inside", "foreach", "while", "do", "break", "continue",
}

FLOW_OPTIONS = [
    ("--speed 7", "--speed 8"),
    ("--package CABGA554", "--package CABGA381"),
    ("--85k", "--45k"),
    ("-nowidelut", ""),
    ("--lpf $(LPF)", "--lpf $(LPF) --lpf-allow-unconstrained"),
    ("--seed $*", "--seed $* --timing-allow-fail"),
]


class MutationError(Exception):
    pass


# TREE

def tree_files(root):
    listing = subprocess.run(["git", "-C", str(root), "ls-files", "--cached", "--others", "--exclude-standard"],
                             capture_output=True, text=True)
    if listing.returncode != 0:
        raise MutationError(f"git ls-files failed in {root}: {listing.stderr.strip()}")
    return [name for name in listing.stdout.splitlines()
            if name and not name.startswith("build/") and (root / name).is_file()]


def copy_tree(root, destination):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    for name in tree_files(root):
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / name, target)
    (destination / "build").mkdir()


def changed_since(root, revision):
    """Lines (from 1) of each file that differ from revision. A file that revision lacks is all
    changed, and a file missing from the answer is unchanged."""
    known = subprocess.run(["git", "-C", str(root), "rev-parse", "--verify", "--quiet", f"{revision}^{{commit}}"],
                           capture_output=True, text=True)
    if known.returncode != 0:
        raise MutationError(f"--since {revision}: not a commit in {root}")
    listing = subprocess.run(["git", "-C", str(root), "ls-tree", "-r", "--name-only", revision],
                             capture_output=True, text=True)
    diff = subprocess.run(["git", "-C", str(root), "diff", "-U0", "--no-color", "--no-ext-diff", "--no-renames",
                           revision, "--"], capture_output=True, text=True)
    if listing.returncode != 0 or diff.returncode != 0:
        raise MutationError(f"--since {revision}: git failed: {(listing.stderr + diff.stderr).strip()}")

    old_files = set(listing.stdout.splitlines())
    changed = {}
    current = None
    for line in diff.stdout.splitlines():
        if line.startswith("+++ "):
            current = line[6:] if line.startswith("+++ b/") else None
            if current is not None:
                changed.setdefault(current, set())
        elif line.startswith("@@ ") and current is not None:
            hunk = re.match(r"@@ -\S+ \+(\d+)(?:,(\d+))? @@", line)
            if not hunk:
                raise MutationError(f"--since {revision}: unparsed hunk header {line!r}")
            start, count = int(hunk.group(1)), int(hunk.group(2) or 1)
            changed[current].update(range(start, start + count))

    def lines_of(name):
        if name not in old_files:
            return None
        return changed.get(name, set())
    return lines_of


def kind_of(name):
    if name.startswith("rtl/") and name.endswith(".sv"):
        return "rtl"
    if name.startswith("constraints/") and name.endswith(".lpf"):
        return "lpf"
    if name == "Makefile" or (name.startswith("syn/") and name.endswith((".tcl", ".sh"))):
        return "flow"
    return None


# SITES

def code_part(line, kind):
    marker = {"rtl": "//", "lpf": "#", "flow": "#"}[kind]
    return line.split(marker, 1)[0]


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def rtl_sites(line):
    code = code_part(line, "rtl")
    stripped = code.strip()
    if not stripped or stripped.startswith(("import", "module", "typedef", "localparam", "parameter",
                                            "input", "output", "inout", "function", "`")):
        return []
    declaration = re.match(r"\s*(logic|wire|reg|int|genvar|bit)\b", code)
    sites = []

    for found in re.finditer(r"\bif\s*\(", code):
        start = code.index("(", found.start())
        end = matching_paren(code, start)
        if end is not None:
            condition = code[start + 1:end].strip()
            sites.append(("invert-condition", code[found.start():end + 1], f"if (!({condition}))", found.start()))

    for found in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        sites.append(("swap-eq", found.group(1), "!=" if found.group(1) == "==" else "==", found.start()))

    if not declaration:
        brackets = [(m.start(), m.end()) for m in re.finditer(r"\[[^\]]*\]|\{\s*\d+\s*\{", code)]
        for found in re.finditer(r"(?<![\w'.$])(\d+'[sS]?[dDhHbB][0-9a-fA-F_]+|\d+)(?![\w'.])", code):
            if not any(low <= found.start() < high for low, high in brackets):
                sites.append(("off-by-one", found.group(1), bump(found.group(1)), found.start()))

    assignment = re.match(r"\s*(?:assign\s+)?[\w.]+(?:\s*\[[^\]]*\])*\s*(<=|=)\s*(.+);", code)
    if assignment and not declaration:
        offset = assignment.start(2)
        for found in re.finditer(r"(?<![\w.$'])([A-Za-z_]\w*(?:\[[^\]]*\])*)(?![\w(.\[]|\s*::)",
                                 code[offset:]):
            name = found.group(1)
            base = name.split("[", 1)[0]
            if base in KEYWORDS or base.isupper():
                continue
            sites.append(("stuck-0", name, "'0", offset + found.start()))
            sites.append(("stuck-1", name, "'1", offset + found.start()))

    for found in re.finditer(r"(?<![\w.'])([\w.]+(?:\[[^\]]*\])?)\s+-\s+([\w.']+(?:\[[^\]]*\])?)", code):
        if found.group(1) != found.group(2) and not declaration:
            sites.append(("swap-minus", found.group(0), f"{found.group(2)} - {found.group(1)}", found.start()))

    statement = re.match(r"\s*([\w.]+(?:\s*\[[^\]]*\])*\s*<=\s*[^;]+;)\s*$", code)
    if statement:
        sites.append(("delete-nba", statement.group(1), ";", statement.start(1)))
    return sites


def bump(literal):
    sized = re.fullmatch(r"(\d+)'([sS]?)([dDhHbB])([0-9a-fA-F_]+)", literal)
    if not sized:
        return str(int(literal) + 1)
    width, signed, base, digits = sized.groups()
    radix = {"d": 10, "h": 16, "b": 2}[base.lower()]
    value = int(digits.replace("_", ""), radix)
    value = value + 1 if value + 1 < (1 << int(width)) else value - 1
    text = {10: str(value), 16: format(value, "x"), 2: format(value, "b")}[radix]
    return f"{width}'{signed}{base}{text}"


def lpf_sites(line, all_sites):
    code = code_part(line, "lpf")
    sites = []
    io_type = re.search(r"IO_TYPE=(LVCMOS33|LVCMOS25)", code)
    if io_type:
        other = "LVCMOS25" if io_type.group(1) == "LVCMOS33" else "LVCMOS33"
        sites.append(("lpf-io-type", io_type.group(0), f"IO_TYPE={other}", io_type.start()))
    frequency = re.search(r"(\d+(?:\.\d+)?)\s*(MHZ|MHz)", code)
    if frequency and code.strip().startswith("FREQUENCY"):
        lower = float(frequency.group(1)) * 0.8
        sites.append(("lpf-frequency", frequency.group(0), f"{lower:g} {frequency.group(2)}", frequency.start()))
    site = re.search(r'SITE\s+"(\w+)"', code)
    if site:
        others = sorted(set(all_sites) - {site.group(1)})
        if others:
            sites.append(("lpf-site", site.group(0), None, site.start()))
    return sites


def flow_sites(line):
    code = code_part(line, "flow")
    return [("flow-option", before, after, code.index(before)) for before, after in FLOW_OPTIONS if before in code]


def spans(line, snippet):
    if re.fullmatch(r"\w+", snippet):
        pattern = r"(?<![\w.$'])" + re.escape(snippet) + r"(?!\w)"
    elif snippet in ("==", "!="):
        pattern = r"(?<![=!<>])" + re.escape(snippet) + r"(?!=)"
    else:
        pattern = r"\s+".join(re.escape(part) for part in snippet.split())
    return [(found.start(), found.end()) for found in re.finditer(pattern, line)]


def occurrences(line, snippet):
    return [start for start, _ in spans(line, snippet)]


def context_of(lines, index):
    before = next((lines[i].strip() for i in range(index - 1, -1, -1) if lines[i].strip()), "")
    after = next((lines[i].strip() for i in range(index + 1, len(lines)) if lines[i].strip()), "")
    return f"{before} || {after}"


def clean(text):
    return text.replace("\t", " ").replace("\n", " ")


# TABLE

def read_table(path):
    if not path.exists():
        return []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise MutationError(f"{path}: the first line must name the columns {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise MutationError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    text = ["\t".join(COLUMNS)]
    for row in rows:
        text.append("\t".join(clean(str(row.get(key, ""))) for key in COLUMNS))
    path.write_text("\n".join(text) + "\n")


def draw(root, table, seed, counts, since=None):
    rows = read_table(table)
    changed = changed_since(root, since) if since else None
    taken = {(row["file"], row["anchor"], row["operator"], row["before"], row["site"]) for row in rows}
    files = tree_files(root)
    all_sites = []
    for name in files:
        if kind_of(name) == "lpf":
            all_sites += re.findall(r'SITE\s+"(\w+)"', (root / name).read_text())

    candidates = {"rtl": [], "lpf": [], "flow": []}
    for name in sorted(files):
        kind = kind_of(name)
        if kind is None or name.endswith("mdf_pkg.sv"):
            continue
        lines = (root / name).read_text().splitlines()
        allowed = changed(name) if changed else None
        for index, line in enumerate(lines):
            if allowed is not None and index + 1 not in allowed:
                continue
            if kind == "rtl":
                sites = rtl_sites(line)
            elif kind == "lpf":
                sites = lpf_sites(line, all_sites)
            else:
                sites = flow_sites(line)
            for operator, before, after, position in sites:
                spots = occurrences(line, before)
                if position in spots:
                    candidates[kind].append((name, index, operator, before, after, spots.index(position), lines))

    generator = random.Random(seed)
    number = max([int(row["id"][1:]) for row in rows] + [0])
    added = []
    for kind in ("rtl", "lpf", "flow"):
        wanted = counts.get(kind, 0)
        if wanted and not candidates[kind]:
            raise MutationError(f"no {kind} line offers a fault to draw" + (f" since {since}" if since else ""))

        # Pick the operator first, so that common constructs do not crowd out the rest.
        groups = {}
        for candidate in candidates[kind]:
            groups.setdefault(candidate[2].split("-")[0] if candidate[2].startswith("stuck") else candidate[2],
                              []).append(candidate)
        order = []
        for group in groups.values():
            generator.shuffle(group)
        while any(groups.values()):
            operator = generator.choice(sorted(key for key, group in groups.items() if group))
            order.append(groups[operator].pop())

        for name, index, operator, before, after, site, lines in order:
            if wanted == 0:
                break
            line = lines[index]
            if operator == "lpf-site":
                current = re.search(r'"(\w+)"', before).group(1)
                after = f'SITE "{generator.choice(sorted(set(all_sites) - {current}))}"'
            key = (name, line.strip(), operator, before, str(site))
            if key in taken:
                continue
            taken.add(key)
            number += 1
            row = {"id": f"M{number:03d}", "kind": kind, "file": name, "operator": operator, "site": str(site),
                   "anchor": line.strip(), "before": before, "after": after,
                   "context": context_of(lines, index), "check": DEFAULT_CHECK[kind],
                   "status": "active",
                   "note": f"drawn with seed {seed}" + (f" over lines changed since {since}" if since else "")}
            rows.append(row)
            added.append(row)
            wanted -= 1
        if wanted:
            raise MutationError(f"only {counts[kind] - wanted} new {kind} faults left to draw")
    write_table(table, rows)
    return added


# APPLY

def similarity(first, second):
    return difflib.SequenceMatcher(None, first, second).ratio()


def normal(text, kind):
    return " ".join(code_part(text, kind).split())


def locate(root, row):
    kind = row["kind"]
    files = [row["file"]] if (root / row["file"]).is_file() else \
        [name for name in tree_files(root) if kind_of(name) == kind]
    anchor = normal(row["anchor"], kind)
    exact, fuzzy = [], []
    for name in files:
        lines = (root / name).read_text().splitlines()
        for index, line in enumerate(lines):
            if not occurrences(line, row["before"]):
                continue
            score = similarity(context_of(lines, index), row["context"])
            if normal(line, kind) == anchor:
                exact.append((score, name, index))
            else:
                fuzzy.append((similarity(normal(line, kind), anchor) + 0.25 * score, name, index))
    if exact:
        exact.sort(reverse=True)
        return exact[0][1], exact[0][2]

    # The line was rewritten or moved to another file: the fault follows the closest
    # line that still holds the same snippet.
    fuzzy.sort(reverse=True)
    if fuzzy and fuzzy[0][0] >= 0.75:
        return fuzzy[0][1], fuzzy[0][2]
    raise MutationError(f"{row['id']}: line not found ({row['anchor']!r} in {row['file']})")


def apply(root, row, destination):
    name, index = locate(root, row)
    copy_tree(root, destination)
    path = destination / name
    lines = path.read_text().split("\n")
    line = lines[index]
    found = spans(line, row["before"])
    site = int(row["site"]) if row["site"].isdigit() and int(row["site"]) < len(found) else 0
    start, end = found[site]
    lines[index] = line[:start] + row["after"] + line[end:]
    if lines[index] == line:
        raise MutationError(f"{row['id']}: the fault leaves the line unchanged")
    path.write_text("\n".join(lines))
    return name, index + 1, line.strip(), lines[index].strip()


# CHECK

def rtl_build_command(tree):
    files = sorted(str(path.relative_to(tree)) for path in (tree / "rtl").rglob("*.sv"))
    package = [name for name in files if name.endswith("mdf_pkg.sv")]
    primitives = sorted(str(path.relative_to(tree)) for path in (tree / "sim" / "primitives").glob("*.*v"))
    return ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timing",
            "--top-module", "mdf_top"] + package + [name for name in files if name not in package] + primitives


def stage_targets(tree, stage):
    benches = sorted(path.parent.name for path in (tree / "sim" / "unit").glob("*/run.sh"))
    targets = []
    for target in stage:
        if target == "unit" and benches:
            targets += [f"unit-{bench}" for bench in benches]
        else:
            targets.append(target)
    return targets


class Run:
    """One copy of the tree under a check: the unchanged tree, or a mutant."""

    def __init__(self, name, tree, stages, log, row=None):
        self.name = name
        self.tree = tree
        self.stages = stages                # lists of (label, argv)
        self.log = log
        self.row = row
        self.stage = 0
        self.left = 0                       # tasks of the current stage still to finish
        self.started = None
        self.outcome = None                 # passed, failed, timed out
        self.failed = None                  # label and exit code of the first failure


def stop(process):
    for number in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(process.pid, number)
        except ProcessLookupError:
            pass
        try:
            process.wait(timeout=10)
            return
        except subprocess.TimeoutExpired:
            pass


def run_all(runs, jobs, timeout, environment, unchanged_environment):
    """Run every task of every run on at most jobs processes. The runs listed first start first,
    and the next stage of a run joins the end of the queue. A run stops at its first failure."""
    queue = []
    running = []
    seconds = {}                            # label -> time of the unchanged tree's task

    def enqueue(run):
        tasks = run.stages[run.stage]
        # longest first, by the unchanged tree's run of the same target so far
        tasks = sorted(tasks, key=lambda task: -seconds.get(task[0], 0.0))
        run.left = len(tasks)
        queue.extend((run, label, argv) for label, argv in tasks)

    def collect(run, label, output, note):
        output.close()
        part = Path(f"{run.log}.{label}")
        with open(run.log, "a") as log:
            log.write(f"== {label}: {note}\n")
            log.write(part.read_text(errors="replace"))
        part.unlink()

    def finish(run, outcome):
        run.outcome = outcome
        for item in [item for item in running if item[0] is run]:
            stop(item[2])
            running.remove(item)
            collect(run, item[1], item[3], f"stopped after {time.monotonic() - item[4]:.0f} s")
        queue[:] = [item for item in queue if item[0] is not run]

    for run in runs:
        enqueue(run)
    while queue or running:
        while queue and len(running) < jobs:
            run, label, argv = queue.pop(0)
            run.started = run.started or time.monotonic()
            output = open(f"{run.log}.{label}", "w")
            # Mutants run at a lower priority, so that the unchanged trees and the other CI steps,
            # which all run to their end, keep their cores.
            if run.row:
                argv = ["nice", "-n", "10"] + argv
            process = subprocess.Popen(argv, cwd=run.tree, stdout=output, stderr=subprocess.STDOUT,
                                       env=environment if run.row else unchanged_environment,
                                       start_new_session=True)
            running.append((run, label, process, output, time.monotonic()))

        time.sleep(0.2)
        now = time.monotonic()
        for run in {item[0] for item in running}:
            if now - run.started > timeout:
                finish(run, "timed out")
        for item in list(running):
            run, label, process, output, started = item
            if item not in running or process.poll() is None:
                continue
            running.remove(item)
            collect(run, label, output, f"exit {process.returncode} after {now - started:.0f} s")
            if not run.row:
                seconds[label] = now - started
            if process.returncode != 0:
                run.failed = (label, process.returncode)
                finish(run, "failed")
                continue
            run.left -= 1
            if run.left == 0:
                run.stage += 1
                if run.stage == len(run.stages):
                    run.outcome = "passed"
                else:
                    enqueue(run)
        for run, label, process, output, started in running:
            if not run.row:
                seconds[label] = max(seconds.get(label, 0.0), now - started)


def make_stages(tree, name):
    return [[(target, ["make", "--no-print-directory", "-C", str(tree), "BUILD=build", target])
             for target in stage_targets(tree, stage)] for stage in CHECKS[name]]


def check(root, table, work, jobs, command, timeout, ids):
    rows = read_table(table)
    if ids:
        rows = [row for row in rows if row["id"] in ids]
    if not rows:
        print(f"mutation check: no rows in {table}")
        print("0 passed, 1 failed")
        return 1

    active = [row for row in rows if row["status"] == "active"]
    listed = [row for row in rows if row["status"] != "active"]
    work.mkdir(parents=True, exist_ok=True)

    # A mutant only counts as caught where its check passes on the unchanged tree. The unchanged
    # trees run every stage at once and start first, because they run every target to its end.
    runs = []
    names = sorted({row["check"] for row in active if command is not None or row["check"] in CHECKS})
    for name in names:
        tree = work / f"unchanged-{name}"
        copy_tree(root, tree)
        log = work / f"unchanged-{name}.log"
        log.write_text("")
        stages = [[("command", ["sh", "-c", command])]] if command is not None else make_stages(tree, name)
        runs.append(Run(name, tree, [[task for stage in stages for task in stage]], log))

    results = {}
    for row in active:
        destination = work / row["id"]
        try:
            name, number, old, new = apply(root, row, destination)
        except MutationError as error:
            results[row["id"]] = (row, "not applied", str(error))
            continue
        if command is None and row["check"] not in CHECKS:
            results[row["id"]] = (row, "not applied", f"unknown check {row['check']}")
            continue
        log = work / f"{row['id']}.log"
        log.write_text(f"{name}:{number}\n- {old}\n+ {new}\n")
        if command is not None:
            stages = [[("command", ["sh", "-c", command])]]
        else:
            stages = make_stages(destination, row["check"])
            if row["kind"] == "rtl":
                stages.insert(0, [("build", rtl_build_command(destination))])
        runs.append(Run(row["id"], destination, stages, log, row))
        results[row["id"]] = (row, None, f"{name}:{number}")

    # A caught mutant stops its check at the first failing case, and its testbench builds share
    # the processes with the other mutants.
    # Each copy's make starts on its own. Inherited from make ci, it would join that run's
    # jobserver, and a stopped mutant would take its tokens with it.
    clean = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment = dict(clean, CASES_STOP_AT_FAILURE="1", TB_JOBS="2")
    # Under ccache the unchanged testbench is built before any mutant starts, so that the mutants
    # find its objects in the cache instead of all compiling them at once.
    fill_tree = work / "unchanged-sim"
    if command is None and os.environ.get("OBJCACHE") and (fill_tree / "sim" / "tb" / "build.sh").exists():
        fill = subprocess.run(["sim/tb/build.sh", "build/tb/rtl"], cwd=fill_tree, env=clean,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if fill.returncode != 0:
            print(f"mutation check: the unchanged testbench did not build ahead of the mutants\n{fill.stdout}")
    run_all(runs, jobs, timeout, environment, clean)

    passed = failed = 0
    broken = set()
    for run in runs:
        if run.row is None and run.outcome != "passed":
            detail = f"timed out after {timeout} s" if run.outcome == "timed out" else \
                f"{run.failed[0]} exited {run.failed[1]}"
            print(f"mutation check: the unchanged tree fails {run.name}, {detail}, see {run.log}")
            broken.add(run.name)
            failed += 1
    for run in runs:
        if run.row is None:
            continue
        row, where = run.row, results[run.name][2]
        if run.outcome == "timed out":
            outcome, detail = "timed out", f"after {timeout} s, see {run.log}"
        elif run.outcome == "passed":
            outcome, detail = "survived", f"{where} passed {row['check']}, see {run.log}"
        elif run.failed[0] == "build":
            outcome, detail = "does not build", f"see {run.log}"
        elif row["check"] in broken:
            outcome, detail = "not decided", f"{row['check']} fails on the unchanged tree"
        else:
            outcome, detail = "caught", f"{where} {row['check']} exited {run.failed[1]} in {run.failed[0]}"
        results[run.name] = (row, outcome, detail)

    for row in active:
        row, outcome, detail = results[row["id"]]
        print(f"{row['id']}  {row['kind']:4}  {row['operator']:16}  {row['check']:12}  {outcome}: {detail}")
        if outcome == "caught":
            passed += 1
        else:
            failed += 1
    for row in listed:
        print(f"{row['id']}  {row['kind']:4}  {row['operator']:16}  {row['check']:12}  {row['status']}, "
              f"listed: {row['note']}")

    planted = [row for row, outcome, _ in results.values() if outcome == "caught"]
    if not ids:
        if len(planted) < 3:
            print(f"mutation check: {len(planted)} planted bugs caught, at least 3 are needed")
            failed += 1
        if not any(row["kind"] in ("lpf", "flow") for row in planted):
            print("mutation check: no planted bug in constraints or flow settings was caught")
            failed += 1
    skipped = f", {len(listed)} skipped" if listed else ""
    print(f"{passed} passed, {failed} failed{skipped}")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Planted-bug table: draw rows, apply one, check them all.")
    parser.add_argument("--root", type=Path, default=REPO)
    parser.add_argument("--table", type=Path, default=None)
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=0)
    draw_parser.add_argument("--lpf", type=int, default=0)
    draw_parser.add_argument("--flow", type=int, default=0)
    draw_parser.add_argument("--since", metavar="REVISION", default=None,
                             help="draw only from lines changed since this commit")

    apply_parser = commands.add_parser("apply")
    apply_parser.add_argument("id")
    apply_parser.add_argument("directory", type=Path)

    check_parser = commands.add_parser("check")
    check_parser.add_argument("--jobs", type=int, default=len(os.sched_getaffinity(0)))
    check_parser.add_argument("--work", type=Path, default=None)
    check_parser.add_argument("--command", default=None, help="shell command run in each copy instead of make")
    check_parser.add_argument("--timeout", type=int, default=3600)
    check_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()

    root = args.root.resolve()
    table = args.table or root / "tests" / "mutations" / "table.tsv"
    try:
        if args.command == "draw":
            counts = {"rtl": args.rtl, "lpf": args.lpf, "flow": args.flow}
            if not any(counts.values()):
                raise MutationError("ask for at least one row with --rtl, --lpf or --flow")
            for row in draw(root, table, args.seed, counts, args.since):
                print(f"{row['id']}  {row['file']}  {row['operator']}  {row['before']!r} -> {row['after']!r}")
            return 0
        if args.command == "apply":
            rows = [row for row in read_table(table) if row["id"] == args.id]
            if not rows:
                raise MutationError(f"no row {args.id} in {table}")
            name, number, old, new = apply(root, rows[0], args.directory.resolve())
            print(f"{args.id}: {name}:{number}\n- {old}\n+ {new}")
            return 0
        work = (args.work or root / "build" / "mutants").resolve()
        return check(root, table, work, args.jobs, args.command, args.timeout, set(args.ids))
    except MutationError as error:
        print(f"mutate: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
