#!/usr/bin/env python3
"""Write a copy of a plain hand-off SDC in which trig_ready has no input delay."""

import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
kept, dropped = [], 0
for line in source.read_text().splitlines():
    if line.startswith("set_input_delay") and line.endswith("[get_ports trig_ready]"):
        dropped += 1
        continue
    kept.append(line)
if dropped != 2:
    sys.exit(f"{source}: expected the -max and -min input delay of trig_ready, found {dropped}")
target.write_text("\n".join(kept) + "\n")
