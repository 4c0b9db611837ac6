#!/usr/bin/env python3
"""Count the cells of a placed or routed DEF by the step of the flow that made them."""

import csv
import re
import sys

# Classes by instance name, first match wins
# The flow's steps name what they insert; synthesis names its cells after the RTL (u_*) or by number (_N_).
CLASSES = [
    ("SRAM macros", lambda name, master: "sram" in master),
    ("fill and decap", lambda name, master: name.startswith("FILLER_")),
    ("well taps", lambda name, master: name.startswith("TAP_")),
    ("spare ties", lambda name, master: re.match(r"spare_\d+_tie$", name)),
    ("spares", lambda name, master: name.startswith("spare_")),
    ("clock tree", lambda name, master: re.match(r"(clkbuf_|balance_buffer|leaf_buffer|clk_branch_buffer|axi_clk_branch_buffer|"
                                                  r"clk_port_buffer|axi_clk_port_buffer)", name)),
    ("hold repair", lambda name, master: name.startswith("hold")),
    ("timing repair", lambda name, master: re.match(r"(rebuffer|remap)", name)),
    ("slew, load and wire repair", lambda name, master: re.match(r"(load_slew|max_cap|wire)\d", name)),
    ("antenna diodes and buffers", lambda name, master: re.match(r"(ANTENNA_|antload|antbuf)", name)),
    ("port buffers", lambda name, master: re.match(r"(input\d|output\d|port_buffer\d|scan_in_\d|scan_en_port_buffer|"
                                                    r"scan_mode_port_buffer)", name)),
    ("ties", lambda name, master: master.endswith("__conb_1")),
    ("synthesized logic", lambda name, master: re.match(r"(u_|_\d+_)", name)),
]
PHYSICAL = {"SRAM macros", "fill and decap", "well taps"}


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: cell_classes.py DEF [USED_SPARES_CSV]")
    text = open(sys.argv[1]).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"cell_classes: FAIL {sys.argv[1]} has no COMPONENTS section")
    used = set()
    if len(sys.argv) == 3:
        with open(sys.argv[2]) as channel:
            used = {row["instance"] for row in csv.DictReader(channel)}

    # Count each component
    counts = {name: 0 for name, _ in CLASSES}
    counts["spares used by the change"] = 0
    unmatched = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        for label, test in CLASSES:
            if test(name, master):
                if label == "spares" and name in used:
                    label = "spares used by the change"
                counts[label] += 1
                break
        else:
            unmatched.append(f"{name} ({master})")
    if unmatched:
        raise SystemExit(f"cell_classes: FAIL {len(unmatched)} cells in no class: {', '.join(unmatched[:5])}")
    if used and counts["spares used by the change"] != len(used):
        raise SystemExit(f"cell_classes: FAIL {len(used)} used spares listed, {counts['spares used by the change']} found")

    # Print the table, standard cells first
    standard = sum(count for label, count in counts.items() if label not in PHYSICAL)
    print("class\tcells")
    for label, count in counts.items():
        if label not in PHYSICAL and (count or label != "spares used by the change" or used):
            print(f"{label}\t{count}")
    print(f"standard cells\t{standard}")
    for label in ("SRAM macros", "well taps", "fill and decap"):
        print(f"{label}\t{counts[label]}")


if __name__ == "__main__":
    main()
