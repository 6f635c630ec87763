#!/usr/bin/env python3
# Unknown signals in a VCD at one time

import re
import sys

WIDEST = 16


def main():
    if len(sys.argv) != 3:
        print("usage: x_sources.py FILE.vcd TIME_PS")
        return 2
    path, limit = sys.argv[1], int(sys.argv[2])
    names = {}
    values = {}
    scope = []
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue

            # Header: scopes and variables
            if words[0] == "$timescale":
                unit = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
                if not unit.startswith("1ps"):
                    print(f"Reset4: VCD time unit {unit}, expected 1ps")
                    return 1
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append((".".join(scope + [words[4]]), int(words[2])))

            # Value changes up to the time asked for
            elif words[0].startswith("#"):
                time = int(words[0][1:])
                if time > limit:
                    break
            elif words[0][0] in "bBrR":
                values[words[1]] = words[0][1:]
            elif words[0][0] in "01xXzZ":
                values[words[0][1:]] = words[0][0]

    # List the narrow signals, which hold the control state
    unknown = sorted(entry for code, value in values.items() if re.search("[xXzZ]", value)
                     for entry in names.get(code, []))
    narrow = [name for name, width in unknown if width <= WIDEST]
    print(f"Reset4: unknown at {limit} ps in the dumped scopes: {len(narrow)} signals up to {WIDEST} bits, "
          f"{len(unknown) - len(narrow)} wider")
    for name in narrow:
        print(f"  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
