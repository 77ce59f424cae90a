==========================================================================
S16: lane 0 rejoins the host group without a flush, layout R24
==========================================================================

Record S16 follows record S15. On layouts L19 and R22 (commit 034d36a) a
read on lane 0 was lost without a count in ``CFG_DROPS`` when it reached
the relay between the moment every host lane was ready again after a
host lane's receive reset and the host group's release at the next
marker. The lone release of lane 0 fell once every host lane was ready,
lane 0's deskew FIFO flushed on the falling release and discarded its
words until the next marker, and ``relay_path`` takes requests only from
words that are advanced. The mend is in the top's RTL (``deskew_ctl``,
``relay_path``, ``relay``); the lane's files did not change, so the lane
stays layout L19 and was signed off again, and the top was laid out
again from synthesis (R24).

The mend
========

Whenever the host group is not released, lane 0 is now released alone
while it is ready and reports no error: the lone release no longer falls
once every host lane is ready, and a group release that falls for any
cause hands lane 0 over on the same edge. To rejoin, lane 0 stops at the
first marker that ``relay_path`` sees among its words once every host
lane is ready. ``relay_path`` keeps the last 5 of lane 0's lone words,
which then hold the marker and the words that the lone advances still in
flight read behind it. The group gathers with lane 0 counted from that
marker, and its first advances after the release skip lane 0's FIFO
while ``relay_path`` puts the kept words in lane 0's place, oldest
first. A request among them was served when it arrived and is not served
again. A lane 0 more than ``DESKEW_DEPTH`` + 1 words ahead of the other
three host lanes has stopped at a marker that they missed, and goes on
to the next one (design specification, sections 4 and 13.1).

The first top global route on that RTL (commit a8e0c74, stopped after
global routing) missed func setup at SS by 2.1 ps on 6 endpoints after
repair, the worst at ``u_deskew_ctl/g_group[0].hold_count[2]``. The skew
check now starts from lane 0's count from its marker, which adds an
adder ahead of the maximum and minimum of the four lanes. Commit a3bfff4
compares the lanes pairwise instead, with the same function (every bench
run gives the same results and the same monitor counts at seeds 1 and
2), and R24 was built from it.

The bench (record B10) checks the reads through the rejoin in the
``resets`` run, and requires every read of the recovery sweep to be
answered:

=============================== ======================================== ====================
Check (run)                     034d36a                                  a8e0c74
=============================== ======================================== ====================
reads through the rejoin, six   one read lost in each round, not counted every read answered,
rounds (``resets``)             in ``CFG_DROPS`` (seeds 1 to 7)          ``CFG_DROPS``
                                                                         unchanged (seeds 1
                                                                         to 7)
recovery sweep (``resets``)     the read 3.05 words after lane 2's       all five answered
                                marker lost (seed 1)                     (seeds 1 to 4)
=============================== ======================================== ====================

A monitor bound into a bench build outside the repository counted, over
the 12 runs at seeds 1 to 5, every replay and checked that it starts on a
marker, ends with no kept word left and gives a column with a marker in
all four words or in none; none failed. In ``resets`` at seed 1, lane 0
stopped 32 times, went on to the next marker 16 times because the
recovering lane had missed the marker it stopped at, and 13 requests
were served while every host lane was ready and the group was not yet
released.

The lane
========

The lane's files are those of L19 (commit 3db26a7), so L19 stands. Its
sign-off was run again on a3bfff4, whose bench the lane's run shares, as
S16a (``signoff run signoff/lane.toml -j 3 --record`` beside the top's
build, 42 minutes), and once more on 631e3c3, whose bench adds the
settled window, as S16b (``-j 2``, 65 minutes). Both say **SIGNOFF PASS
lane**: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults, record. Their 19 figures are those of S15a: setup +5.937
ps, hold +11.713 ps, power 11.09 mW, ``fec_lane_gbps`` 106.25,
``tx_column_skew_words`` 2.13, bench 18 of 18.

The top R24
===========

``make -j 2 relay-all relay-views RELAY_THREADS=12`` from synthesis on
a3bfff4 took 1 h 43 min to its views, beside the lane's sign-off and the
bench, coverage and mutant runs: global routing 17 minutes, detailed
routing 19, the ECO stage 25, the patch stage 18. The patch stage of
826b4c2 with the final stage and the views took 39 minutes more.

* Synthesis: 34,042 cells (R22: 30,364). The 5 kept words of 130 bits
  and their selects in ``relay_path`` account for most of the growth.
* Detailed placement: func setup +22.3 ps at SS (R22 +19.4 ps).
* Global routing: no overflow, 1,210,206 um; func setup +15.3 ps at SS,
  hold +22.6 ps at FF (R22 +16.2 and +24.6 ps).
* Detailed routing: 0 violations.
* ECO stage (``runs/reports/S16_relay_eco_R24.txt``): 635 buffers added
  (582 BUFx2 R, 53 BUFx2 L), 14 cells resized, 1,339 nets changed, routed
  to 0 violations with no restart. Its table after the route and the
  slew step: func setup +16.6 ps at SS, func hold +4.0 ps at FF, shift
  hold -12.3 ps at SS and -4.7 ps at FF on 5 endpoints, all codec input
  registers of ``u_fec_south``.
* Patch stage (``runs/reports/S16_relay_patch_R24.txt``): one round, a
  BUFx2 at each of the 5 endpoints, routed to 0 violations.

================= ====================== ======================
Mode, corner      ECO stage, after       Patch stage, after
================= ====================== ======================
func SS setup     +16.6 ps               +16.6 ps
func FF hold      +4.0 ps                +4.0 ps
shift SS hold     -12.3 ps, 5 endpoints  +2.2 ps
shift FF hold     -4.7 ps, 5 endpoints   +2.6 ps
slew              0 pins                 0 pins
================= ====================== ======================

The final stage wrote the GDS, the abstract, SDC and the Liberty views
at SS, TT and FF.

The first sign-off of R24 (on 631e3c3) said **SIGNOFF FAIL relay**:
clocks failed on one register clock pin, ``state_q[10]``, at 93.8 ps of
slew at TT against 60 ps (1 of 11,194 pins), and levels failed because
the lane's sign-off S16b was running beside it and had emptied its
folder, which also left the lanes out of the top's power (51.2 mW). The
tree's clustering had left ``state_q[10]`` 55 um from the other 12 loads
of its leaf net ``clknet_6_11_0_clk_regs``, and no step after the tree
repairs a clock net. Commit 826b4c2 starts the patch stage with a clock
session: each register clock pin over 75 ps at SS in the stage's own
timing (97.5 ps for ``state_q[10]``, 61.1 ps for the next) gets a BUFx4f
beside it, and the changed nets are routed, extracted and timed before
the hold rounds. The patch stage was run again on R24's ECO database,
whose stage was redated since ``eco.tcl`` only gained the session kind:
one buffer, 6 nets routed to 0 violations, both modes' timing
unchanged, then the same hold round as before, to the table above
(``runs/images/R24_relay_routed.png``).

Sign-off of R24 (S16)
=====================

``signoff run signoff/relay.toml -j 11 --record`` on R24 at commit
826b4c2 (45 minutes), beside the project's own checks:

**SIGNOFF OPEN relay** (not signed off): 27 passed; open: lvs,
constrained; not applicable: frozen, antenna, rebuilt, faults, record.

* slack PASS (42 items): func setup +16.6 ps at SS (``scan_out[151]``
  from ``u_fec_north/out_data[202]``; +17.6 ps between registers, into
  ``u_relay_path/tx_word_data[313]``); func hold +4.0 ps at FF
  (``timestamp[10]`` into ``g_log[2]``'s ``entry_data[50]``); shift hold
  +3.0 ps at FF and +4.1 ps at SS (``fec_c2h_in_data[30]`` into
  ``u_fec_south/word_data[30]``).
* clocks PASS (10 items): port skew at SS 29.0 ps against 44.44 ps
  (``u_fec_north/word_data[105]`` at 578.3 ps, mean 549.2 ps), TT 31.1
  ps, FF 33.2 ps; clock pin slew 42.8 ps at TT
  (``u_relay_path/fec_write_data[874]``).
* ir PASS: VDD 1.4517%, VSS 1.4283%; power 139.9 mW on the workload at
  TT (R22: 137.9 mW).
* electrical PASS (13 items, worst slew ``u_lane4/scan_in[4]`` 56.7 ps
  against 60 ps), drc PASS (0 violations; 98,055 markers in the 20 rules
  that stock blocks break too), routing PASS (0 violations, 1,095,476
  um), grid, placement, macros, corners, parasitics, crossings, sdc,
  exceptions, gatesim (24 of 24), power, levels (S16b's PASS) and goals
  PASS; bench 32 of 32; coverage 99.53% of lines and 99.37% of branches;
  mutants 28 of 30 and 15 of 20, survivors 6, 12, 95, 97, 98, 99 and
  107 (record B10).
* constrained OPEN: the same 40 chain outputs in shift mode, under their
  pending row.
* lvs OPEN: the same 992 n-well findings on x 263.808 um, under the tool
  row, tried again on R24.

The command counts 34,026 cells in the synthesized netlist and 30,991
logic cells (buffers and ties aside).

The project's own checks on L19 and R24
=======================================

``make -k -j 2 own-checks`` beside the top's sign-off:

* flat timing FAIL: func setup -33.9 ps at SS (TNS -267.6 ps, 8
  endpoints), ``core_rst_n`` into the lanes' reset synchronizers against
  its 500 ps bound (R22: -58.7 ps); func hold -1.2 ps at FF on one
  endpoint, ``u_lane6``'s ``log_entry[30]`` into ``g_log[6]``'s
  ``entry_data[30]`` (R22: +11.2 ps); shift hold -4.8 ps at SS (12
  endpoints) and -18.6 ps at FF (260); top to lanes -18.6 ps at FF (238
  endpoints); 31,463 hold buffers.
* clocks FAIL: core_clk flat insertion 606.1 ps against 595 ps, skew
  90.4 ps (the top's registers 515.7 to 578.3 ps, the lanes' flops 528.2
  to 606.1 ps, latest ``u_lane0``'s ``tx_fifo``); R22 read 560.7 ps, the
  top's registers 479.7 to 539.1 ps. The top's tree now reaches its
  registers about 36 ps later, which was not traced to a cause. rx and
  tx 209.6 ps and 51.2 ps, shift spread 205.7 ps
  (``runs/reports/S16_clocks.txt``).
* lane views FAIL: up to 313.4 ps apart against 5 ps.
* Gray buses PASS (256.3 ps, spread 77.4 ps), SLVT PASS (lane 20.1%, top
  6.1%), regions PASS (66.1 to 71.1%), scan shift PASS (16 lane and 152
  top chains), four-state reset PASS (0 of 11 and 0 of 92 ports unknown
  in RTL and netlists), switchover PASS (2 stages), n-well taps PASS (992
  strips, all tapped), the lane floorplan check PASS, the merged views'
  cases PASS.
* Every check rejected its bad case, the three netlist cases included.
* ``scripts/hold_breakdown.tcl``: 31,463 hold buffers, the same total as
  R22 with a different split: scan inputs of the top's flops 22,482
  (71.5%), logic 5,241, codec port flops 2,770, SRAM pins 633, other top
  flops 188, lane scan pins 121, lane data pins 28.

A CI dry run (``.ci/run`` on a clean clone with an empty HOME) passed
on 631e3c3 in about 19 minutes beside the patch stage, and on 14f3fe8 in
676 s.

Commit 6a33bc3 gives the patch stage's two buffer sessions one procedure in
``eco.tcl``. Run as single sessions on R24's databases, the clock
session and the shift hold session give the same change lists as R24's
patch stage, line for line; the stage was not run again, and the build
folder was redated so that make takes R24's stages as current.

What stays open
===============

* The top's two sign-off items, both on the pending list: the 40 lane
  chain outputs in shift mode and the command's n-well findings (tool
  row).
* Flat timing and the lane views, as above, and now the flat core_clk
  insertion (606.1 ps against 595 ps), back on the pending list.
* When lane 0 stops at a marker that the recovering lane missed, the
  host group is released a marker period later than a flush would have
  allowed (16 of 32 stops in ``resets`` at seed 1).
* Survivor 98 of record B10, and the ``errors`` run's failure at
  Verilator seed 5, on the RTL before and after the mend alike.
