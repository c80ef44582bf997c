#!/usr/bin/env python3
"""Prints the RTL defines of a design file as NAME=VALUE words."""

import json
import sys

defines = json.load(open(sys.argv[1])).get("defines") or {}
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
print(" ".join(defines))
