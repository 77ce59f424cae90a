==========================================
L1: first synthesis of the lane
==========================================

Run L1 synthesized the lane at commit fd16fa5 through OpenROAD-flow-scripts
(``make lane-synth``), with ``DESKEW_DEPTH`` at 12, at the SS corner with
LVT, RVT and SLVT cells, no adder map and ABC aimed at 680 ps. The counts
come from ``flow/common/cell_count.tcl``.

The counts per unit are listed below.

================ ======== ======= ======= ========= ==========
Unit             Cells    Logic   Flops   Buffers   Area (um2)
================ ======== ======= ======= ========= ==========
deskew_fifo      6,533    2,642   3,437   430       1,373.7
os_aligner       6,282    5,380   665     237       696.4
tx_fifo          4,336    2,037   2,250   33        896.3
rx_fifo          2,325    941     1,232   144       483.7
ts_parser        1,271    852     395     24        200.8
tx_drive         403      261     128     14        59.0
rx_capture       256      128     128     0         46.7
lane_ctl         125      75      47      3         20.0
wrappers, top    88                                  12.2
lane             21,619   12,358  8,304   901       3,788.8
================ ======== ======= ======= ========= ==========

The lane came 6,381 cells (23%) under the planned 28,000. The parser holds
one XOR tree a check bit where the plan expected far more logic, and the
control unit is registers only. ``DESKEW_DEPTH`` was therefore set to 14,
the top of its range, which adds two entries of 130 bits. The next
synthesis (run L2) counted 22,163 cells, still 5,837 (21%) under the plan.
No logic was added to reach a size.
