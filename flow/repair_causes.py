#!/usr/bin/env python3
"""Count the repair cells of the final layout by the stage and the cause that made them.

Each stage's DEF is read in flow order, and a repair cell is counted at the first stage whose DEF holds
it, since instance names are never reused. The cause follows from the stage and the name: placement's
timing-driven repair buffers for slew, load, fanout and timing; its repair_design for slew (load_slew)
and capacitance (max_cap); the tree and routing stages repair setup (rebuffer, remap) and hold (hold);
wire buffers come from the long-wire repair.

usage: repair_causes.py BUILD_FOLDER
"""
import re
import sys

STAGES = ["place", "spares", "cts", "route", "eco"]
CAUSES = [
    ("hold", r"hold\d"),
    ("setup, remapped gates", r"remap\d"),
    ("setup and timing-driven buffering", r"rebuffer\d"),
    ("slew and load", r"load_slew\d"),
    ("capacitance", r"max_cap\d"),
    ("wire length", r"wire\d"),
    ("fanout", r"fanout\d"),
]


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"repair_causes: FAIL {path} has no COMPONENTS section")
    return [match.group(1).replace("\\", "") for match in re.finditer(r"^\s*- (\S+) ", text[start:end], re.M)]


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    build = sys.argv[1]
    seen = set()
    first = {}
    for stage in STAGES:
        for name in components(f"{build}/{stage}/{stage}.def"):
            if name not in seen:
                seen.add(name)
                first[name] = stage
    final = set(components(f"{build}/{STAGES[-1]}/{STAGES[-1]}.def"))
    table = {}
    for name in final:
        for cause, pattern in CAUSES:
            if re.match(pattern, name):
                key = (first[name], cause)
                table[key] = table.get(key, 0) + 1
                break
    print("stage\tcause\tcells")
    total = 0
    for stage in STAGES:
        for cause, _ in CAUSES:
            count = table.get((stage, cause), 0)
            if count:
                print(f"{stage}\t{cause}\t{count}")
                total += count
    print(f"all\trepair cells in the final layout\t{total}")


if __name__ == "__main__":
    main()
