# ============================================================================
# check_slvt.py : SLVT share of the standard cells per level
# ============================================================================

# Runs under openroad -python, which reads both databases in one process.

import os
import sys

import odb

SLVT_SHARE = 0.25
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
COPIES = {"lane": 8, "relay": 1}


def count(block):
    """Logic cells and their SLVT part, by count and by area in um2."""
    dbu = block.getDbUnitsPerMicron()
    cells = slvt = 0
    area = slvt_area = 0.0
    skipped = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind not in LOGIC_TYPES:
            skipped[kind] = skipped.get(kind, 0) + 1
            continue
        size = master.getWidth() * master.getHeight() / dbu / dbu
        cells += 1
        area += size
        if master.getName().endswith("_SL"):
            slvt += 1
            slvt_area += size
    return cells, slvt, area, slvt_area, skipped


def main():
    out = os.environ.get("CHECK_OUT", "build/checks/slvt")
    os.makedirs(out, exist_ok=True)
    errors = []
    blocks = {}
    for level, variable in (("lane", "LANE_ODB"), ("relay", "RELAY_ODB")):
        path = os.environ.get(variable, "")
        if not path or not os.path.isfile(path):
            errors.append(f"{variable} '{path}' does not exist")
            continue
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None or chip.getBlock().getName() != level:
            errors.append(f"{path} holds no block named {level}")
            continue
        blocks[level] = chip.getBlock()

    # Fault under test, given the blocks by level
    case = os.environ.get("CHECK_CASE", "")
    if case and not errors:
        with open(case) as script:
            exec(compile(script.read(), case, "exec"), {"odb": odb, "blocks": blocks})

    lines = ["Logic cells only: taps, fillers, end caps, antenna diodes and macros are",
             "left out (every master whose LEF class is not CORE or a tie cell).", "",
             f"{'level':6} {'cells':>7} {'slvt':>7} {'share':>7} {'area_share':>10}  left out"]
    findings = []
    shares = {}
    totals = [0, 0]
    for level, block in blocks.items():
        cells, slvt, area, slvt_area, skipped = count(block)
        if cells == 0:
            errors.append(f"{level}: no logic cells found")
            continue
        share = slvt / cells
        shares[level] = share
        totals[0] += COPIES[level] * cells
        totals[1] += COPIES[level] * slvt
        left_out = ", ".join(f"{kind} {number}" for kind, number in sorted(skipped.items()))
        lines.append(f"{level:6} {cells:7d} {slvt:7d} {100 * share:6.1f}% {100 * slvt_area / area:9.1f}%"
                     f"  {left_out}")
        if share > SLVT_SHARE:
            findings.append(f"{level}: SLVT share {100 * share:.1f}% exceeds {100 * SLVT_SHARE:.0f}%")
    if len(shares) == 2:
        lines.append(f"{'all':6} {totals[0]:7d} {totals[1]:7d} {100 * totals[1] / totals[0]:6.1f}%"
                     "   eight lanes and the top, not judged")
    lines.append("")
    lines += [f"finding: {finding}" for finding in findings]

    verdict = "PASS" if not findings and not errors and len(shares) == 2 else "FAIL"
    figures = [f"{level}={100 * share:.1f}%" for level, share in shares.items()]
    summary = " ".join([f"check_slvt: {verdict}"] + figures + [f"limit={100 * SLVT_SHARE:.0f}%"])
    with open(os.path.join(out, "report.txt"), "w") as report:
        report.write(summary + "\n\n" + "\n".join(lines) + "\n")
        for error in errors:
            report.write(f"error: {error}\n")
    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    print(summary)
    return 0 if verdict == "PASS" else 1


sys.exit(main())
