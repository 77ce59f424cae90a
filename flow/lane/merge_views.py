#!/usr/bin/env python3
# ============================================================================
# merge_views.py : one lane Liberty view from its func and shift views
# ============================================================================
# usage: merge_views.py FUNC.lib SHIFT.lib OUT.lib
#
# The top is timed in both modes through one view of the lane per corner.
# A view written in func mode holds test_mode at 0, so its scan chain arcs
# start at the rx_clk, tx_clk or core_clk pin; in shift mode the lane's
# clock muxes pass its scan_clk pin instead, and the top holds the
# functional clock ports at 0, so those arcs launch nothing there. The
# merged view is the func view with every timing group of the shift view
# added to its pin. In shift mode every such group is related to scan_clk,
# which the top holds low in func mode, so each mode at the top sees its
# own arcs. The shift view's scan_clk pin is a clock with its own tree
# path, and the pin takes that too.
#
# The script stops if the two views differ in anything but their timing
# groups: the header, the table templates, the pins and their order.

import re
import sys


def fail(message):
    sys.exit(f"merge_views: {message}")


PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')


def parse(path):
    """Lines, and per pin: the index of its opening and closing lines, its
    timing groups (as lists of lines) and whether it says clock : true."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    pins = {}
    order = []
    depth = 0
    current = None
    pin_depth = None
    group = None
    group_depth = None
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match and current is None:
            current = match.group(1)
            if current in pins:
                fail(f"{path}: pin {current} twice")
            pins[current] = {"open": index, "timing": [], "clock": False}
            order.append(current)
            pin_depth = depth
        elif current is not None and group is None:
            if re.match(r"^\s*timing\(\)\s*\{\s*$", line) and depth == pin_depth + 1:
                group = [line]
                group_depth = depth
            elif re.match(r"^\s*clock\s*:\s*true\s*;\s*$", line) and depth == pin_depth + 1:
                pins[current]["clock"] = True
        elif group is not None:
            group.append(line)
        depth += line.count("{") - line.count("}")
        if group is not None and depth == group_depth and len(group) > 1:
            pins[current]["timing"].append(group)
            group = None
        if current is not None and depth == pin_depth:
            pins[current]["close"] = index
            current = None
    if depth != 0:
        fail(f"{path}: braces do not balance")
    return lines, pins, order


def head(lines):
    for index, line in enumerate(lines):
        if re.match(r'^\s*cell\s*\("', line):
            return lines[:index]
    fail("no cell group")


def main():
    if len(sys.argv) != 4:
        fail("usage: merge_views.py FUNC.lib SHIFT.lib OUT.lib")
    func_path, shift_path, out_path = sys.argv[1:]
    func_lines, func_pins, func_order = parse(func_path)
    shift_lines, shift_pins, shift_order = parse(shift_path)

    if head(func_lines) != head(shift_lines):
        fail("the views' headers or table templates differ")
    if func_order != shift_order:
        fail("the views' pins differ")
    related = set()
    for name in shift_order:
        for group in shift_pins[name]["timing"]:
            for line in group:
                match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
                if match:
                    related.add(match.group(1))
    if related != {"scan_clk"}:
        fail(f"the shift view's groups are related to {sorted(related)}, not to scan_clk alone")
    if not shift_pins["scan_clk"]["clock"]:
        fail("the shift view's scan_clk pin is not a clock")

    inserts = {}
    added = 0
    for name in func_order:
        groups = shift_pins[name]["timing"]
        if not groups:
            continue
        block = []
        if shift_pins[name]["clock"] and not func_pins[name]["clock"]:
            indent = re.match(r"^(\s*)", groups[0][0]).group(1)
            block.append(f"{indent}clock : true;")
        for group in groups:
            block.extend(group)
        inserts[func_pins[name]["close"]] = block
        added += len(groups)

    out = []
    for index, line in enumerate(func_lines):
        if index in inserts:
            out.extend(inserts[index])
        out.append(line)
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"merge_views: {added} shift groups added to {len(inserts)} pins of {len(func_order)}")


if __name__ == "__main__":
    main()
