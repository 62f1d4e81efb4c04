#!/usr/bin/env python3
"""Design file of the patched copy: the RTL and bench files moved under it."""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: design.py DESIGN_JSON COPY_FOLDER", file=sys.stderr)
        return 2
    design = json.loads(Path(sys.argv[1]).read_text())
    copy = Path(sys.argv[2])

    def moved(path):
        if not path.startswith(("rtl/", "tb/")):
            return path
        target = copy / path
        if not target.exists():
            raise SystemExit(f"design.py: {target} is not in the copy")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    print(json.dumps(design, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
