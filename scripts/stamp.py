#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys


def usage(message):
    sys.stderr.write(f"stamp.py: {message}\n")
    sys.stderr.write("usage: stamp.py STAMP --in FILE... [--out FILE...] [--log FILE] -- COMMAND ARG...\n")
    sys.exit(2)


def parse(argv):
    if "--" not in argv:
        usage("no command after --")
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    if not head or not command:
        usage("stamp file and command are required")

    stamp = head[0]
    inputs, outputs, log = [], [], []
    target = None
    for word in head[1:]:
        if word == "--in":
            target = inputs
        elif word == "--out":
            target = outputs
        elif word == "--log":
            target = log
        elif target is None:
            usage(f"unexpected argument {word}")
        else:
            target.append(word)
    if not inputs:
        usage("a stage needs at least one input")
    if len(log) > 1:
        usage("one log file at most")
    return stamp, inputs, outputs, log[0] if log else None, command


def digest(inputs, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for name in sorted(set(inputs)):
        if not os.path.isfile(name):
            sys.stderr.write(f"stamp.py: missing input {name}\n")
            sys.exit(1)
        with open(name, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        total.update(f"\0{name}\0{content}".encode())
    return total.hexdigest()


def run(command, log):
    if log is None:
        return subprocess.run(command).returncode
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        for line in process.stdout:
            sys.stdout.write(line)
            handle.write(line)
        return process.wait()


def main():
    stamp, inputs, outputs, log, command = parse(sys.argv[1:])
    key = digest(inputs, command)
    stage = os.path.dirname(stamp) or "."

    # The key covers content and command, never dates, so a build folder restored from a
    # cache is reused only when its inputs are identical.
    old = None
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            old = handle.read().strip()
    if old == key and all(os.path.exists(name) for name in outputs):
        print(f"{stamp}: up to date ({key[:12]})")
        return 0

    os.makedirs(stage, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    try:
        result = run(command, log)
    except OSError as error:
        sys.stderr.write(f"stamp.py: cannot run {command[0]} ({error})\n")
        return 1
    if result != 0:
        return result

    missing = [name for name in outputs if not os.path.exists(name)]
    if missing:
        sys.stderr.write(f"stamp.py: {stage}: command passed but did not write {' '.join(missing)}\n")
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
