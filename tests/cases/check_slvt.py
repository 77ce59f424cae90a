# ============================================================================
# check_slvt.py : lane cells swapped to SLVT beyond the cap
# ============================================================================

# Every buffer and inverter of the lane is swapped to its SLVT twin, as a
# repair step with the SLVT library left open would do. The twins share the
# footprint, so the placement stays legal. Cells that the flow keeps from
# repair (the lane's scan_clk feeds) are swapped too: the database refuses
# a new master on a do-not-touch cell, so the flag is cleared first.
lane = blocks["lane"]
database = lane.getDataBase()
swapped = 0
for inst in lane.getInsts():
    name = inst.getMaster().getName()
    if name.startswith(("BUF", "INV", "HB")) and not name.endswith("_SL"):
        twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None:
            inst.setDoNotTouch(False)
            inst.swapMaster(twin)
            swapped += 1
print(f"case: {swapped} lane cells swapped to SLVT")
