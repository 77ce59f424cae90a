#!/usr/bin/env python3
# ============================================================================
# check_lane_views.py : lane views against flat timing
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat_timing import CheckError, case_env, finish, guarded, inputs, run_sessions  # noqa: E402

CORNERS = ("SS", "FF")
MODE = "func"
CHECKS = ("setup", "hold")


def pin_slacks(values, label):
    """{pin: (direction, setup, hold)} of one session, None where no path."""
    pins = {}
    for line in values["_lists"].get("pin", []):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise CheckError(f"{label}: unparsed pin line '{line}'")
        slacks = []
        for field in fields[2:]:
            if field == "none":
                slacks.append(None)
                continue
            try:
                slacks.append(float(field))
            except ValueError:
                raise CheckError(f"{label}: unparsed slack in '{line}'")
        pins[fields[0]] = (fields[1], *slacks)
    if not pins:
        raise CheckError(f"{label}: no lane pins")
    if str(len(pins)) != values.get("pins"):
        raise CheckError(f"{label}: {len(pins)} pin lines, {values.get('pins')} counted")
    return pins


def main():
    out = os.environ.get("CHECK_OUT", "build/checks/lane_views")
    tolerance = float(os.environ.get("CHECK_VIEW_TOLERANCE", "5.0"))
    try:
        files = inputs("relay")
        extra = case_env()
        tree = os.environ.get("CHECK_CLOCK_TREE", "1")
        views = os.environ.get("CHECK_LANE_VIEWS", "build/lane/views")
    except CheckError as error:
        return finish("lane_views", out, False, "", [], [str(error)])

    sessions = {}
    for corner in CORNERS:
        for view in ("flat", "liberty"):
            sessions[f"{view}_{corner.lower()}"] = dict(
                files, CHECK_VIEW=view, CHECK_MODE=MODE, CHECK_CORNER=corner, CHECK_LEVEL="relay",
                CHECK_CLOCK_TREE=tree, CHECK_LANE_VIEWS=os.path.abspath(views), **extra)
    results, errors = run_sessions("check_lane_views.tcl", out, sessions)

    lines = [f"Slack at every data pin of the eight lane copies, {MODE} mode: the top's own",
             "netlist and SPEF with the lane's Liberty of the corner, against both levels",
             f"linked flat. A pin agrees when the two differ by at most {tolerance:.1f} ps.", ""]
    lines.append(f"{'corner':6} {'check':5} {'pins':>5} {'worst_view':>10} {'worst_flat':>10} "
                 f"{'mean_diff':>9} {'max_diff':>8} {'over':>5} {'one_side':>8}")
    findings = []
    worst_difference = None
    table = []
    groups = {}
    for corner in CORNERS:
        flat_label, view_label = f"flat_{corner.lower()}", f"liberty_{corner.lower()}"
        if flat_label not in results or view_label not in results:
            continue
        try:
            flat = pin_slacks(results[flat_label], flat_label)
            view = pin_slacks(results[view_label], view_label)
        except CheckError as error:
            errors.append(str(error))
            continue
        if set(flat) != set(view):
            errors.append(f"{corner}: the sessions list different lane pins "
                          f"({len(set(flat) ^ set(view))} differ)")
            continue
        for index, check in enumerate(CHECKS, 1):
            differences = []
            one_side = []
            for pin in sorted(flat):
                flat_slack, view_slack = flat[pin][index], view[pin][index]
                if flat_slack is None and view_slack is None:
                    continue
                if flat_slack is None or view_slack is None:
                    one_side.append((pin, view_slack, flat_slack))
                    continue
                differences.append((view_slack - flat_slack, pin, view_slack, flat_slack))
                port = re.sub(r"\[.*", "", pin.split("/", 1)[1])
                groups.setdefault((corner, check, flat[pin][0], port), []).append(view_slack - flat_slack)
            if not differences:
                errors.append(f"{corner} {check}: no pin timed in both sessions")
                continue
            over = [entry for entry in differences if abs(entry[0]) > tolerance]
            largest = max(differences, key=lambda entry: abs(entry[0]))
            mean = sum(entry[0] for entry in differences) / len(differences)
            worst_view = min(entry[2] for entry in differences)
            worst_flat = min(entry[3] for entry in differences)
            lines.append(f"{corner:6} {check:5} {len(differences):5d} {worst_view:10.1f} "
                         f"{worst_flat:10.1f} {mean:9.1f} {largest[0]:8.1f} {len(over):5d} "
                         f"{len(one_side):8d}")
            if worst_difference is None or abs(largest[0]) > abs(worst_difference):
                worst_difference = largest[0]
            for difference, pin, view_slack, flat_slack in sorted(over, key=lambda e: -abs(e[0]))[:10]:
                table.append(f"  {corner} {check} {pin}: view {view_slack:.1f} ps, flat {flat_slack:.1f} ps")
            for pin, view_slack, flat_slack in one_side[:5]:
                table.append(f"  {corner} {check} {pin}: timed only "
                             + ("in the view" if flat_slack is None else "flat"))
            if over:
                findings.append(f"{corner} {check}: {len(over)} of {len(differences)} pins differ by "
                                f"more than {tolerance:.1f} ps, up to {largest[0]:.1f} ps "
                                f"({largest[1]})")
            if one_side:
                findings.append(f"{corner} {check}: {len(one_side)} pins timed in one session only")

    if groups:
        lines += ["", "View minus flat by port, in ps (mean, smallest and largest over the eight lanes):",
                  f"{'corner':6} {'check':5} {'direction':9} {'port':16} {'pins':>5} {'mean':>7} "
                  f"{'min':>7} {'max':>7}"]
        for (corner, check, direction, port), values in groups.items():
            lines.append(f"{corner:6} {check:5} {direction:9} {port:16} {len(values):5d} "
                         f"{sum(values) / len(values):7.1f} {min(values):7.1f} {max(values):7.1f}")
    if table:
        lines += ["", "Largest differences and pins timed on one side (view minus flat):"] + table
    lines.append("")
    lines += [f"finding: {finding}" for finding in findings]
    if len(results) != len(sessions):
        errors.append(f"{len(sessions) - len(results)} of {len(sessions)} sessions gave no result")
    shown = "n/a" if worst_difference is None else f"{worst_difference:.1f}ps"
    figures = f"max_difference={shown} tolerance={tolerance:.1f}ps sessions={len(results)}/{len(sessions)}"
    return finish("lane_views", out, not findings, figures, lines, errors)


if __name__ == "__main__":
    sys.exit(guarded("lane_views", main))
