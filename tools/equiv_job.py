#!/usr/bin/env python3
"""Stage a netlist for the equivalence checker and write its job file."""

import argparse
import os
import re
import shutil
from pathlib import Path


def without_scan_outputs(text, top):
    """The netlist with scan_out turned into an inner wire, since stitching drives it and the RTL ties it low."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    return re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--libs", default=os.environ.get("LIBERTY_SLOW", ""))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    inputs = arguments.folder / "in"
    (inputs / "net.v").write_text(without_scan_outputs(arguments.netlist.read_text(), arguments.top))
    shutil.copytree(arguments.stages, inputs / "stages", dirs_exist_ok=True)

    libraries = ", ".join(f"'{Path(library).resolve()}'" for library in arguments.libs.split())
    clocks = ", ".join(arguments.clocks.split())
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{arguments.top}'
verilog_design2_top: '{arguments.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
report_json: 'report.json'
threads: {arguments.threads}
budget_wall_s: {arguments.budget}
"""
    (arguments.folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
