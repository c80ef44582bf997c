#!/usr/bin/env python3
"""Passes when a check's log holds its pass line and no failure."""

import pathlib
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: check_verdict.py LOG PASS_LINE", file=sys.stderr)
        return 1
    log = pathlib.Path(sys.argv[1])
    wanted = sys.argv[2]
    if not log.is_file():
        print(f"{log}: missing, so the check did not run")
        return 1
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    failures = [line for line in lines if "FAIL" in line or line.startswith("ERROR")]
    if failures:
        print("\n".join(failures[:20]))
        return 1
    if wanted not in lines:
        print(f"{log}: no line '{wanted}', so the check did not finish")
        return 1
    print(wanted)
    return 0


if __name__ == "__main__":
    sys.exit(main())
