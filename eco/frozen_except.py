#!/usr/bin/env python3
"""Gates that the ECO removed, in the [frozen] except list of its signoff configuration."""

import argparse
import sys
from pathlib import Path

BEGIN = "  # Removed gates: written by eco/frozen_except.py from the ECO's reports, do not edit"
END = "  # End of removed gates"


def entries(eco_folder):
    report = Path(eco_folder) / "reports" / "eco_removed.txt"
    if not report.exists():
        raise SystemExit(f"frozen_except: no {report}")
    names = [line.strip().replace("\\", "") for line in report.read_text().splitlines() if line.strip()]
    lines = []
    for start in range(0, len(names), 8):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 8]) + ",")
    return names, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco_folder", help="the ECO's build folder")
    parser.add_argument("config", help="signoff configuration of the ECO")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is not up to date")
    args = parser.parse_args()

    names, lines = entries(args.eco_folder)
    text = Path(args.config).read_text()
    if BEGIN not in text or END not in text:
        raise SystemExit(f"frozen_except: {args.config} has no removed-gates block")
    head, rest = text.split(BEGIN + "\n", 1)
    _, tail = rest.split(END, 1)
    updated = head + BEGIN + "\n" + "".join(line + "\n" for line in lines) + END + tail
    if args.check:
        if updated != text:
            print(f"frozen_except: FAIL {args.config} does not list the {len(names)} removed gates "
                  f"of {args.eco_folder}; run eco/frozen_except.py without --check")
            return 1
        print(f"frozen_except: PASS {len(names)} removed gates listed")
        return 0
    Path(args.config).write_text(updated)
    print(f"frozen_except: {len(names)} removed gates written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
