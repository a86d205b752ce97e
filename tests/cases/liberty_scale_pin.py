#!/usr/bin/env python3
"""One Liberty arc scaled"""

import re
import sys

# scale every table of the setup arc of cfg_data[14] by a tenth
PIN = "cfg_data[14]"
TIMING_TYPE = "setup_rising"
FACTOR = 1.1


# find the closing brace of the group that opens at start
def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f"liberty edit: the group at offset {start} has no end")


def scale_row(match):
    values = [float(field) * FACTOR for field in match.group(1).split(",")]
    return '"' + ",".join(f"{value:.4g}" for value in values) + '"'


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_scale_pin.py SOURCE TARGET")
    source, target = sys.argv[1:]
    with open(source) as channel:
        text = channel.read()

    # find the pin, then its timing groups of the chosen type
    pin_start = text.find(f'pin("{PIN}") {{')
    if pin_start < 0:
        sys.exit(f"liberty edit: no pin {PIN} in {source}")
    pin_end = group_end(text, pin_start)
    arcs = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin_start:pin_end]):
        start = pin_start + match.start()
        end = group_end(text, start)
        if re.search(rf"\btiming_type\s*:\s*{TIMING_TYPE}\s*;", text[start:end]):
            arcs.append((start, end))
    if len(arcs) != 1:
        sys.exit(f"liberty edit: {len(arcs)} {TIMING_TYPE} arcs of {PIN} in {source}, not one")
    start, end = arcs[0]

    # scale each row of each table in that arc
    tables = 0
    rows = 0

    def scale_values(match):
        nonlocal tables, rows
        tables += 1
        rows += len(re.findall(r'"[^"]*"', match.group(0)))
        return re.sub(r'"([^"]*)"', scale_row, match.group(0))

    arc = re.sub(r"\bvalues\s*\((.*?)\)\s*;", scale_values, text[start:end], flags=re.S)
    if tables == 0:
        sys.exit(f"liberty edit: the {TIMING_TYPE} arc of {PIN} has no table")
    with open(target, "w") as channel:
        channel.write(text[:start] + arc + text[end:])
    print(f"liberty edit: {rows} rows in {tables} tables of the {TIMING_TYPE} arc of {PIN} scaled by {FACTOR} into {target}")


if __name__ == "__main__":
    main()
