#!/usr/bin/env python3
# ============================================================================
# check_gray.py : Gray pointer bus delay and spread
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import (CheckError, case_env, finish, guarded, inputs,  # noqa: E402
                               run_sessions, setting)

# Limits in ps (specification, timing budgets)
BUS_DELAY = 500.0
BUS_SPREAD = 150.0
BUSES = 32
CORNERS = ("SS", "FF")


def buses(values, label):
    """{bus: {bit: (delay, launch)}} of a result; every bit must have a path."""
    found = {}
    for line in values["_lists"].get("bus", []):
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise CheckError(f"{label}: unparsed bus line '{line}'")
        found[fields[0]] = {}
        if fields[1] == "0":
            raise CheckError(f"{label}: no first stages found for {fields[0]}")
    for line in values["_lists"].get("bit", []):
        fields = line.split()
        if len(fields) == 3 and fields[2] == "none":
            raise CheckError(f"{label}: no path into {fields[0]} bit {fields[1]}")
        try:
            bus, bit, delay, launch = fields
            found[bus][int(bit)] = (float(delay), launch)
        except (ValueError, KeyError):
            raise CheckError(f"{label}: unparsed bit line '{line}'")
    return found


def main():
    out = os.environ.get("CHECK_OUT", "build/checks/gray")
    try:
        files = inputs("relay")
        extra = case_env()
        tree = setting("CHECK_CLOCK_TREE", "1")
    except CheckError as error:
        return finish("gray", out, False, "", [], [str(error)])

    sessions = {f"relay_{corner.lower()}": dict(files, CHECK_CORNER=corner, CHECK_CLOCK_TREE=tree,
                                                **extra)
                for corner in CORNERS}
    results, errors = run_sessions("check_gray.tcl", out, sessions)

    lines = ["Launch clock pin to first stage D in ps, data path only, slower edge of each bit.", ""]
    findings = []
    worst_delay = None
    worst_spread = None
    for label in sessions:
        if label not in results:
            continue
        try:
            found = buses(results[label], label)
            if len(found) != BUSES:
                raise CheckError(f"{label}: {len(found)} Gray buses found, not {BUSES}")
            corner = label.split("_")[1].upper()
            lines.append(f"At {corner}:")
            lines.append(f"  {'bus':26} {'bits':>4} {'least':>7} {'largest':>7} {'spread':>7}")
            for bus, bits in sorted(found.items()):
                if len(bits) < 2:
                    raise CheckError(f"{label}: {bus} has {len(bits)} bits with a path")
                delays = [delay for delay, _ in bits.values()]
                least, largest = min(delays), max(delays)
                spread = largest - least
                slowest = max(bits, key=lambda bit: bits[bit][0])
                lines.append(f"  {bus:26} {len(bits):4d} {least:7.1f} {largest:7.1f} {spread:7.1f}"
                             f"  slowest bit {slowest} from {bits[slowest][1]}")
                worst_delay = largest if worst_delay is None else max(worst_delay, largest)
                worst_spread = spread if worst_spread is None else max(worst_spread, spread)
                if largest > BUS_DELAY:
                    findings.append(f"{label}: {bus} bit {slowest} delay {largest:.1f} ps exceeds "
                                    f"{BUS_DELAY:.0f} ps")
                if spread > BUS_SPREAD:
                    findings.append(f"{label}: {bus} spread {spread:.1f} ps exceeds "
                                    f"{BUS_SPREAD:.0f} ps")
            lines.append("")
        except CheckError as error:
            errors.append(str(error))

    lines += [f"finding: {finding}" for finding in findings]
    if len(results) != len(sessions):
        errors.append(f"{len(sessions) - len(results)} of {len(sessions)} sessions gave no result")

    def show(value):
        return "n/a" if value is None else f"{value:.1f}ps"

    figures = (f"max_delay={show(worst_delay)} max_spread={show(worst_spread)} "
               f"findings={len(findings)} sessions={len(results)}/{len(sessions)}")
    return finish("gray", out, not findings, figures, lines, errors)


if __name__ == "__main__":
    sys.exit(guarded("gray", main))
