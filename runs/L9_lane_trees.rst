==================================
L9: lane core mux and repair fixes
==================================

Run L9 rebuilt the lane from its floorplan at commit 998b522 on 8 threads,
on the floorplan of run L8. Three changes answered misses of record S4:

* The core clock mux is placed beside its two clock pins on the east edge
  after global placement and held there through the tree, as the rx and
  tx muxes were in L8. Left free, the tree builder had moved it 53 um to
  the centre of its sinks, so its inputs ran unbuffered from the pins at
  up to 0.431 ns of slew.
* Electrical repair after the tree and at global routing runs with the
  case analysis on ``test_mode`` and ``scan_en`` lifted. Repair leaves a
  constant net alone, and the storage's scan-enable pins reached sign-off
  at up to 0.337 ns (220 pins over the limit).
* Hold is repaired at global routing with 15 ps of margin instead of 8,
  because extraction read the tx_word inputs 10 ps worse at FF than the
  global-routing estimate (-2.4 ps in S4).

Clock trees
-----------

The core tree from the pin is about 30 ps shorter. Its skew at the tree
stage is unchanged, and two trials on a copy of the placed lane (not
kept) showed where it comes from.

================================== =============== =============== ===============
Core tree at SS                    L8              L9              Target
================================== =============== =============== ===============
Registers at the tree stage        256.5 to 321.4  227.4 to 293.8  \-
Skew at the tree stage             64.9 ps         66.4 ps         50 ps in lane
View's clock tree path, min/max    264.3 / 375.2   258.7 / 343.0   \-
Shift mean, core registers         381.7 ps        360.0 ps        \-
Shift mean, rx registers           413.9 ps        346.1 ps        \-
Shift mean, tx registers           375.7 ps        350.9 ps        \-
================================== =============== =============== ===============

The earliest and latest core registers both sit behind the storage's
clock gates (a transmit buffer entry at 227 ps, a deskew entry at 294
ps). Delay cells ahead of each early gate brought every gate's mean
within 10 ps of the free flops' mean (27 cells), but the skew stayed at
66.1 ps. Clusters of at most 12 sinks within 15 um, instead of 20 within
30 um, gave 66.0 ps. The spread lies inside the gated branches and is
not a matter of gate balance or leaf size; it stays open.

Repair and global routing
-------------------------

With the constants lifted, repair after the tree found 117 slew
violations and inserted 141 buffers on 69 nets; at global routing it
inserted 267 buffers on 159 nets. The trees took 768 hold buffers and the
shift repair 483. After repair at the tree stage, setup was +36.0 ps and
hold +10.0 ps at SS and FF.

Global routing at run L7's adjustments had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              157250        107780           68.54%             0 /  0 /  0
    M3              283951        171845           60.52%             0 /  0 /  0
    M4              171961        104140           60.56%             0 /  0 /  0
    M5              210362         53372           25.37%             0 /  0 /  0

The stage's report gave -12.0 ps of hold on one scan input before its
incremental reroute (``RSZ-0064``). Timed again on the stored global
routes, the worst hold was +0.55 ps, at ``u_tx_fifo/valid_in``.

Detailed routing
----------------

The router reached no violation in its seventh pass, after 36.0 minutes
on 8 threads (12.2 GB at its peak; L8 49.6 minutes).

============ =========== =========== =========== =========== =========== =========== ===========
Pass         0           1           2           3           4           5           6
============ =========== =========== =========== =========== =========== =========== ===========
L9           14,792      2,007       1,620       30          1           1           0
L8           15,663      2,275       1,633       31          2           2           0
============ =========== =========== =========== =========== =========== =========== ===========

The routed lane has 252,733 um of wire: 47,767 um on M2, 98,539 on M3,
75,950 on M4 and 30,477 on M5. Its final timing on extracted parasitics,
func mode over SS and FF, is +40.4 ps setup and -14.1 ps hold on one
endpoint (record S5 gives the sign-off figures).

============== ======== ========== ========== ========== ======== ========
Stage          repair   cts        scan_clock cts_repair GRT      DRT
============== ======== ========== ========== ========== ======== ========
Time (s)       436.4    102.0      136.1      105.3      595.9    2,443.4
============== ======== ========== ========== ========== ======== ========

.. image:: images/L9_lane_routed.png

The routed lane: the receive band (green), the transmit band's tx_clk end
(yellow) and its storage (blue).

An ECO stage on the routed lane
-------------------------------

A scripted ECO stage was tried on a copy of L8's routed lane, outside the
chain, and was not kept:

* Extracting parasitics in the same session rewrote every net's wires in
  memory (730,147 route segments became 66,086), and the router then met
  616,131 violations at 30% of its first pass. The stage must read a SPEF
  written by another session.
* The router left the untouched nets' wires in place, but its pin access
  (7.4 minutes) and each pass (11.8 minutes for the first on 4 threads)
  still covered the whole lane. With 409 changed nets, its second pass had
  1,002 violations at 70% when it was stopped at 27 minutes.
* The hold miss at the tx_word inputs could not be closed by buffers:
  each buffer that mends hold at FF spends setup at SS on the same paths,
  because the capture registers are clocked 46 ps after the mean arrival
  that the port budget counts from (242.5 against 196.7 ps at FF). The
  remedy lies in that branch of the tree.
* Two modes in one session gave no usable timing (``read_sdc -mode`` left
  every slack infinite, and a second SDC was refused), so each mode needs
  a session of its own.

On the repaired netlist before routing, slew fell from 220 pins to 0 and
FF hold from -2.4 ps (45 endpoints) to -2.2 ps (14).

Trial L10
---------

Two fixes for record S5's lane misses were tried from L9's chained
database in a build folder of their own (commit 886f3ba): electrical
repair leaves the scan_clk feed to the clock muxes alone, and the
scan_clock stage repairs shift hold with 30 ps of margin instead of 10.
The stage added 1,158 hold buffers (L9: 483) and the tree repair 162 (L9:
768). The router reached no violation in eight passes, and sign-off on a
copy of the repository (``--out``, without ``--record``) said ``SIGNOFF
OPEN lane (not signed off): 25 passed; open: slack, electrical``. No top
was built on it.

============================ =================== ===================
Sign-off figure              L9 (S5)             L10
============================ =================== ===================
setup, worst                 +40.4 ps            +23.4 ps
func hold, FF                -14.1 ps (1)        met
shift hold, SS               -51.3 ps (12)       -37.7 ps (6)
shift hold, FF               -51.3 ps (14)       -56.5 ps (53)
slew over 0.32 ns at SS      11 pins, 0.332 ns   10 pins, 0.492 ns
power, TT                    10.68 mW            10.71 mW
IR drop, VDD / VSS           0.278 / 0.256%      0.278 / 0.242%
============================ =================== ===================

The larger margin closed func hold, whose one miss was a scan hop. The
untouched feed, about 115 um from the east pin to the west edge's muxes,
now has no repeater, so its slew reaches 0.435 ns at the tx feed's first
delay cell and 0.425 ns at the rx mux, and the shift hold misses moved to
the transmit buffer's write-side synchronizers (tx_clk capture). Shift hold
is still repaired only before global routing, on estimated parasitics.
The feed's exclusion from repair was taken out again after record S5,
since it traded the shift hold miss for a slew miss; the 30 ps
margin stays. The next step is a feed built as a buffered clock net in
the scan_clock stage, with its delay set after that, and a shift hold
repair after global routing in a session of its own.
