#!/usr/bin/env python3
"""List the worst paths of a sign-off run's timing reports, with the stage that limits each."""

import re
import sys


# Split a report into paths
def read_paths(path):
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise SystemExit(f"timing_paths: FAIL unread path in {path}: {block[:120]}")
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1)), "stage": limiting_stage(block)})
    if not paths:
        raise SystemExit(f"timing_paths: FAIL no path in {path}")
    return paths


# Largest step of the data path, after the launch clock reaches its register or the port
# A line with a cell's output pin gives that cell's delay, and a line with an input pin the wire into it.
def limiting_stage(block):
    arrival = block.split("data arrival time")[0]
    steps = []
    for line in arrival.splitlines():
        match = re.match(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+) \((\S+)\)", line)
        if match:
            steps.append((float(match.group(1)), match.group(2), match.group(3).replace("sky130_fd_sc_hd__", "")))
    launch = [index for index, (delay, pin, cell) in enumerate(steps) if pin.endswith("/CLK") or cell == "in"]
    if not launch:
        return "none"
    data = steps[launch[-1] + 1:] if steps[launch[-1]][1].endswith("/CLK") else steps[launch[-1]:]
    if not data:
        return "none"
    delay, pin, cell = max(data)
    kind = "cell" if re.search(r"/(X|Y|Q|Q_N|SUM|COUT|GCLK|HI|LO)$", pin) or cell == "in" else "wire into"
    return f"{kind} {pin} ({cell}), {delay:.3f} ns"


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: timing_paths.py REPORT COUNT LABEL")
    paths = sorted(read_paths(sys.argv[1]), key=lambda path: path["slack"])
    count = int(sys.argv[2])
    print("label\tslack_ns\tgroup\tstartpoint\tendpoint\tlimiting stage")
    for path in paths[:count]:
        print(f"{sys.argv[3]}\t{path['slack']:.3f}\t{path['group']}\t{path['start']}\t{path['end']}\t{path['stage']}")


if __name__ == "__main__":
    main()
