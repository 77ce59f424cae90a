==========================================================================
S15: three port faults mended in the top's RTL, layout R22
==========================================================================

Record S15 follows record S14. Three faults were seen at the top-level
ports of layouts L19 and R21 (commit e8b7f38) with input that the
documents allow: a request on lane 0 sent just after another host lane
went down was lost without a count; in the FEC path, after a codec
ready-low long enough to make the source group realign, the receiving
group's transmit FIFOs ran empty one lane at a time; and at a change to
the transparent path after a short codec ready-low the transmit FIFOs
overflowed. Every mend is in the top's RTL (``deskew_ctl``,
``relay_path``, ``relay``); the lane's files did not change, so the lane
stays layout L19 and was signed off again, and the top was laid out
again from synthesis (R22).

The mends
=========

* Request as a host lane goes down. ``deskew_ctl`` released lane 0 alone
  only at lane 0's next marker after the hold-off, and until then lane
  0's deskew FIFO discarded its words, requests among them. It now
  raises the lone release on the edge at which the host group's release
  falls because a host lane is not ready, while lane 0 is ready and
  reports no error, so lane 0's FIFO keeps its words. The lone advance
  counts the group's advances still in flight.
* FEC gap after a realignment. In the FEC path ``relay_path`` inserted
  idle words only until 16 cycles after the codec's first word, so a gap
  in the codec's stream longer than the words that it holds let each
  transmit FIFO underrun on its own. While the codec holds words it
  offers one in every cycle, so a started group now starts over in a
  cycle without an offer: idle words alike in all four lanes up to
  ``TX_START_MARK``, and the codec held until 16 cycles after it next
  offers a word. The codec's hold, and with it the path's backlog, is
  back to its start value after each gap.
* Backlog at a change to transparent. A codec ready-low leaves words in
  the deskew FIFOs, which the transparent path forwarded at one word a
  cycle against a drain of 0.74. ``deskew_ctl`` now marks a backlog while
  every lane of a released group holds 4 words beyond the advances not
  yet seen, until a lane holds at most one, and during a backlog in the
  transparent path it advances only while each partner lane's level
  (from ``relay_path``, one cycle old) plus the advances of the last 6
  cycles is below 20 at NDR and 17 at HDR. ``relay_path`` deletes the
  backlog's all-idle advances while no partner lane is below
  ``TX_LOW_MARK``.

A first form of the second mend started the group over when a lane's
level fell below ``TX_PREFILL``; the inserted words reached the
transmit side too late and lanes underran (``fec_realign``). A first
form of the third paced with limits of 22 and 18 and ended the backlog
at the mark that started it; the transmit FIFOs overflowed with the
last words of the backlog (``leave_fec_backlog``). Neither was laid
out. Commit d202880 holds those first forms, ee0942e the mends.

The bench (record B9) has a check for each fault. Each fails on e8b7f38
and passes on ee0942e at seeds 1 to 7:

=============================== ======================================== ====================
Check (run)                     e8b7f38                                  ee0942e
=============================== ======================================== ====================
read 2 ns after ``rx_rst_n1``   no response while the lane is down       answered, ``CFG_DROPS``
to ``rx_rst_n3`` (``resets``)                                            unchanged
92-cycle codec ready-lows       receiving lanes 1 slot apart across a    same slots, ``ERRORS``
(``fec_realign``)               marker period, ``ERRORS`` 03ffff00      deskew bits only
11-cycle ready-low ahead of     words lost, ``ERRORS`` 00f00000 or       every word sent,
the apply edge                  00ff0000                                 ``ERRORS`` 0
(``leave_fec_backlog``)
=============================== ======================================== ====================

On 31b7961 ``make bench coverage mutants`` passes 32 of 32 bench items, covers
99.49% of lines and 99.31% of branches and catches 28 of 30 mutants (16
of 20 in control); the survivors are those of record B8. The largest
transparent level in ``leave_fec_backlog`` at seed 1, read from
``relay_path`` in a bench build with a monitor, was 15, and the backlog
stood for 3,322 of its 8,707 cycles.

The lane
========

The lane's files are those of L19 (commit 3db26a7), so L19 stands. Its
sign-off was run again on 31b7961, whose bench the lane's run shares,
as S15a: ``signoff run signoff/lane.toml -j 3 --record`` beside the top's
build (57 minutes): **SIGNOFF PASS lane**: 27 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults, record. Its 19 figures
are those of S14a: setup +5.937 ps, hold +11.713 ps, power 11.09 mW,
``fec_lane_gbps`` 106.25, ``tx_column_skew_words`` 2.13; bench 18 of 18.

The top R22
===========

``make -j 2 relay-all relay-views RELAY_THREADS=12`` from synthesis on
ee0942e took 1 h 58 min to the end of the ECO stage, beside the lane's
sign-off and the bench, coverage and mutant runs: global routing 28
minutes, detailed routing 23, the ECO stage 50.

* Synthesis: 30,364 cells (R21: 29,717); ``relay_path`` and
  ``deskew_ctl`` carry the mends.
* Detailed placement: func setup +19.4 ps at SS (R20 +23.4 ps).
* Global routing: no overflow, 1,171,417 um; func setup +16.2 ps at SS,
  hold +24.6 ps at FF (R21 +16.9 and +17.0 ps).
* Detailed routing: 0 violations.
* ECO stage (``runs/reports/S15_relay_eco_R22.txt``): 563 buffers added
  (511 BUFx2 R, 52 BUFx2 L), 8 cells resized, 1,231 nets changed; the
  route restarted once after DRT-1231 and reached 0 violations. Its slew
  step after the route grew two hold buffers (BUFx2 to BUFx3, and one
  step more as margin to BUFx4f), and the stage's table after it gave
  shift hold -7.2 ps at FF and -0.8 ps at SS on one endpoint,
  ``u_fec_south/word_data[15]``, a codec input register. Whether the two
  grown buffers lie on its path was not traced.

The patch stage
===============

Nothing in the ECO stage times hold after its slew step. Commit 1df35c0
adds a stage after it (``flow/relay/patch.tcl``, ``make relay-patch``):
for each mode whose rows show a hold miss, a buffer
(``RELAY_ECO_PATCH_BUFFER``, BUFx2) goes in at every failing endpoint pin,
the changed nets are routed, and both modes are timed again on a new
extraction, for at most two rounds; with no miss the stage passes the
ECO stage's database on. The final stage now reads its database. The
stage was run on R22's ECO database (19 minutes); since the stage's
edit of ``relay.mk`` dates every stage, the build folder was redated in
stage order so that make took R22's stages as current
(``runs/reports/S15_relay_patch_R22.txt``):

================= ====================== ======================
Mode, corner      ECO stage, after       Patch stage, after
================= ====================== ======================
func SS setup     +19.8 ps               +19.8 ps
func FF hold      +12.4 ps               +12.4 ps
shift SS hold     -0.8 ps, 1 endpoint    +18.4 ps
shift FF hold     -7.2 ps, 1 endpoint    +1.4 ps
slew              0 pins                 0 pins
================= ====================== ======================

One BUFx2 at ``u_fec_south/word_data[15]``'s D pin, 6 nets routed again
to 0 violations.

The final stage wrote the GDS, the abstract, SDC and the Liberty views
at SS, TT and FF (``runs/images/R22_relay_routed.png``).

An earlier start of the patch stage, before the redating, ran the
floorplan, macro, pin, grid and tap stages again from the same files and
was stopped in global placement; those five databases were kept. They
were not compared with the ones from which R22 was built.

Sign-off of R22 (S15)
=====================

``signoff run signoff/relay.toml -j 12 --record`` on R22 at commit
9859321 (47 minutes), beside the project's own checks:

**SIGNOFF OPEN relay** (not signed off): 27 passed; open: lvs,
constrained; not applicable: frozen, antenna, rebuilt, faults, record.

* slack PASS (42 items): func setup +19.8 ps at SS
  (``u_relay_path/tx_word_data[908]`` to ``u_lane7``); func hold +12.4 ps
  at FF (into ``g_log[7]``'s SRAM); shift hold +3.8 ps at FF
  (``fec_c2h_in_data[6]`` into ``u_fec_south/word_data[6]``) and +18.7 ps
  at SS.
* clocks PASS (10 items): port skew at SS 30.6 ps against 44.44 ps
  (``u_fec_south/word_data[58]`` at 539.1 ps, mean 508.5 ps), TT 26.7
  ps, FF 24.7 ps; clock pin slew 50.1 ps at TT.
* ir PASS: VDD 1.4739%, VSS 1.4746% (R21: 1.410% and 1.427%); power
  137.9 mW on the workload at TT (R21: 137.7 mW). Lane and top added,
  1.784% against 2.0% (``runs/reports/S15_slvt_ir.txt``).
* electrical PASS (13 items, worst slew ``u_lane0/scan_in[10]`` 56.5 ps
  against 60 ps), drc PASS (258 rules; 99,435 markers in the 19 rules
  that stock blocks break too), routing PASS (0 violations, 1,065,104
  um), grid, placement, macros, corners, parasitics, crossings, sdc,
  exceptions, gatesim (24 of 24), power, levels (S15a's PASS) and goals
  PASS; bench 32 of 32; coverage 99.49% of lines and 99.31% of branches;
  mutants 28 of 30 and 16 of 20, survivors 7, 12, 95, 97, 98 and 105.
* constrained OPEN: the same 40 chain outputs in shift mode, under their
  pending row.
* lvs OPEN: the same 992 n-well findings on x 263.808 um, under the tool
  row, tried again on R22.

The project's own checks on L19 and R22
=======================================

``make -k -j 2 own-checks`` beside the top's sign-off:

* flat timing FAIL: func setup -58.7 ps at SS (TNS -357.5 ps, 8
  endpoints), ``core_rst_n`` into ``u_lane7``'s reset synchronizers
  against its 500 ps bound (R21: -65.7 ps); func hold +11.2 ps at FF;
  shift hold -7.2 ps at SS (17 endpoints) and -15.3 ps at FF (125); top
  to lanes -15.3 ps at FF (59 endpoints), lanes to top +11.2 ps; 31,463
  hold buffers.
* clocks PASS: core_clk flat insertion 560.7 ps, skew 81.0 ps (the top's
  registers 479.7 to 539.1 ps, the lanes' flops 488.5 to 560.7 ps); rx
  and tx 209.6 ps and 51.2 ps; shift spread 195.5 ps
  (``runs/reports/S15_clocks.txt``).
* lane views FAIL: up to 314.2 ps apart against 5 ps.
* Gray buses PASS (256.3 ps, spread 77.4 ps), SLVT PASS (lane 20.1%, top
  5.7%), regions PASS (66.1 to 71.1%), scan shift PASS (16 lane and 152
  top chains), four-state reset PASS (0 of 11 and 0 of 92 ports unknown
  in RTL and netlists), switchover PASS (2 stages), n-well taps PASS (992
  strips, all tapped), the lane floorplan check PASS, the merged views'
  cases PASS.
* Every check rejected its bad case, the three netlist cases included.
* ``scripts/hold_breakdown.tcl``: 31,463 hold buffers (R20: 31,306):
  scan inputs of the top's flops 22,019 (70.0%), logic 5,156, codec
  port flops 2,802, SRAM pins 816, other top flops 552, lane scan pins
  117, lane data pins 1.

What stays open
===============

* The top's two sign-off items, both on the pending list: the 40 lane
  chain outputs in shift mode (an RTL change to the lanes' rx and tx
  clock feed, not begun) and the command's n-well findings (tool row).
* Flat timing and the lane views, as above.
* A request that arrives once every host lane is ready again, before the
  host group is released again, is lost uncounted, as at any
  realignment (design specification, section 4).
* The FEC start-over rests on the codec keeping ``fec_*_in_valid`` at 1
  while it holds a word (integration notes, section 8); a codec that
  drops it would start the group over again and again.
* The pacing limits of a backlog rest on the transmit side reading in
  every cycle while its level is that high. The bench drives a backlog
  into the transparent path at NDR only (largest level 15 in
  ``leave_fec_backlog`` at seed 1); no directed test exercises the HDR
  limit. A probe outside the bench, a copy of the bench that gives
  ``leave_fec_backlog`` the largest skew (14 words on lanes 3 and 7),
  passed at seeds 1 to 6 on the RTL of ee0942e, with ``ERRORS`` 0 after
  every round; it is not in the bench.
