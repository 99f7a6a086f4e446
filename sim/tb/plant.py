#!/usr/bin/env python3
"""Replace one line of a source file, matching runs of blanks loosely. Fails unless it occurs once."""

import re
import sys


def main():
    path, before, after = sys.argv[1:4]
    text = open(path).read()
    pattern = r"\s+".join(re.escape(part) for part in before.split())
    found = re.findall(pattern, text)
    if len(found) != 1:
        print(f"FAIL cannot plant in {path}: the line occurs {len(found)} times")
        return 1
    open(path, "w").write(re.sub(pattern, lambda match: after, text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
