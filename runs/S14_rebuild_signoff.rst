==========================================================================
S14: both levels of the mended RTL rebuilt and signed off, L19 to R21
==========================================================================

Record S14 follows record S13, whose top R19 was built to GDS and views
on the mended RTL but not signed off before its build folder went with
the machine. The machine was replaced again before this record (15
cores, 47 GB; ``signoff`` 1.6d), and both levels were built from an
empty build folder at commit 3db26a7, whose RTL, constraints, flow and
scripts are those of commit 7191c69 (records S13 and B8); between the
two only the bench's FEC idle-word check and the documents changed.

The lane L19
============

``make -j 3 lane-gds lane-views lane-image NUM_CORES=14`` took 58
minutes from synthesis to its views, beside the CI run of the repository
for its first 12 minutes and the top's synthesis: global placement 113
s, repair 253 s, global routing 252 s, the shift hold stage 99 s,
detailed routing 722 s and the ECO stage 1,505 s. L18 ran at 6 threads;
L19's ECO stage's table is L18's figure for figure
(``runs/reports/S8_lane_eco.txt``): func SS setup +5.9 ps, func FF hold
+13.0 ps, shift hold +28.9 ps at SS and +11.7 ps at FF; 116 BUFx2 added,
2 drivers resized, 368 nets changed, 0 router violations.

The top's synthesis ran while the lane was routed, with
``make relay-synth LANE_VIEW_DB=build/lane/11_scan_chains.odb``: the
lane enters it as a black box, and the abstract of the routed lane was
then the same file byte for byte, so the make rule kept it and did not
synthesize again. 29,717 cells, as in R19.

Sign-off S14a, ``signoff run signoff/lane.toml -j 3 --record`` beside
the top's build (38 minutes): **SIGNOFF PASS lane**: 27 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults, record. Its 19 figures
are those of S13a: setup +5.937 ps, hold +11.713 ps, power 11.09 mW,
``fec_lane_gbps`` 106.25, ``tx_column_skew_words`` 2.13.

The top R20
===========

``make -j 2 relay-all relay-views RELAY_THREADS=12`` (R19 ran at 10
threads) took 1 h 41 min: global placement 184 s, clock trees 151 s,
their repair 176 s, the shift hold stage 107 s, global routing 1,095 s,
detailed routing 1,112 s and the ECO stage 2,408 s.

* Detailed placement: func setup +23.4 ps at SS, 66.1% utilization, as
  R19.
* Global routing: no overflow, 1,175,085 um as R19; func setup +15.7 ps
  at SS as R19, hold +18.8 ps at FF (R19 +19.6 ps)
  (``runs/reports/S14_relay_grt.txt``). From here the two builds part by
  less than a picosecond at first; R20 is a layout of its own.
* The clock trees at global routing: core_clk at SS reaches the lanes'
  flops at 502.7 to 587.6 ps (mean 545.6 ps) and the top's registers at
  519.2 to 593.5 ps (mean 552.6 ps), as the stage's own report gives
  them.
* Detailed routing: 0 violations.
* ECO stage (``runs/reports/S14_relay_eco.txt``), before repair on the
  routed database: func SS setup -7.0 ps (1 endpoint), func FF hold +4.3
  ps, shift SS hold -76.2 ps (108 endpoints), shift FF hold -51.2 ps (204
  endpoints), 20 slew pins. The func repair buffered 36 nets against
  the slew margin (46 buffers, 8 cells resized) and resized 8 more cells
  for the 25 endpoints under its setup margin (7 of them to a lower VT);
  the shift repair freed 441 lane input nets with hold slack under 4 ps,
  added 836 hold buffers for 444 endpoints and one buffer for slew;
  1,968 nets changed, 388 unrouted. The route stopped once on DRT-1231 (no access point at
  ``u_fec_south/out_data[435]``'s scan enable) and reached 0 violations
  after the restart; the slew step after the route resized one hold
  buffer (BUFx2 to BUFx4f) and routed 2 nets again, 0 violations. In all
  883 buffers were added (840 BUFx2 R, 43 BUFx2 L) and 16 cells resized:

================= ====================== ======================
Mode, corner      Before (R20 routed)    After (R20)
================= ====================== ======================
func SS setup     -7.0 ps, 1 endpoint    +23.5 ps
func FF hold      +4.3 ps                +4.3 ps
shift SS hold     -76.2 ps, 108 endp.    +16.6 ps
shift FF hold     -51.2 ps, 204 endp.    +3.4 ps
slew              20 pins                0 pins
================= ====================== ======================

* The final stage wrote the GDS, the abstract, SDC and the Liberty views
  at SS, TT and FF (``runs/images/R20_relay_routed.png``).
* ``scripts/hold_breakdown.tcl``: 31,306 hold buffers (R18: 31,785):
  scan inputs of the top's flops 22,267 (71.1%), logic 5,126, codec port
  flops 2,676, SRAM pins 641, other top flops 449, lane scan pins 136,
  lane data pins 11.

Sign-off of R20 (S14b)
======================

``signoff run signoff/relay.toml -j 12 --record`` on R20 (39
minutes), beside the project's own checks:

**SIGNOFF FAIL relay** (not signed off): 26 passed; failed: ir; open:
lvs, constrained; not applicable: frozen, antenna, rebuilt, faults,
record.

* ir FAIL: VSS 1.7563% (12.3 mV) against 1.6%, at
  ``u_fec_south/place16564`` (157.896, 161.46); VDD 1.4097% at ``u_lane4``;
  power 137.6 mW on the workload at TT (R18: 135.4 mW, 1.400% and
  1.402%). The VSS map read from the command's voltage file: every
  point above 10.5 mV lies on the one VSS rail at y = 161.46 um between
  x = 150 and 180 um, the first row above the SRAMs ``g_log[2]`` and
  ``g_log[6]``, whose tops are at 159.456 um; the rails below and above
  it reach 7 mV at most. That rail has M2-to-M5 vias at x = 144.1 and 187.3 um and none
  between, where the rails of the rows further up have one each 5.4 um:
  the SRAM grid's 2 um halo cuts the core grid's M5 straps at 161.456
  um, and the rows' 2 um cut (``cut_rows`` in ``flow/relay/macros.tcl``)
  lets the first row start at 161.46 um, 4 nm past the straps' end. The
  first row above each of the other three SRAM pairs (80.46, 242.46 and
  323.46 um) likewise starts within 20 nm past the straps' end and has
  no via between those two x; its cells drew less (8.95 mV at 323.46 um,
  3.94 mV at 242.46 um). In R18 the row above ``g_log[2]`` held no cell
  that draws much; in R20 a placement buffer and a wire buffer stand on
  it.
* clocks PASS (10 items): port skew at SS 30.4 ps against 44.44 ps
  (``u_fec_south/word_data[73]`` at 523.7 ps, mean 493.3 ps), TT 28.8 ps,
  FF 28.5 ps; clock pin slew 44.8 ps at TT.
* slack PASS (42 items): func setup +23.5 ps at SS (``held_q[24]`` to
  ``u_deskew_ctl``); the worst hold +4.3 ps at FF in both modes
  (``timestamp[20]`` into ``g_log[2]``'s entry register); shift hold at
  SS +15.9 ps.
* electrical PASS (13 items), drc PASS (258 rules; 99,101 markers in
  the 20 rules that stock blocks break too), routing PASS (0
  violations), grid, placement, macros, corners, parasitics, crossings,
  sdc, exceptions, gatesim (20 of 20), power and levels (the lane's
  PASS of S14a) PASS; bench 30 of 30; coverage 99.48% of lines and
  99.30% of branches; mutants 28 of 30 and 16 of 20, survivors 7, 12,
  95, 97, 98 and 105 as in record B8.
* constrained OPEN: the same 40 chain outputs in shift mode, under their
  pending row.
* lvs OPEN: the same 992 n-well findings on x 263.808 um, under the tool
  row, tried again on R20.

The project's own checks on L19 and R20
=======================================

``make -k -j 2 own-checks`` beside the top's sign-off:

* flat timing FAIL: func setup -45.6 ps at SS (TNS -301.8 ps, 8
  endpoints), ``core_rst_n`` into ``u_lane7``'s reset synchronizers
  against its 500 ps bound (R18: -69.7 ps); func hold +4.3 ps at FF;
  shift hold -22.8 ps at SS (87 endpoints) and -23.7 ps at FF (406);
  top to lanes -16.4 ps at FF (253 endpoints), lanes to top +20.6 ps.
* clocks FAIL: core_clk flat insertion 560.8 ps passes 595 ps (R18:
  597.4 ps, a miss), but the skew is 102.4 ps against 100 ps: the top's
  registers 458.4 to 525.7 ps (mean 493.3 ps), the lanes' flops 481.2 to
  560.8 ps (latest ``u_lane2``'s tx_fifo); rx and tx 209.6 ps and 51.2
  ps; shift spread 216.9 ps.
* lane views FAIL: up to 313.7 ps apart against 5 ps (``scan_in``;
  ``rx_rst_n`` 186.0 ps, ``core_rst_n`` 87.3 ps).
* Gray buses (256.3 ps, 77.4 ps spread), SLVT (lane 20.1%, top 5.4%),
  regions (66.1 to 71.1%), scan shift (16 of 16 lane chains and 152 of
  152), four-state reset (0 of 11 and 0 of 92 ports unknown, RTL and
  netlists), switchover (2 stages), n-well taps (992 strips, all
  tapped, 18,510 taps), the lane floorplan and the merged views' cases
  PASS.
* Every bad case was rejected but one: ``check-netsim-cases`` stopped
  at ``tests/cases/check_reset_x.sv``, which still had ``switch_seq``'s
  ports from before the mends, so Yosys could not elaborate the top
  with it ("the check did not run"). Commit 9b900b0 makes the case the
  current ``switch_seq`` without the switch register's reset; the check
  then rejects it (60 of 92 control ports unknown), and the scan shift
  and switchover cases are rejected too. The case is now
  ``tests/cases/check_reset_x.patch``, which ``make check-netsim-cases``
  applies to ``rtl/switch_seq.sv`` before the check, so that it follows
  the unit and stops the target when it no longer applies (rejected on
  L19 and R21 the same way).

Excerpts: ``runs/reports/S14_relay_grt.txt`` and ``S14_relay_eco.txt`` (R20's
global route and ECO stage) and ``S14b_*.txt`` (make report-excerpts
RECORD=S14b).

The top R21: the grid mended
============================

Commit ce48561 cuts the core grid's M5 straps 1.5 um above and below
each SRAM, 0.5 um less than the rows' cut, and keeps 2 um on the west
and east sides, where the SRAM pins are. Its grid stage on R20's
floorplan puts M2-to-M5 vias on the rail at 161.46 um each 5.4 um from
x = 149.58 to 181.98 um, where R20 had none. R21 is the top from that
grid stage on (``make -j 2 relay-all relay-views RELAY_THREADS=12``, 1 h
34 min; synthesis, floorplan, macros and pins as R20's):

* Detailed placement: func setup +23.4 ps at SS, 66.1% utilization.
* Global routing: no overflow, 1,175,736 um; func setup +16.9 ps at SS
  and hold +17.0 ps at FF (``runs/reports/S14_relay_grt_R21.txt``); the
  top's registers at SS 519.0 to 597.5 ps, the lanes' flops 503.0 to
  587.6 ps.
* Detailed routing: 0 violations (1,046 s).
* ECO stage (``runs/reports/S14_relay_eco_R21.txt``), before repair:
  func SS setup +15.4 ps, func FF hold +12.9 ps, shift SS hold -75.4 ps
  (111 endpoints), shift FF hold -51.9 ps (242 endpoints), 19 slew pins.
  The func repair buffered 36 nets against the slew margin (43 buffers,
  8 cells resized); the shift repair freed 339 lane input nets with hold
  slack under 4 ps and added 758 hold buffers for 342 endpoints; 1,744
  nets changed, 332 unrouted; the route reached 0 violations with no
  restart. The slew step after the route resized three drivers (a hold
  buffer and two scan output port buffers, BUFx2 to BUFx4f). 801 buffers
  added (761 BUFx2 R, 40 BUFx2 L), 10 cells resized:

================= ====================== ======================
Mode, corner      Before (R21 routed)    After (R21)
================= ====================== ======================
func SS setup     +15.4 ps               +15.9 ps
func FF hold      +12.9 ps               +9.9 ps
shift SS hold     -75.4 ps, 111 endp.    +21.6 ps
shift FF hold     -51.9 ps, 242 endp.    +3.1 ps
slew              19 pins                0 pins
================= ====================== ======================

* Final stage, GDS and views (``runs/images/R21_relay_routed.png``).
* ``scripts/hold_breakdown.tcl``: 31,493 hold buffers: scan inputs of
  the top's flops 22,500 (71.4%), logic 5,051, codec port flops 2,696,
  SRAM pins 644, other top flops 449, lane scan pins 134, lane data
  pins 19.

Sign-off of R21 (S14)
=====================

``signoff run signoff/relay.toml -j 12 --record`` on R21 (37 minutes),
beside the own checks:

**SIGNOFF OPEN relay** (not signed off): 27 passed; open: lvs,
constrained; not applicable: frozen, antenna, rebuilt, faults, record.
Every item that did not pass is on the pending list. It rewrote the
top's figures in ``runs/signoff.csv``.

* ir PASS: VDD 1.4097% at ``u_lane4``, VSS 1.4266% at ``u_lane1``
  (63.876, 219.552) against 1.6% (R20: 1.7563% on the row above the
  SRAMs); power 137.7 mW on the workload at TT.
* slack PASS (42 items): func setup +15.9 ps at SS
  (``u_relay_path/g_destination[1].recent[13]`` into
  ``u_fec_north/in_ready``); func hold +9.9 ps at FF; the worst hold
  +3.9 ps, shift mode at FF (``fec_c2h_in_data[38]`` into
  ``u_fec_south/word_data[38]``); shift hold at SS +20.5 ps.
* clocks PASS (10 items): port skew at SS 38.4 ps against 44.44 ps
  (``u_fec_north/word_data[335]`` at 536.1 ps, mean 497.7 ps), TT 31.7
  ps, FF 28.1 ps; clock pin slew 47.3 ps at TT.
* electrical, drc (258 rules; 99,105 markers in the 20 rules that
  stock blocks break too), routing (0 violations), grid, placement,
  macros, corners, parasitics, crossings, sdc, exceptions, gatesim (20
  of 20), power and levels (S14a's PASS) PASS; bench 30 of 30,
  coverage and mutants as in S14b, survivors 7, 12, 95, 97, 98 and 105.
* constrained OPEN: the same 40 chain outputs in shift mode, under their
  pending row.
* lvs OPEN: the same 992 n-well findings on x 263.808 um, under the tool
  row, tried again on R21.

The project's own checks on L19 and R21
=======================================

``make -k -j 2 own-checks`` beside the sign-off:

* flat timing FAIL: func setup -65.7 ps at SS (TNS -472.5 ps, 8
  endpoints), ``core_rst_n`` into ``u_lane7``'s reset synchronizers
  against its 500 ps bound; func hold +9.9 ps at FF; shift hold -21.0
  ps at SS (60 endpoints) and -23.7 ps at FF (465); top to lanes -17.7
  ps at FF (280 endpoints), lanes to top +22.5 ps.
* clocks PASS: core_clk flat insertion 560.1 ps against 595 ps and skew
  95.1 ps against 100 ps: the top's registers 465.0 to 538.4 ps, the
  lanes' flops 489.3 to 560.1 ps; rx and tx 209.6 ps and 51.2 ps; shift
  spread 209.8 ps.
* lane views FAIL: up to 313.7 ps apart against 5 ps.
* Gray buses (256.3 ps, 77.4 ps spread), SLVT (lane 20.1%, top 5.4%),
  regions (66.1 to 71.1%), scan shift (16 of 16 and 152 of 152),
  four-state reset (0 of 11 and 0 of 92 ports unknown), switchover (2
  stages), n-well taps (992 strips, all tapped, 18,510 taps), the lane
  floorplan and the merged views' cases PASS, and every bad case was
  rejected, the four-state reset case among them.

Excerpts: ``runs/reports/S14_*.txt`` (``make report-excerpts
RECORD=S14``, with R21's global route and ECO stage).

Where things stand
==================

The lane is at SIGNOFF PASS (L19, S14a) and the top R21 at SIGNOFF OPEN
(S14): the two items left are the constrained row (the lanes' chains on
the rx and tx clocks, which the top cannot time through func views in
shift mode) and the n-well tool row. The design is not signed off. The
own checks still miss the flat reset bound (-65.7 ps), flat shift hold
(-21.0 ps at SS, -23.7 ps at FF) and the lane views' agreement (313.7
ps); the flat clock check passes on R21.

Noticed and left alone: the design specification's title overline is
shorter than its title, which docutils reports as a warning.
