#!/usr/bin/env python3
# ============================================================================
# drop_reset.py : RTL copy with one register's reset value removed
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py SOURCE OUT REGISTER")
    source, target, register = sys.argv[1:]

    with open(source) as handle:
        lines = handle.readlines()

    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")
    in_reset = False
    dropped = None
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            dropped = number
            break

    if dropped is None:
        sys.exit(f"no reset value of {register} in {source}")
    print(f"{source}:{dropped + 1}: dropped '{lines[dropped].strip()}'")
    del lines[dropped]
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
