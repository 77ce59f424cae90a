#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : clock insertion and skew, flat and lane
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import CheckError, case_env, finish, guarded, inputs, run_sessions  # noqa: E402

# Limits in ps (specification, timing budgets)
CORE_INSERTION = 595.0
CORE_LANE_SPREAD = 100.0
LANE_INSERTION = 250.0
LANE_SKEW = 80.0
CORNERS = ("SS", "FF")


def domains(values, label):
    """{name: (flops, least, largest, least_pin, largest_pin)} of a result."""
    found = {}
    for line in values["_lists"].get("domain", []):
        fields = line.split()
        try:
            if len(fields) == 2 and fields[1] == "0":
                found[fields[0]] = (0, None, None, "", "")
            elif len(fields) == 6:
                found[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]),
                                    fields[4], fields[5])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{label}: unparsed domain line '{line}'")
    return found


def main():
    out = os.environ.get("CHECK_OUT", "build/checks/clocks")
    try:
        flat = inputs("relay")
        lane = {name: flat[name] for name in ("LANE_NETLIST", "LANE_SPEF")}
        extra = case_env()
    except CheckError as error:
        return finish("clocks", out, False, "", [], [str(error)])

    sessions = {}
    for corner in CORNERS:
        sessions[f"relay_{corner.lower()}"] = dict(flat, CHECK_LEVEL="relay", CHECK_CORNER=corner,
                                                   **extra)
        sessions[f"lane_{corner.lower()}"] = dict(lane, CHECK_LEVEL="lane", CHECK_CORNER=corner,
                                                  **extra)
    results, errors = run_sessions("check_clocks.tcl", out, sessions)

    lines = ["Insertion in ps from the clock port, the mean of early and late arrival;",
             "rx_clk and tx_clk in the flat run count from the driver ahead of the lane pin.",
             ""]
    findings = []
    worst = {"core_insertion": None, "core_lane_spread": None,
             "lane_insertion": None, "lane_skew": None}

    def note(key, value):
        if worst[key] is None or value > worst[key]:
            worst[key] = value

    def judge(label, name, figure, limit, what):
        if figure > limit:
            findings.append(f"{label}: {name} {what} {figure:.1f} ps exceeds {limit:.0f} ps")

    for label in sessions:
        if label not in results:
            continue
        try:
            found = domains(results[label], label)
            level, corner = label.split("_")
            lines.append(f"{level} at {corner.upper()}:")
            lines.append(f"  {'group':16} {'flops':>6} {'least':>8} {'largest':>8} {'spread':>8}")
            for name, (flops, least, largest, _, largest_pin) in sorted(found.items()):
                if flops == 0:
                    lines.append(f"  {name:16} {0:6d}")
                    continue
                lines.append(f"  {name:16} {flops:6d} {least:8.1f} {largest:8.1f} "
                             f"{largest - least:8.1f}  latest {largest_pin}")
            lines.append("")

            if level == "relay":
                required = (["core_all", "core_lanes"]
                            + [f"{side}_u_lane{n}" for side in ("rx", "tx") for n in range(8)])
            else:
                required = ["core", "rx", "tx"]
            for name in required:
                if name not in found or found[name][0] == 0:
                    raise CheckError(f"{label}: no flops found in {name}")

            if level == "relay":
                flops, least, largest, _, pin = found["core_all"]
                note("core_insertion", largest)
                judge(label, "core_clk", largest, CORE_INSERTION, f"insertion at {pin}")
                flops, least, largest, _, _ = found["core_lanes"]
                note("core_lane_spread", largest - least)
                judge(label, "core_clk", largest - least, CORE_LANE_SPREAD,
                      "spread over the lane flops")
                sides = [f"{side}_u_lane{n}" for side in ("rx", "tx") for n in range(8)]
            else:
                flops, least, largest, _, _ = found["core"]
                judge(label, "core_clk", largest - least, CORE_LANE_SPREAD, "skew in the lane")
                sides = ["rx", "tx"]
            for name in sides:
                flops, least, largest, _, pin = found[name]
                note("lane_insertion", largest)
                note("lane_skew", largest - least)
                judge(label, name, largest, LANE_INSERTION, f"insertion at {pin}")
                judge(label, name, largest - least, LANE_SKEW, "skew")
        except CheckError as error:
            errors.append(str(error))

    lines += [f"finding: {finding}" for finding in findings]
    if len(results) != len(sessions):
        errors.append(f"{len(sessions) - len(results)} of {len(sessions)} sessions gave no result")

    def show(key):
        return "n/a" if worst[key] is None else f"{worst[key]:.1f}ps"

    figures = (f"core_insertion={show('core_insertion')} core_lane_spread={show('core_lane_spread')} "
               f"rx_tx_insertion={show('lane_insertion')} rx_tx_skew={show('lane_skew')} "
               f"findings={len(findings)} sessions={len(results)}/{len(sessions)}")
    return finish("clocks", out, not findings, figures, lines, errors)


if __name__ == "__main__":
    sys.exit(guarded("clocks", main))
