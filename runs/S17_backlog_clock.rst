==========================================================================
S17: backlog pacing on the read rate, the aligner's hunt after its reset, the top's tree
==========================================================================

Record S17 follows record S16. It mends three faults of layouts L19 and
R24 and lays both levels out again: the lane as L20, for the aligner
mend, and the top as R25.

1. A backlog in the transparent path never drained while HDR was applied
   and the lane clocks still ran at the NDR rate, as they do until a host
   retrains after the response to its ``SWITCH`` write. The host group
   then realigned again and again and lost the words in flight each time.
2. R24's flat core_clk insertion was 606.1 ps against 595 ps, and its
   flat func hold -1.2 ps at FF from ``u_lane6``'s ``log_entry[30]`` into
   ``g_log[6]``'s entry register; R22 had met both.
3. A receive lane locked on a marker that had reached its port while its
   ``rx_rst_n`` was still low.

The backlog
===========

The pacing limit came from the applied speed, 17 at HDR, which held the
partner's deepest transmit lane at 12 to 13 words at the NDR read rate.
After a lane's own transmit restart the group's lanes may stay 2 words
apart, so the shallow lanes sat below ``TX_LOW_MARK``: transparent
insertion, keyed on the shallowest lane, refilled every gap that the
pacing left, and the deletion of the backlog's idle words, barred while
any partner lane was below that mark, never happened. Commit 37f7432:

* ``relay_path`` counts each transmit lane's reads in blocks of 16
  cycles, as the block's first level plus its writes less its last level,
  and reports a group as read at the NDR rate when each lane was read at
  least 9 times with every lane ready and error-free throughout
  (``tx_fast``). A block holds 11.8 reads at the NDR rate and 5.9 at the
  HDR rate. ``deskew_ctl`` takes the limit, 20 or 17, from it.
* While the source group holds a backlog, transparent insertion needs the
  partner's largest level below ``TX_LOW_MARK`` and deletion of its idle
  columns needs the largest level at or above it, both keyed on the
  deepest lane as the pacing is.
* A first form barred insertion during any backlog. In ``switch_ndr`` at
  seed 1 the cable FIFOs then fell from 10 to 7 words in the cycles after
  the host group's release, before its first advance arrived, and a lane
  underran at start-up (19 checks failed). It was replaced before it was
  committed.
* ``relay_path`` no longer takes the applied speed at all (a691804), and
  ``scripts/check_switchover.py`` traces its path registers only.

The aligner
===========

``rx_capture`` and the aligner's search registers have no reset, and the
aligner's reset ends two rx_clk edges after the release, so its first hunt
cycle took the hit computed from words captured before the release. A
flag cleared by the aligner's reset and set one edge after it gates the
hunt (978919b), so the first hit taken comes from two words captured
after the release.

The bench
=========

Record B11 (9302a55) holds the new checks: ``backlogs_at_hdr`` in
``switch_ndr``, ``fec_return_at_hdr`` in ``leave_fec_backlog`` and
``releases_behind_marker`` in ``resets``. Each fails on the RTL of
ecbf5d1 and passes on the mended RTL:

=============================== ======================================== ====================
Check (run)                     ecbf5d1                                  a691804
=============================== ======================================== ====================
four lane 1 receive resets at   repeated realignments, lost cable words, all pass (seeds 1
HDR applied, NDR rate           ``ERRORS`` 0x01000a00 (seeds 1 to 8)     to 8)
(``switch_ndr``)
two bit slips on lane 0 at HDR  lost words (seeds 1 and 5 of 8)          all pass
applied (``switch_ndr``)
change to FEC and back at HDR,  ``ERRORS`` 0x00002000, lost host words   all pass
11-cycle ready-low              (seeds 1 to 8)
(``leave_fec_backlog``)
``rx_rst_n1`` released within a ``LANE_STATUS`` 0x0002FFFF, lane 1       0x0002FFFD in every
cycle of a marker's capture     ready (seeds 1 to 8)                     round, 57 to 72
(``resets``)                                                             cycles after the
                                                                         release
=============================== ======================================== ====================

The lane L20
============

The aligner's flag changes the lane, so it was laid out again from
synthesis: ``make -j 3 lane-gds lane-views lane-image NUM_CORES=12``
(later stages at 5 threads beside the top). Synthesis gave 22,181 cells
(L19: 22,163).

* Global routing left 219 overflowed gcell edges (171 on M4), 19 of the
  22 reported regions in the gcell column at x = 78.09 to 78.66 um,
  where both straps of an M5 pair and their via stacks fall in one
  column. A route with 100 congestion iterations (in a folder of its own)
  left 207, and a placement at a density margin of 0.02 left 180 in the
  same column. The incremental routes after the repairs now report
  overflow as the first route does, not stop on it (a59f2f5), and
  detailed routing ended with 0 violations.
* The ECO stage stopped twice: on DRT-1231, whose pin it could not read
  from the log through the pipe and then could not find under the name
  without backslashes (a59f2f5, 33399e9), and after its first full run,
  whose table gave func setup -18.5 ps at SS on 18 endpoints from
  ``tx_word_data`` and ``ctl_release``, which global routing had met by
  0.7 ps. The stage now repairs setup by sizing against the restated func
  budgets, and leaves out of the shift hold repair the endpoints with
  less func setup slack than a hold buffer costs (40 ps) whose hold is
  met (adb5a42). A run with only the setup repair left ``valid_in`` at
  -21.4 ps: the VT swaps took its shift hold under the 12 ps margin and
  the hold repair's BUFx2 cost 34.6 ps of setup.

=================== ================= ==================
ECO table           before            after
=================== ================= ==================
func SS setup       -18.2 ps (16)     +10.8 ps
func FF hold        +8.7 ps           +11.4 ps
shift SS hold       +30.5 ps          +29.7 ps
shift FF hold       +1.3 ps           +2.4 ps
slew                0 pins            0 pins
=================== ================= ==================

L20's layout picture (2.8 MB) is not committed; ``make lane-image``
writes it to ``build/lane/reports/lane_routed.png``.

102 BUFx2 were added, 121 cells resized (114 of them VT swaps), 107
endpoints left out of the hold repair, and the 75 unrouted nets were
routed to 0 violations after one DRT-1231 restart.

Sign-off of L20 (S17a), ``signoff run signoff/lane.toml -j 3 --record``
(57 minutes, beside the top's layout): **SIGNOFF PASS lane**, 27 passed;
not applicable: frozen, macros, antenna, rebuilt, levels, faults,
record. Setup +10.791 ps, hold +2.429 ps (shift mode at FF), power 11.15
mW, ``tx_column_skew_words`` 2.01, bench 18 of 18, mutants 86.7% of 30
and 80% of 20 in control. The lane's shift hold at FF fell from +11.7 ps
(L19) to +2.4 ps: the endpoints left out of the hold repair keep hold
under the stage's 12 ps margin.

The top's tree
==============

R24's flat insertion was set by ``u_lane0``'s ``tx_fifo``, whose arrival
is the trunk's at the lane pin plus the lane's own insertion, and the
top's registers came about 36 ps later than on R22. R24's databases went
with the old machine, so the tree stage of R22 (the RTL of ee0942e with
the flow of 1df35c0) was built again beside this RTL's, both from
synthesis with the same early lane view (the lane's database with its
chains stitched, estimated parasitics), and their tree stages were
compared on their own reports and a timing walk of the same registers:

================================ ================ ================
Tree stage, SS, estimated         R22 rebuilt      this RTL
================================ ================ ================
top registers                     492.7-543.4 ps   497.4-571.6 ps
top registers, mean               517.1 ps         530.1 ps
lane pins                         271.2 ps         271.9 ps
flops, leaf buffers of the tree   10,529, 565      11,280, 652
latest top registers              codec ports      ``relay_path``'s
                                                   ``lone_kept`` and
                                                   ``fec_write_data``,
                                                   the log reads
``fec_write_data[386]``, leaf in  481.1 ps         509.9 ps
================================ ================ ================

The trunk to the lanes, the clock mux's place and the delay chains ahead
of the register tree are the same in both. The free register tree's
leaves come later: 751 more flops, most of them lane 0's kept words in
``relay_path``, load its upper levels, and its latest registers end 28
ps later. The balance then matched the lanes' mean to the top's later
mean with delay cells on the lanes' trunk, which moved the latest lane
flop, and so the insertion, by as much. The balance now brings the
latest lane flop (pin plus the view's largest clock tree path) and the
latest top register to the same arrival (3fb1306), since the latest flop
of either level sets the insertion.

The tree builder moves the clock mux, the root's driver, to the middle
of the tree, 177 um below the core_clk pin, in both builds. Two trials
kept it near the pin: placed FIRM through the tree, the gates' balance
never converged; moved back after the tree with a run of trunk buffers
to the tree's root, the lane pins came 44.8 ps later. A trial of BUFx24
trunk buffers put the lanes' flops 16.6 ps later, and one that drove the
lanes' pairs straight from the mux, 70.9 ps later for the free flops.
None was kept.

Func hold from a lane output: the lanes' views read ``u_lane6``'s
``log_entry[30]`` into ``g_log[6]``'s entry register 5.2 ps better than
flat timing on R24, so the ECO stage now repairs func hold with a margin
of 10 ps (dbe4db7), shift hold keeping 4 ps.

The top R25
===========

The top was laid out again from synthesis on a691804's RTL with the flow
of 3fb1306 and dbe4db7 (``make build/relay/13_detail_route.odb
RELAY_THREADS=10``, then the ECO stage, then ``make -j 2 relay-all
relay-views RELAY_THREADS=12``). Its floorplan to scan stages ran beside
the lane, on the lane's chained database's abstract, which matched the
routed lane's byte for byte; the build folder was redated by hand in
stage order where a new lane view would otherwise have restarted it.

* Synthesis: 34,961 cells (R24: 34,042); the read-rate count in
  ``relay_path`` accounts for most of the growth.
* Detailed placement: func setup +18.2 ps at SS.
* Tree stage: lane pins at 264.0 ps at SS, the lanes' flops 523.1 to
  620.2 ps with L20's view and the top's registers 549.6 to 623.8 ps,
  after 3 delay cells on the register side.
* Global routing (24 minutes): no overflow, 1,209,490 um; func setup
  +15.0 ps at SS, hold +21.5 ps at FF.
* Detailed routing (22 minutes): 0 violations, 1,094,309 um.
* ECO stage, timed on the lanes' views of the first L20 ECO run, since it
  ran beside the lane's last ECO run: 333 buffers added, 7 cells resized,
  routed to 0 violations.
* Patch stage (21 minutes), on L20's final views: 12 BUFx2 for shift
  hold, 2 at codec input registers and 10 ahead of lane input pins
  (``u_lane3``'s ``tx_word_data`` and ``u_lane1``'s ``tx_word_data[69]``),
  routed to 0 violations. A first run left the lane pins alone, since the
  stage buffered standard cell pins only, and a second stopped when the
  buffered lane's every net was taken as changed (7bf7533).

================= ====================== ======================
Mode, corner      ECO stage, after       Patch stage, after
================= ====================== ======================
func SS setup     +16.2 ps               +16.2 ps
func FF hold      +9.6 ps                +9.6 ps
shift SS hold     -10.8 ps, 2 endpoints  +1.3 ps
shift FF hold     -10.7 ps, 12 endpoints +0.2 ps
slew              0 pins                 0 pins
================= ====================== ======================

Sign-off of R25 (S17)
=====================

``signoff run signoff/relay.toml -j 11 --record`` on 7bf7533 (53 minutes,
beside ``make -k -j 2 own-checks``): **SIGNOFF OPEN relay**, 27 passed;
open: lvs, constrained, both on the pending list; not applicable: frozen,
antenna, rebuilt, faults, record.

* Slack: func setup +16.2 ps at SS, func hold +9.6 ps at FF, worst hold
  +0.4 ps (shift mode at FF), shift hold +1.2 ps at SS.
* Clocks: port skew 43.0 ps at SS against 44.44 ps, clock pin slew 49.2
  ps.
* IR drop 1.437%, power 140.2 mW, 1,094,273 um of wire, 0 DRC violations
  on 238 of 1,188 windows (99,708 markers in the 20 rules that stock
  blocks break too).
* lvs: the same 992 n-well findings on x 263.808 um, tried again as the
  tool row asks; constrained: the same 40 lane chain outputs.
* Bench 32 of 32, coverage 99.54% of lines and 99.38% of branches,
  mutants 86.7% of 30 and 70% of 20 in control (record B11).

The project's own checks on L20 and R25 (``runs/reports/S17_*.txt``):

* clocks FAIL: core_clk flat insertion 602.6 ps against 595 ps, skew
  90.1 ps; the top's registers 521.7 to 602.6 ps (latest ``u_relay_path``'s
  ``fec_write_data[386]``), the lanes' flops 512.5 to 602.2 ps (latest
  ``u_lane3``'s ``tx_fifo``); L20 alone reaches its flops at 271.8 to
  352.8 ps from its pin (L19: 280.5 to 346.0). rx and tx 210.0 ps and
  48.6 ps, shift spread 196.0 ps.
* flat timing FAIL: func hold is met, +4.3 ps at FF, lanes to the top
  +6.3 ps (R24: -1.2 ps); setup -62.2 ps at SS on 8 endpoints, the
  core_rst_n bound into the lanes' reset synchronizers (R24: -33.9 ps);
  shift hold +3.4 ps at SS and -19.7 ps at FF on 106 endpoints, 105 of
  them top to lanes; 30,917 hold buffers.
* lane views FAIL: up to 335.5 ps apart against 5 ps.
* Gray buses PASS (249.5 ps, spread 121.3 ps), SLVT PASS (lane 19.9%,
  top 6.1%), regions PASS (66.5 to 71.6%), scan shift PASS (16 lane and
  152 top chains), four-state reset PASS (0 of 11 and 0 of 92 ports),
  n-well taps PASS (992 strips, all tapped), the lane floorplan check
  PASS, the merged views' cases PASS.
* switchover FAILED first: with the speed gone, ``relay_path``'s input
  register drives only its ``next_path`` port and synthesis names the
  flop after it, so the check did not find ``switch_in``. Commit 7a4a24b
  looks for that name: PASS, 2 stages in all eight lanes and
  ``relay_path``, and its bad case is still rejected for unequal stages.
* Every other check rejected its bad case, the three netlist cases
  included.

=============================== =============== ===============
Figure                          R24 (S16)       R25 (S17)
=============================== =============== ===============
core_clk insertion, flat        606.1 ps        602.6 ps
top registers, flat             515.7-578.3 ps  521.7-602.6 ps
lanes' flops, flat              528.2-606.1 ps  512.5-602.2 ps
func hold, flat, FF             -1.2 ps         +4.3 ps
flat setup (core_rst_n)         -33.9 ps        -62.2 ps
=============================== =============== ===============

Not done: the insertion is still 7.6 ps over. Balancing the latest flops
cut the lanes' latest by 3.9 ps, but it put 3 delay cells on the top's
register side, so the top's latest came within 0.4 ps of the lanes'. A
faster trunk or a shallower register tree would lower both; none of the
trials at the tree stage found one, and neither level was laid out
again. The surviving read-rate mutants (record B11) have no better test
yet.

Commit bd224f7 folds the two pin loops of ``changed_nets`` into one and
rewords a comment of the tree stage; the changed nets are the same (a
check in tclsh on a moved pin and a resized cell), and no stage was run
again on it.
