#!/usr/bin/env python3
"""Copy a placed DEF with the register behind one link pin moved to the middle of the core."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--pin", default="west_out_valid")
    args = parser.parse_args()

    text = args.design.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    # the flop that drives the pin, through any port buffer
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = {}
    for statement in re.split(r"^    - ", section, flags=re.M)[1:]:
        name = statement.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
    net_of = {(inst, pin): net for net, terms in nets.items() for inst, pin in terms}
    net = net_of.get(("PIN", args.pin))
    register = None
    for _ in range(16):
        drivers = [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN" and pin in ("Y", "QN")]
        if not drivers:
            break
        inst, pin = drivers[0]
        if pin == "QN":
            register = inst
            break
        net = net_of.get((inst, "A"))
    if register is None:
        sys.exit(f"far_port_register: no register drives {args.pin} in {args.design}")

    # half a row off the middle keeps it off a macro in this floorplan
    x = (die[0] + die[2]) // 2
    y = (die[1] + die[3]) // 2 + round(0.135 * dbu)
    component = re.compile(r"^(    - %s \S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))" % re.escape(register), re.M)
    text, count = component.subn(lambda m: f"{m.group(1)}{x} {y}{m.group(4)}", text, count=1)
    if count != 1:
        sys.exit(f"far_port_register: {register} is not placed in {args.design}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{register} behind {args.pin} moved to ({x / dbu:.3f}, {y / dbu:.3f})")


if __name__ == "__main__":
    main()
