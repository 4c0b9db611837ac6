#!/usr/bin/env python3
"""Write the design file of a speed grade from design.json.

The 90 MHz grade's design file differs from design.json in its clock periods alone, so that the sign-off
runs the bench at that grade's clk period. The file is generated; make design-90 writes it again, and CI
fails where the committed copy differs from what this script writes.

usage: grade_design.py DESIGN_JSON CLK_PERIOD_NS > OUTPUT_JSON
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, period = sys.argv[1], float(sys.argv[2])
    with open(source) as handle:
        design = json.load(handle)
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    if set(clocks) != {"clk", "axi_clk"}:
        sys.exit(f"grade_design: {source} names clocks {sorted(clocks)}, not clk and axi_clk")
    # axi_clk rises with every second clk edge, from the same source.
    for port, value in (("clk", period), ("axi_clk", 2 * period)):
        clocks[port]["period_ns"] = round(value, 3)
        clocks[port]["target_ns"] = round(value, 3)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
