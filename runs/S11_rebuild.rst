==================================================================
S11: both levels rebuilt on a new machine, layouts L17 and R15
==================================================================

Record S11 follows record S10. The machine of record S10 was replaced
while R14's sign-off ran, and every build folder went with it. Both
levels were rebuilt from the committed files: the lane as L17, the top
as R15 with the port buffers of commit fbe9621 and the ECO stage's slew
exception of commit b2eef02. The new machine has 15 cores and 47 GB.
The command is ``signoff`` 1.6d.

The lane L17
============

``make relay-all RELAY_THREADS=10`` from an empty build folder, at
commit b2eef02, built the lane first at the default 6 threads: synthesis
to detailed placement 6 minutes, global routing and the shift hold
stage 10 minutes, detailed routing 24 minutes, the ECO and final stages
30 minutes. Its ECO stage's table
is the same, figure for figure, as L16's (``runs/reports/S8_lane_eco.txt``):
func SS setup +5.9 ps, func FF hold +13.0 ps, shift hold +28.9 ps at SS
and +11.7 ps at FF, no slew pin.

``signoff run signoff/lane.toml -j 4 --record`` on L17 (about 35
minutes): **SIGNOFF PASS lane**: 27 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, faults, record. It wrote the same 17
figures as L16's run in record S8 (``runs/signoff.csv`` unchanged):
setup +5.937 ps, hold +11.713 ps, 256,600 um of wire, 10.894 mW.

The first attempt stopped at the top's floorplan, which reads the
lane's TT and FF views: the top's floorplan listed only the abstract and
the SS view, and nothing under ``relay-all`` built the other two
(``make signoff`` had built them through ``lane-views``). Commit 05d65a6
makes the floorplan depend on all three, and ``make -j 2 relay-all
RELAY_THREADS=10`` went on from the synthesized top.

The top R15
===========

R15 is commit 23f6ec9's top on L17's views; its stages before the ECO
ran at commit 05d65a6, whose files differ only in the ECO stage. It was
built with
``make -j 2 relay-all RELAY_THREADS=10``. Stage times: global placement
203 s, clock trees 154 s, their repair 152 s, the shift hold stage 112
s, global routing 917 s, detailed routing 1,449 s, ECO 1,714 s, final
360 s.

* Global placement: ``global_place: 128 output ports buffered by hand``
  (commit fbe9621); the worst slack before repair read -310.56 ps, as in
  trial R15gp, and repair took it to the figures below.
* Global routing: no overflow on any layer (M2 28.5% to M7 9.8% of the
  resources used), 1,186,733 um; core_clk setup -5.8 ps at SS on 2
  endpoints, hold +23.4 ps at FF. Detailed routing was let go on because
  the ECO stage repairs a few ps of setup on the routed database (R14:
  -1.4 ps before its ECO).
* Detailed routing: 0 violations; 1,081,858 um of wire (M2 132.1k, M3
  273.8k, M4 198.1k, M5 229.4k, M6 104.8k, M7 143.7k).
* ECO stage, first attempt: the func repair freed two lane input nets
  over their slew limit (``eco: freed 2 macro input nets over their slew
  limit``) and buffered them. The stage then counted every net on that
  lane's 645 pins as changed, 935 nets in all with a core_clk trunk
  among them, and stopped: ``eco: no guides on 3 changed nets, such as
  sts_errors\[19\]``, a status output that no top cell reads. Commit
  23f6ec9 counts only the rewired pins of a macro that stays in place:
  294 changed nets on the same database. The stage was run again from
  the routed database.
* ECO stage (``runs/reports/S11_relay_eco.txt``): 69 buffers added, 23
  cells resized, 294 nets changed and 125 unrouted, routed to 0
  violations with no restart. Its table:

================= ====================== ======================
Mode, corner      Before (R15 routed)    After (R15)
================= ====================== ======================
func SS setup     -3.2 ps, 1 endpoint    +15.6 ps
func FF hold      +4.5 ps                +7.2 ps
shift SS hold     -10.0 ps, 2 endpoints  +19.5 ps
shift FF hold     -10.6 ps, 7 endpoints  +3.6 ps
slew              25 pins                0 pins
================= ====================== ======================

* 81,632 cells, 69.2% utilization. ``scripts/hold_breakdown.tcl`` on the
  final database: 31,123 hold buffers, 22,075 of them on the scan inputs
  of the top's flops, 5,119 on other logic, 2,807 at the codec port
  flops, 887 at the SRAM pins, 235 at other top flops (R14: 31,080 and
  22,106).

Sign-off of R15
===============

``signoff run signoff/relay.toml -j 12 --record`` on R15 with L17
inside. A first run (commit 23f6ec9's files) was stopped after 23
items: its electrical item failed only with ``nothing fails under the
pending row relay:electrical: remove the row``, since the ECO stage had
left no pin over its limit and the port buffers were in. The row went,
and the whole run was started again (about 47 minutes):

**SIGNOFF FAIL relay** (not signed off): 26 passed; failed: clocks,
constrained; open: lvs; not applicable: frozen, antenna, rebuilt,
faults, record. It rewrote the top's 17 figures in ``runs/signoff.csv``.

* slack PASS (42 checks): func setup +15.6 ps at SS; the worst hold +4.0
  ps, shift mode at FF, ``fec_c2h_in_data[15]`` into
  ``u_fec_south/word_data[15]``.
* electrical PASS (13 items): no pin over its slew or capacitance
  limit, lane inputs included, and every port buffered.
* ir PASS: 1.394% on VDD (9.76 mV) and 1.401% on VSS (9.81 mV) against
  1.6%, fed at the 189 and 216 points of the bump rows (record S10).
* power PASS: 135.4 mW on the workload at TT.
* drc PASS (258 rules), routing PASS (0 violations, 0 opens, 0 shorts),
  grid, macros, placement, corners, parasitics, crossings, sdc,
  exceptions, levels (the lane's PASS) and goals PASS.
* bench 30 of 30, gatesim 20 of 20, coverage 99.44% of lines and
  99.25% of branches, mutants 28 of 30 and 16 of 20 on control.
* lvs OPEN: the 992 n-well findings of the pending row.
* clocks FAIL: ``port_skew/func/SS/core_clk: 0.044939 ns (at most
  0.04444), u_fec_north/word_data[60]$_DFF_P_/CLK at 0.5814, mean
  0.5365; 19 of 2054 port registers over``. TT (34.8 ps) and FF (34.6
  ps) pass, as do the clock pin slew (47.2 ps at TT) and the shift
  trees. The project's own clock check on the same files gives core_clk
  597.4 ps flat at most, against 576.4 ps on R14: this rebuild's top
  tree reaches the north codec port and the lanes later than R14's did.
* constrained FAIL: ``endpoints/shift: 40 endpoints are unconstrained:
  scan_out[0], scan_out[100], ...``. They are chains 0, 1, 2, 4 and 5 of
  every lane. A path read in an OpenSTA session on the sign-off's
  database with the shift constraints: ``u_lane0/scan_out[3]`` is
  launched by scan_clk through the lane's ``core_clk`` arc, while
  ``u_lane0/scan_out[0]`` reaches the port as an unconstrained path.
  In L17's SS view, ``scan_out[0]``'s arc is related to ``tx_clk`` and
  ``scan_out[3]``'s to ``core_clk``; shift mode holds the top's
  ``rx_clk*`` and ``tx_clk*`` ports at 0, since the lanes' views are of
  func mode, so no clock launches the chains that end on the lane's rx
  or tx flops. These chains are timed in shift mode inside the lane,
  and not from the lane's pin to the top's port. Record S9's run passed
  this item with the lane pins wired straight to the ports; since
  commit 91183e6 the test_mode AND gate and, since fbe9621, a port
  buffer stand between.

Both failed items are now on the pending list with these figures; the
run above was made before they were added, and no run has read the list
with them.

The project's own checks on R15
===============================

``make -k -j 2 own-checks`` on L17 and R15, beside the first sign-off
run: flat timing FAIL (func setup -69.6 ps at SS on 8 endpoints,
``core_rst_n`` into the lanes' reset synchronizers against its 500 ps
bound; top to lanes setup +1.0 ps; func hold +7.2 ps at FF; shift hold
-33.8 ps at SS on 73 endpoints and -43.5 ps at FF on 403, top to lanes;
lanes to top +17.6 ps); clocks FAIL (core_clk insertion 597.4 ps against
595 ps at ``u_lane2``'s tx_fifo, skew 94.9 ps, the top's registers 502.5
to 581.4 ps and the lanes' flops 523.0 to 597.4 ps; rx and tx 209.6 and
51.2 ps; shift spread 209.3 ps); lane views FAIL (316.1 ps against 5
ps); Gray buses (256.3 and 77.4 ps), SLVT (lane 20.1%, top 6.5%),
regions (66.1 to 71.1%), scan shift (16/16 and 152/152), four-state
reset (0 of 11 and 0 of 92 ports unknown), switchover (2 stages) and
n-well taps (992 strips, all tapped) PASS, and every bad case was
rejected. Excerpts: ``runs/reports/S11_*.txt``.

Where things stand
==================

* Slack, slew, capacitance, port buffers and IR drop of the top now pass
  at sign-off; the ECO stage in the chain repaired the routed top's
  last setup, hold and slew misses.
* The top fails two items: core_clk port skew at SS by 0.5 ps, and 40
  shift-mode chain outputs that the lanes' func-mode views leave
  unclocked. Both want a new top run: the first a tree that brings the
  north codec port's registers to the mean, the second a shift-mode
  lane view or a constraint that the requirements support; neither was
  started.
* Flat timing, flat core_clk insertion and the lane views stay open as
  before.
