==========================================================================
S12: the top's ECO on the lanes' shift arcs and the port skew, R16 to R18
==========================================================================

Record S12 follows record S11, whose top R15 said SIGNOFF FAIL on two
items: clocks (core_clk port skew at SS 44.9 ps against 44.44 ps) and
constrained (40 lane chain outputs unclocked in shift mode). The project's
own flat timing check also missed shift hold from the top into the lanes
(-33.8 ps at SS, -43.5 ps at FF). Every run below starts from R15's
detailed route (``build/relay/13_detail_route.odb``, commit 23f6ec9's
layout) and changes only the ECO stage, so the stages before it stand as
R15 built them. The lane is L17 throughout. The machine and the command
(``signoff`` 1.6d) are those of record S11.

Trials on R15's databases
=========================

Each trial is an OpenROAD session of 4 threads on R15's final database
and SPEF, or on its detailed route with the ECO stage's extraction, in a
trial folder outside the repository; none of its files is committed.

Lane views of shift mode
------------------------

``flow/lane/views.tcl`` wrote L17's view in shift mode at SS, TT and FF,
each in a session of its own. Its 935 checks and arcs are all related
to ``scan_clk``, against the func view's 523 on ``core_clk``, 266 on
``rx_clk`` and 132 on ``tx_clk``. The lane's ``scan_clk`` pin has a
clock tree path of 314.1 to 451.4 ps at SS in it (``core_clk``: 267.3 to
359.3 ps in the func view). ``flow/lane/merge_views.py`` added those
groups to the func view of each corner: 937 groups on 639 of the 645
pins. The func view that the new ``views.tcl`` writes is byte for byte
the one that L17's stage wrote (``cmp`` at SS).

The top in shift mode on R15's final database, timed once with the func
views and once with the merged views:

============================== ======================= ==============================
                               Func views              Merged views
============================== ======================= ==============================
timer's unconstrained list     2,152 pins              1,088 pins
hold at SS                     +19.5 ps                -84.0 ps, 107 endpoints
hold at FF                     +3.6 ps                 -53.0 ps, 233 endpoints
============================== ======================= ==============================

With the merged views the 40 chain outputs and the 1,024 PHY transmit
ports leave the list, and every hold miss is at a lane pin: the worst is
``scan_in[32]`` into ``u_lane2/scan_in[0]`` through the port buffer
alone, against the lane's own scan_clk insertion, which the func views
do not carry. The 1,088 pins left are the lanes' ``phy_rx_data``, five
``scan_in`` bits and the three resets of each lane: each has a check
related to the rx or tx clock pin, which shift mode holds at 0. The
sign-off sets such a pin aside only when every one of its checks starts
at a held clock, so with the merged views it would list these 1,088 pins
in shift mode instead of 40. Func mode was not timed on the merged views.
The merged views therefore serve the top's ECO stage in shift mode and
not the sign-off, and the constrained item stays open (integration
notes, section 1).

Port skew
---------

The sign-off's port skew at SS was reproduced in the session: each
register's arrival taken midway between its early and late arrival, the
2,054 codec port registers against the mean over all the top's core_clk
registers, 536.5 ps, gives 44.94 ps at ``u_fec_north/word_data[60]``
(581.4 ps), the command's figure. Against the port registers' own mean
(544.2 ps) it would be 37.2 ps.

The latest port registers hang on leaves ``clkbuf_leaf_323`` to ``326``
at about x 323 um, y 338 um, the north-east corner of the die, whose
branch buffer ``clkbuf_6_63_0_clk_regs`` stands at x 249.1 um: 75 um of
wire, through which the leaf stage alone takes 62.0 ps at SS. Sizing
trials, late arrivals at SS (the latest was 625.2 ps on that measure):

=========================================================== ==================
Change on R15's final database                              Latest arrival
=========================================================== ==================
branch ``clkbuf_6_63_0`` BUFx12f to BUFx16f                 625.2 ps (same)
then the branch to BUFx24                                   627.8 ps
then leaf ``325``, then leaf ``324``, BUFx8 to BUFx12f      630.6, 632.6 ps
each of the 8 buffers above the branch, one at a time,      626.0 to 628.1 ps
one step up
=========================================================== ==================

A larger cell loads the stage before it, and the long wire, not the
driver, sets the leaves' delay. A delay cell ahead of one half of the
register tree gave figures that did not add up from one step to the
next, since the nets it creates have no extracted parasitics in the
session. Making buffers of the trees' first two levels one step smaller
keeps every pin and so the extraction: greedily, one buffer a round, the
late side went from 44.9 to 38.3 ps in four rounds on R15's detailed
route, all four on the clock gates' tree (``clkbuf_1_0_1_clk`` twice,
``clkbuf_1_1_0_clk``, ``clkbuf_1_1_1_clk``), which raised the mean from
536.6 to 543.2 ps. That is the ECO stage's port skew step below.

The ECO stage, runs R16 to R18
==============================

Commit 680873f changes the top's ECO stage
(``flow/relay/eco.tcl``):

* Shift mode is timed and repaired on the lanes' merged views
  (``RELAY_ECO_LANE_VIEWS``), so the before and after tables of shift
  mode include the lanes' pins.
* A lane or SRAM input pin with hold slack under the ECO's 4 ps margin
  has its net freed for hold repair, as a pin over its slew limit was
  (commit b2eef02).
* The func session first repairs the port skew as above, to the window
  less a 5 ps margin (``RELAY_ECO_SKEW_MARGIN``).
* From R17: electrical repair and hold repair once more after the shift
  session's hold repair.
* From R18: on the routed database, the driver of any pin still over its
  slew limit grows one step a round and one step more, and its nets are
  routed again in a session of their own.

Each run was ``make relay-all relay-views RELAY_THREADS=12`` with the
stages up to detailed routing and the lane's files held as they were
(``make -o``); R18 ran in a build folder of its own at 8 threads, beside
R17's sign-off.

========================= ====================== ============ ============ ============
Mode, corner              Before (R15 routed)    R16          R17          R18
========================= ====================== ============ ============ ============
func SS setup             -3.2 ps, 1 endpoint    +15.7 ps     +15.6 ps     +15.6 ps
func FF hold              +4.5 ps                +4.4 ps      +4.4 ps      +4.4 ps
shift SS hold (merged)    -82.9 ps, 109          +6.9 ps      +6.9 ps      +6.9 ps
shift FF hold (merged)    -51.9 ps, 219          +1.8 ps      +1.8 ps      +1.8 ps
slew                      25 pins                2 pins       1 pin        0 pins
========================= ====================== ============ ============ ============

* R16: the port skew step kept the four gate-tree buffers of the trial;
  the func session freed 2 lane input nets over their slew limit, and
  the shift session 244 lane input nets with hold slack under 4 ps, on
  which hold repair inserted 679 buffers (251 endpoints). 731 cells
  added, 25 resized, 1,522 nets changed, routed to 0 violations. Two
  lane pins ended over their 60 ps: ``u_lane0/scan_in[5]`` at 68.6 ps
  and ``scan_in[7]`` at 63.7 ps, both on nets that the hold repair had
  buffered.
* R17: electrical repair after the hold repair found 17 slew violations
  and inserted 4 buffers; 1,529 nets changed, 0 violations. One pin was
  still over after the route: ``u_lane4/scan_in[10]`` at 68.9 ps. The
  repair sessions time the nets of the cells that they add without
  wires, so the slew on such a net is read short of its route.
* R18: the same repair sessions as R17, figure for figure up to the
  route (1,529 nets changed, 213 unrouted, 0 violations after 1,142 s).
  The slew step on the routed database then found the one pin over and
  grew its driver: ``round 1: wire53511 BUFx2_ASAP7_75t_L ->
  BUFx3_ASAP7_75t_L, 1 pins over`` and ``margin: wire53511
  BUFx3_ASAP7_75t_L -> BUFx4f_ASAP7_75t_L``; ``2 nets routed again, 0
  violations``. The router takes the whole die in that session, so the
  step took 1,240 s. 735 cells added in all, 25 resized; 82,298 cells at
  69.2% (R15: 81,632). ``scripts/hold_breakdown.tcl`` on the final
  database: 31,785 hold buffers (R15: 31,123), 22,075 of them on the scan
  inputs of the top's flops as before, 123 at lane scan pins and 43 at
  other lane data pins, 5,619 on other logic, 2,803 at the codec port
  flops, 887 at the SRAM pins, 235 at other top flops. The ECO stage's
  table and its port skew rounds are in
  ``runs/reports/S12_relay_eco.txt``.

R18 ran the ECO stage of commit 680873f; that commit's comments were
reworded after the run to name this record. Commit 512144f then moved the
two route sessions' hand-over into one procedure, ``take_route``, which
``duplicates`` had found written twice, and commit 924c992 let the port
skew step ask ``next_drive`` (``flow/common/eco.tcl``) for a smaller
buffer instead of a copy of it. Neither was run again.

Sign-off of R17 (S12a)
======================

``signoff run signoff/relay.toml -j 8 --record`` on R17, beside R18's
ECO stage (about 46 minutes): SIGNOFF FAIL relay: 25 passed; failed:
clocks, electrical; open: lvs, constrained.

* clocks: every item passed. Port skew at SS 38.5 ps against 44.44 ps
  (``u_fec_north/word_data[60]`` at 581.4 ps, the mean now 543.0 ps), the
  figure that the ECO stage's own measure gave; TT 35.9 ps, FF 36.6 ps.
  The item failed only on the pending row: ``nothing fails under the
  pending row relay:clocks: remove the row``. The row was removed.
* electrical: ``slew/func/SS: 1 pins over; worst u_lane4/scan_in[10]
  0.0689 ns (at most 0.06)``, the pin that R18's slew step mends.
* constrained: the same 40 chain outputs in shift mode, now under the
  pending row.
* slack passed (func setup +15.6 ps at SS; worst hold +4.4 ps, shift
  mode at FF); ir 1.400% on VDD and 1.402% on VSS; power 135.4 mW; drc,
  routing, grid and the rest as on R15. lvs: the same 992 n-well
  findings of the pending row.

Its figures went to ``runs/signoff.csv`` and were replaced by S12's.

Sign-off of R18 (S12)
=====================

``signoff run signoff/relay.toml -j 12 --record`` on R18, with the
relay:clocks row removed from the pending list and the constrained row
rewritten (about 42 minutes), beside the project's own checks:

**SIGNOFF OPEN relay** (not signed off): 27 passed; open: lvs,
constrained; not applicable: frozen, antenna, rebuilt, faults, record.
Every item that did not pass is on the pending list. It rewrote the
top's 17 figures in ``runs/signoff.csv``.

* clocks PASS (10 items): port skew at SS 38.5 ps against 44.44 ps
  (``u_fec_north/word_data[60]`` at 581.4 ps, mean 543.0 ps), TT 35.9
  ps, FF 36.6 ps; clock pin slew 47.2 ps at TT; the shift trees'
  windows within 0.5 ns.
* electrical PASS (13 items): no pin over its slew or capacitance limit,
  the lanes' inputs against their views included.
* slack PASS (42 items): func setup +15.6 ps at SS (a scan output's
  bound; ``core_rst_n`` into ``u_lane3`` +18.0 ps); func hold +4.4 ps at
  FF; the worst hold +4.4 ps, shift mode at FF, ``fec_c2h_in_data[6]``
  into ``u_fec_south/word_data[6]``.
* ir PASS: 1.400% on VDD and 1.402% on VSS against 1.6%; power 135.4 mW
  on the workload at TT.
* drc PASS (258 rules; 100,095 markers in the rules that stock blocks
  break too), routing PASS (0 violations), grid, placement, macros,
  corners, parasitics, crossings, sdc, exceptions, levels (the lane's
  PASS) and goals PASS; bench 30 of 30, gatesim 20 of 20, coverage and
  mutants as in record S11.
* constrained OPEN: the same 40 chain outputs in shift mode, under their
  pending row.
* lvs OPEN: the same 992 n-well findings on x 263.808 um, under the
  tool row, tried again on R18.

The project's own checks on L17 and R18
=======================================

``make -k -j 2 own-checks`` beside the sign-off (the stages up to the
top's ECO and the lane's files held as they were with ``make -o``):

* flat timing FAIL: func setup -69.7 ps at SS on 8 endpoints,
  ``core_rst_n`` into the lanes' reset synchronizers against its 500 ps
  bound, as on R15; func hold +4.4 ps at FF; shift hold -8.6 ps at SS
  (10 endpoints; R15 -33.8 ps on 73) and -17.7 ps at FF (331; R15 -43.5
  ps on 403). Top to lanes the shift hold is +19.7 ps at SS and -16.2 ps
  at FF (284 endpoints); the worst at FF is the south codec's output
  ports, timed flat against a reference register inside a lane, which
  the top's own timing does not have. Lanes to top +17.7 ps.
* clocks FAIL: core_clk 597.4 ps flat at most against 595 ps, at
  ``u_lane2``'s tx_fifo, as on R15; the eight lanes' latest flops lie
  between 588.5 and 597.4 ps, so the lanes' pins are up to 8.9 ps apart
  once routed. Skew 95.0 ps passes 100 ps: the top's registers 502.4 to
  581.4 ps, the lanes' flops 523.0 to 597.4 ps. rx and tx 209.6 ps and
  51.2 ps; shift spread 209.4 ps.
* lane views FAIL: up to 318.0 ps apart against 5 ps.
* Gray buses (256.3 and 77.4 ps), SLVT (lane 20.1%, top 6.4%), regions
  (66.1 to 71.1%), scan shift (16/16 and 152/152), four-state reset (0
  of 11 and 0 of 92 ports unknown), switchover (2 stages), n-well taps
  (992 strips, all tapped) and the merged views' cases PASS, and every
  bad case was rejected.

Excerpts: ``runs/reports/S12_*.txt``. Layout picture:
``runs/images/R18_relay_routed.png`` (the same floorplan and routing as
R15 but for the ECO's cells and nets).

Where things stand
==================

The lane is at SIGNOFF PASS (L17, record S11) and the top at SIGNOFF
OPEN: the two items left are the constrained row (the lanes' chains on
the rx and tx clocks, which the top cannot time through func views in
shift mode) and the n-well tool row. The design is not signed off. The
own checks still miss the flat reset bound, the flat shift hold at FF,
the flat core_clk insertion by 2.4 ps and the lane views' agreement.
Two of the ECO stage's new steps mend what an earlier stage leaves, not
its cause:

* The port skew step moves the mean of the top's registers; the late
  registers stay late, on leaves 75 um from their branch buffer, which
  the clock tree stage places. The cause is there, in the far-leaf move
  of ``flow/relay/cts.tcl``, which finds no nearer buffer of the same
  level for them.
* The slew step after the route mends what the repair sessions cannot
  see: the nets of the cells that they add have no wires in their
  timing. Estimating those nets over the extracted rest crashes the
  timer (``EstimateParasitics::computeAverageCutResistance``, as the ECO
  stage's repair session notes), so the step measures on the routed database
  instead, at the cost of a second route of 21 minutes.

Next steps, none begun: feed the lanes' rx and tx clock pins from the
top's muxed clock in test mode (an RTL change); bound ``core_rst_n``
into the lanes at the top by 500 ps less the lane's own part; match the
trunk's branches to the lanes once routed; give the far north-east
leaves a branch of their own in the clock tree stage.
