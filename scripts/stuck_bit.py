#!/usr/bin/env python3
# ============================================================================
# stuck_bit.py : RTL copy with one bit of a register update stuck
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: stuck_bit.py SOURCE OUT REGISTER BIT VALUE")
    source, target, register, bit, value = sys.argv[1:]

    with open(source) as handle:
        lines = handle.readlines()

    # The update is the first assignment that reads the register itself
    name = re.escape(register)
    update = re.compile(r"^\s*" + name + r"\s*<=.*\b" + name + r"\b")
    found = None
    for number, line in enumerate(lines):
        if update.match(line):
            found = number
            break
    if found is None:
        sys.exit(f"no update of {register} in {source}")

    # The stuck bit is written after the end of the block that holds the
    # update, so it wins over the update and over holding the old value
    close = None
    for number in range(found + 1, len(lines)):
        if re.match(r"^\s*end\b", lines[number]):
            close = number
            break
    if close is None:
        sys.exit(f"no end after the update of {register} in {source}")

    indent = re.match(r"^\s*", lines[close]).group(0)
    stuck = f"{indent}{register}[{bit}] <= 1'b{value};\n"
    lines.insert(close + 1, stuck)
    print(f"{source}:{found + 1}: '{register}[{bit}] <= 1'b{value};' after the update '{lines[found].strip()}'")
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
