#!/usr/bin/env python3
"""Places of the ECO's cells in a DEF, for eco/picture.py: x y in um, one a line."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: marks.py DEF ADDED_LIST", file=sys.stderr)
        return 2
    text = Path(sys.argv[1]).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wanted = {line.strip() for line in Path(sys.argv[2]).read_text().splitlines() if line.strip()}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    found = 0
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        if name in wanted:
            print(f"{int(x) / units:.3f} {int(y) / units:.3f}")
            found += 1
    if found != len(wanted):
        print(f"marks.py: {len(wanted) - found} of {len(wanted)} cells not placed in the DEF", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
