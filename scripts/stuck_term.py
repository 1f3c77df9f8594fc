#!/usr/bin/env python3
# ============================================================================
# stuck_term.py : RTL copy with one term of an assignment replaced
# ============================================================================

import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: stuck_term.py SOURCE OUT ASSIGNMENT TERM REPLACEMENT")
    source, target, assignment, term, replacement = sys.argv[1:]

    with open(source) as handle:
        lines = handle.readlines()

    # The assignment must stand on exactly one line, and the term once in it
    found = [number for number, line in enumerate(lines) if assignment in line]
    if len(found) != 1:
        sys.exit(f"{len(found)} lines of {source} hold '{assignment}', expected one")
    number = found[0]
    if lines[number].count(term) != 1:
        sys.exit(f"{source}:{number + 1}: '{term}' does not stand once in '{lines[number].strip()}'")

    lines[number] = lines[number].replace(term, replacement)
    print(f"{source}:{number + 1}: '{term}' replaced, now '{lines[number].strip()}'")
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
