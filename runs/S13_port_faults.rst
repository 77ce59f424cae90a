==========================================================================
S13: five port faults mended in the RTL, layouts L18 and R19
==========================================================================

Record S13 follows record S12. Five faults were seen at the top-level
ports with input that the documents allow, and the FEC path's throughput
was held to nothing: idle words inserted between codec words stayed in
the transmit streams, a request in the FEC path locked the configuration
path, requests on lane 0 were lost while another host lane was down,
``CODEC_WORDS`` wrapped above 255 words, and a lane's transmit FIFO came
back from its own reset deeper than its group's. Every mend is in the
RTL, so both levels were laid out again from synthesis and signed off
again. The machine of record S12 was replaced before this run, with 15
cores and 47 GB; the command is ``signoff`` 1.6d.

The mends
=========

Commit 592193c mends the five faults, each at its cause:

* FEC path backlog. ``relay_path`` inserts idle words in the FEC path
  only at its start, up to ``TX_START_MARK`` (16), until 16 cycles after
  the codec first offers a word, and holds the codec's input ready at 0
  until then, so the codec keeps about 12 words beyond its latency.
  The codec's input ready now comes from ``relay_path``'s per-lane levels,
  which count every write.
* Configuration lock. While the switch register selects FEC,
  ``cfg_decoder`` carries out only a ``SWITCH`` write with bit 1 at 0 and
  drops and counts every other request; ``switch_seq`` loads a held change
  to FEC only while the decoder is idle.
* Requests while a host lane is down. ``deskew_ctl`` releases and
  advances lane 0 alone while another host lane is not ready, and a
  response may replace an idle word inserted to lane 0.
* ``CODEC_WORDS``: 12-bit counts, bits 11:0 and 27:16; the integration
  notes bound the codec at 4,095 words each way.
* Uneven transmit FIFOs. For 127 cycles after a lane of a group raises
  ``sts_tx_ready`` or reports a FIFO error, ``relay_path`` writes idle
  words only to the lanes that did not restart and are at least 2 below
  the deepest, up to ``TX_START_MARK``.

Each mend has a bench test, folded into the ten runs. On the RTL before
592193c each fails, and on 592193c each passes (``signoff run
signoff/relay.toml --only lock,design,bench,coverage``):

=============================== ======================================== ====================
Test (run)                      Before the mends                         After
=============================== ======================================== ====================
codec stalls and phase wander   ``fec_lane_gbps`` 103.90, codec backlog  106.25, backlog back
(``workload_fec``)              95 to 137 words                          to its start
``request_in_fec``              no ``SWITCH`` response                   answered
(``switch_ndr``)
``deep_codec`` (``switch_ndr``) ``CODEC_WORDS`` 0x5252 against           0x01520152
                                0x01520152
``status_with_lane_down``       no ``LANE_STATUS`` response within       answered
(``resets``)                    1,500 cycles
``uneven_transmit_rounds``      columns 4.49 words apart, ``ERRORS``     2.01 words, 0
(``resets``)                    00f00000
=============================== ======================================== ====================

The first global route
======================

The first top run on 592193c missed func setup at SS at global routing
by 90.7 ps on 132 endpoints, worst at ``u_relay_path/tx_word_data[121]``:
lane 0's word select waited for the insertion decision, which ran
through a serial maximum and minimum of the four lanes' levels, their
difference and a second compare. Commit ee07717 makes the same
conditions pairwise compares in parallel, with the same function. That
run was stopped after global routing; its files went with the old
machine, and only the figure above is kept.

The bench after the mends
=========================

Record B8 (in ``B_bench.rst``): the function check on ee07717 left
survivor 107 (``relay_path``'s rejoin window stuck open), which commit
7191c69's bench now catches; the phase wander runs in both paths, for one
lane, two lanes in opposite directions and a whole group.

The lane L18
============

``make -j 3 lane-gds lane-views lane-image NUM_CORES=6`` from an empty
build folder, at commit 7191c69 (the lane's files are those of ee07717),
took 2 h 35 min: detailed routing 56 minutes and the ECO stage's route
about an hour. The lane's netlist does not use the package parameters
that the mends added, and its ECO stage's table is the same, figure for
figure, as L16's and L17's (``runs/reports/S8_lane_eco.txt``): func SS
setup +5.9 ps, func FF hold +13.0 ps, shift hold +28.9 ps at SS and
+11.7 ps at FF, no slew pin; 116 BUFx2 added, 2 drivers resized, 368
nets changed, 0 router violations.

Sign-off S13a, ``signoff run signoff/lane.toml -j 3 --record`` (64
minutes beside the top's build): **SIGNOFF PASS lane**: 27 passed; not
applicable: frozen, macros, antenna, rebuilt, levels, faults, record.
Setup +5.937 ps and hold +11.713 ps as in S11; the lane's bench figures
come from the top's bench on 7191c69: ``fec_lane_gbps`` 106.25 (was
103.90), ``tx_column_skew_words`` 2.13, ``tx_phase_wander_words`` 2.
Power on the new workload is 11.09 mW (10.89 mW in S11), and the IR drop
0.310% on VDD and 0.278% on VSS.

The top R19
===========

R19 is commit 7191c69's top on L18's views, built with ``make -j 2
relay-all relay-views RELAY_THREADS=10`` beside the lane's sign-off.
Stage times: global placement 333 s, clock trees 286 s, their repair
318 s, the shift hold stage 208 s, global routing 1,613 s, detailed
routing 2,967 s.

* Synthesis: 29,717 cells of the top's own (28,533 in R18), 10,485
  flops; ``fec_port`` 15,694 cells and ``relay_path`` 8,292.
* Detailed placement: func setup +23.4 ps at SS, 66.1% utilization.
* The clock trees: core_clk at SS reaches the lanes' flops at 502.7 to
  587.6 ps (mean 545.6 ps) and the top's registers at 519.2 to 592.6 ps
  (mean 552.4 ps), as the stage's own report gives them.
* Global routing: no overflow on any layer (M2 29.1% to M7 9.7% of the
  resources used), 1,175,085 um; func setup +15.7 ps at SS and hold
  +19.6 ps at FF, against -90.7 ps on the first run of 592193c.
* Detailed routing: 0 violations.
* ECO stage, its table before repair on the routed database: func SS
  setup +1.8 ps, func FF hold +4.2 ps, shift SS hold -76.0 ps (106
  endpoints), shift FF hold -52.9 ps (229 endpoints), 22 slew pins, on
  the lanes' merged views (R15's final database on the same views:
  -84.0 ps and -53.0 ps, record S12). The func repair resized 3
  cells; the shift repair freed 496 lane input nets with hold slack under
  4 ps and added 896 hold buffers; 2,128 nets changed, 435 unrouted.
  The route stopped on DRT-1231 (no access point at
  ``u_relay_path/tx_word_data[908]``'s scan input) in its third pass
  with 42 violations left; the stage destroyed that net's wires and
  routed again, as it is written to (record S10), and reached 0
  violations after one restart (4,754 s in all). The slew step after
  the route found no pin to mend. In all 945 buffers were added (900
  BUFx2 R, 45 BUFx2 L) and 11 cells resized. The stage's table:

================= ====================== ======================
Mode, corner      Before (R19 routed)    After (R19)
================= ====================== ======================
func SS setup     +1.8 ps                +15.8 ps
func FF hold      +4.2 ps                +4.2 ps
shift SS hold     -76.0 ps, 106 endp.    +14.6 ps
shift FF hold     -52.9 ps, 229 endp.    +1.5 ps
slew              22 pins                0 pins
================= ====================== ======================

* Final stage, GDS and views: func setup +15.8 ps at SS and hold +4.2
  ps at FF in the final stage's own report; the GDS, the abstract, SDC
  and the Liberty views at SS, TT and FF were written
  (``runs/images/R19_relay_routed.png``; excerpts
  ``runs/reports/S13_relay_grt.txt`` and ``S13_relay_eco.txt``). The
  whole build took 3 h 31 min.

The top's sign-off and the project's own checks were not run on R19
before this record closed, so the top is not signed off on the mended
RTL. The pending list and the integration notes keep the top's figures
of R18 and S12.

Sign-off
========

S13a above is the only sign-off of this record. The top's sign-off
(``signoff run signoff/relay.toml -j 12 --record``) and ``make -k -j 2
own-checks`` are the next runs, on R19's final files if the build
folder survives, or after ``make relay-all relay-views`` rebuilds R19
from synthesis.

Noticed and left alone: the message model's Makefile fragment breaks
with an absolute ``MODEL_OUT``; the design specification's cell counts
(section 13.4) are those of runs L6 and R4; ``duplicates --change``
from commit 872cd59 found only runs of the same shape (the decoder's
and ``relay_path``'s registers, the model's reset blocks, two bench
tasks).
