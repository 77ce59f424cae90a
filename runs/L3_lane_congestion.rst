=============================================
L3: lane clock trees and global routing
=============================================

Run L3 took the lane of commit 5c9f3ae through the new stages: clock
trees, scan chains stitched on the trees, setup and hold repair at SS and
FF, and global routing (6 threads). Its outline was the one of run L2,
109.728 x 64.800 um, sized from the synthesized cells at 58%.

Clock trees
-----------

The first tree put five delay buffers ahead of the ungated registers to
match the gated branches, and reached 259 ps on rx_clk and 338 ps on
core_clk (early arrival at SS with the port's driving cell). Swapping the
ICGx1 clock gates for ICGx4 removed one buffer level from each gated branch.
The rx_capture flops were then moved to a branch of their own (one x12
root and four x8 leaves off the rx_clk mux), as the timing budget asks.
Late arrivals at SS, by kind of register:

========== ================ =============== ===============
Clock      Free registers   Gated entries   Capture flops
========== ================ =============== ===============
core_clk   290 to 320 ps    270 to 300 ps   \-
rx_clk     240 to 259 ps    250 to 269 ps   170 to 189 ps
tx_clk     120 to 149 ps    \-              \-
========== ================ =============== ===============

Each includes about 35 ps in the port's driving cell, which the top's own
buffer replaces.

Hold and the scan enable
------------------------

Chains stitched in strips before the tree needed 5,134 hold buffers (the
repair stopped at its 20% limit), because consecutive flops sat on leaves
of different arrival. Stitched on the built tree, leaf by leaf, the chains
need 1,261, most of them the 128 capture flops' 60 ps input hold.

Global routing then reported the scan enable as one net of 8,543 pins.
The functional constraints hold ``scan_en`` at 0 and repair leaves a
constant net alone, so repair now lifts the case in its own session and
builds the enable's tree (fanout 24).

Congestion
----------

After the tree and hold repair the lane was 77% full, and the fences were
uneven:

============ ========
Region       Full
============ ========
rx_region    69.7%
ts_region    67.6%
tx_region    87.2%
core_region  89.9%
============ ========

The south band was held to 60% of the core's height, so the deskew FIFO
and the transmit FIFO had no room to spread. Global routing with layer
adjustments of 0.5, 0.3 and 0.2 on M2, M3 and M4 to M5 had not converged
after 42 congestion iterations (17 minutes) and was stopped.

Fix
---

The outline now holds the netlist as placement starts, with its scan flops,
at 58% (117.936 x 69.120 um, 50.3% of the synthesized cells), and the
south band may take up to 70% of the height. With the same stages the
regions came to 66 to 72% full after hold repair (67% overall). Global
routing with 0.5, 0.3 and 0.2 still overflowed by one to three tracks in
238 cells of the grid over the deskew storage (horizontal, M2 and M4);
with 0.3, 0.15 and 0.1 it routed without overflow, 293,709 um of wire,
setup +28.3 ps and hold +8.1 ps after repair on the routed estimate. That
run continues as L4.
