=====================================================================
S20: the lane views' drive delay and min view, layouts L22 and R29
=====================================================================

Record S20 follows record S19, whose top layout R27 met the flat
core_clk insertion and skew but failed its sign-off at the trunk's wide
M4 wires (run S19), and whose own checks left flat hold at FF missed by
2.9 ps in shift mode (7 endpoints, 6 of them from the top into
``u_lane1``) and by 2.5 ps in func mode (one endpoint, from a lane to the
top), and the lane's views up to 325.4 ps from flat timing. Commit
597f8e4 changed the trunk's rule and was not laid out. This record traces
the views' remaining error at the data pins on R27's databases, gives
the mend, and records both levels built again from synthesis and signed
off.

1 Causes on R27
===============

Timed on R27's final database and SPEF, with L21's final netlist and
SPEF linked flat, against the views of L21 that R27 was built on.

1.1 Outputs: the latest clock-to-output
---------------------------------------

``write_timing_model`` fills each output's delay arcs from the latest
path to it. At FF without derates, the views' arcs came within 0.9 ps of
the lane's latest arrival at 322 outputs (0.4 ps early on average), while
the earliest arrival at the same outputs came 4.0 to 9.1 ps sooner (6.7
ps on average). At ``log_entry[25]`` the lane's arrivals are 214.2 ps
(earliest) and 223.1 ps (latest), and the view's arc 222.0 ps. The top
times hold through the same arc, so its hold at the lanes' outputs read
better than flat timing: by 5.9 ps on average at FF and 13.2 ps at SS at
``log_entry``. This is the func hold miss at FF at ``g_log[6]`` (-2.5 ps
flat) that the top's ECO stage did not see.

1.2 Inputs: the driving cell counted twice
------------------------------------------

The lane's constraints put a BUFx2 beside each data input
(``set_driving_cell``), and the view's setup and hold values count its
delay, 4.9 to 5.2 ps at FF: the path from the port to the flop is longer
by the buffer than the path from the lane's pin in the top, where the
top's own driver is timed up to the pin. At ``tx_word_data[77]`` at FF
in shift mode, the lane needs 170.8 ps of hold for falling data (with
the derates and the 8 ps uncertainty); the view with the derate step of
record S19, less the uncertainty, gave 5.2 ps less. Every hold value at
a data input was thus about 5 ps optimistic and every setup value about
5 ps pessimistic (setup at SS at ``tx_word_data``: view 5.1 ps below
flat on average in record S19's comparison).

1.3 The clock ports' ideal transition
-------------------------------------

The views are written with an ideal transition at the lane's clock
ports. Timed on L21's final database at FF, 30 ps of transition at a
clock port moves the checks and arcs by about 1.5 ps; on R26 the top
gave the lanes' clock pins 11 to 43 ps (record S19, section 1.2). This
is not mended (section 6).

1.4 Resets and scan inputs
--------------------------

The lane's constraints bound the paths from its resets and ``scan_in``
by ``set_max_delay 500 -ignore_clock_latency``. The view turns the bound
into a check against the lane's clock, which counts the lane's clock
insertion, while flat timing counts the bound without it. The lane view
check's largest differences (+78 ps at ``core_rst_n`` at SS, up to +327
ps at ``scan_in``) and the flat setup miss at ``core_rst_n`` come from
this. It is not mended (section 6).

2 Mends
=======

* ``flow/lane/views.tcl`` (commit ca970d8): after the derate step, the
  delay from each data input to its earliest load, without the derates,
  is added to the input's hold values and taken from its setup values,
  rising and falling apart. Beside each view a min view is written
  (``views/min`` and ``views/modes/min``): the same view with its
  library renamed and each output's rise and fall delay tables moved by
  the output's earliest less its latest arrival, without the derates. An
  output with arcs from two clocks moves both by the same figure.
* ``flow/relay/setup.tcl``: every stage of the top reads the lane's view
  with ``-max`` and its min view with ``-min`` at each corner; the ECO
  stage's merged views get their min twins in ``views/merged/min``.
* ``scripts/check_lane_views.tcl``: the view session reads both, as the
  top's stages do.

3 Trial V1 on R27
=================

A trial form of the same steps (``runs/trials/V1_views.patch`` and
``runs/trials/V1_check_lane_views.patch``, applied to a68d33b) wrote
L21's views again and ran the lane view comparison on R27. View less
flat slack, mean (least, largest), in ps:

========================== ======================== =======================
Pins, corner, check         Views of record S19      Trial V1
========================== ======================== =======================
tx_word_data, SS setup      -5.1 (-14.1, +4.6)       +0.3 (-3.8, +7.7)
phy_rx_data, SS setup       -2.8                     -0.2 (-0.4, +0.4)
tx_word_data, FF hold       +2.7 (-3.8, +6.5)        +0.1 (-5.8, +2.0)
phy_rx_data, FF hold        +1.6                     +0.5
log_entry, SS hold          +13.2 (+10.6, +16.0)     -3.5 (-4.1, -3.0)
log_entry, FF hold          +5.9 (+4.6, +7.1)        -1.8 (-2.4, -1.3)
rx_word_data, FF hold       +6.5 (+5.0, +37.5)       -1.6 (-33.4, -1.2)
tx_word_data, FF shift hold +4.2 (-2.2, +8.0)        +1.7 (-4.2, +3.5)
========================== ======================== =======================

At ``u_lane1/tx_word_data[77]`` in shift mode at FF the trial's view gave
-0.9 ps where flat timing gives -2.9 ps (record S19's views: +4.3 ps).
The resets and ``scan_in`` kept their differences, and output setup at
SS stayed 4.1 ps pessimistic on average. The trial was not laid out; its
views feed the top from synthesis on, so the layouts below carry it.

4 Layouts L22 and R29
=====================

The machine was new and its build folder empty. An earlier build of
commit a68d33b's flow (the trunk's rule of 597f8e4, the views of record
S19) on the previous machine had reached its ECO stage when that machine
was replaced; its databases and logs went with it, and none of its
figures is used here.

L22: the lane built from synthesis at commit ca970d8 by ``make -j 3
lane-gds lane-image`` at the default 12 threads (1 h 44 min; global
routing 17.5 min, detailed routing 31 min, ECO 35.6 min). No input of
the lane's stages before its views changed since L21: 22,181 cells at
synthesis, and its ECO table is L21's figure for figure (func setup at
SS +10.8 ps, func hold at FF +11.5 ps, shift hold at FF +2.4 ps). The
views then came from ``make -j 2 relay-all relay-views``, which writes
them first: at SS the min view moved 676 output tables by at most 20.3
ps, and 299 inputs' checks moved by at most 36.3 ps.

R29: the top built from synthesis by that one run of make at the default
12 threads, with the flow of ca970d8, on L22's views (6 h 12 min with a
CI dry run beside its detailed routing; 34,961 cells at synthesis):

* Global routing: func setup +15.2 ps at SS, hold +12.3 ps at FF, 0
  congestion markers. The lanes' core_clk pins at 254.6 to 258.0 ps at SS
  on the stage's estimate; the top's registers 553.0 to 637.3 ps and the
  lanes' flops 513.8 to 613.6 ps on the same estimate.
* Detailed routing: 0 violations, 0 antenna violations (62 min).
* ECO stage: 988 cells added, 940 of them BUFx2 for shift hold, where the
  min views and the drive delay now show the top 261 endpoints missing
  shift hold at FF (-49.3 ps) and 99 at SS (-82.7 ps) before repair;
  1,756 nets changed, routed to 0 violations. After it: func setup +12.9
  ps at SS, func hold +11.2 ps at FF, shift hold -7.5 ps at SS and FF on
  one endpoint.
* Patch stage: 23 buffers in one round, in shift mode, 22 at the lanes'
  inputs and one at a top flop; the second round changed nothing. After it, shift hold +10.1 ps at SS and +0.7 ps at
  FF, func hold +32.5 ps at SS.
* Resize stage: func setup +12.9 ps, nothing resized; final stage and
  views ended.

Excerpts: ``runs/reports/S20_relay_eco_R29.txt``,
``runs/reports/S20_relay_patch_R29.txt``. Picture:
``runs/images/R29_relay_routed.png``.

5 Sign-off
==========

S20a, the lane's run on L22 (``signoff run signoff/lane.toml -j 3
--record``, beside the top's build): **SIGNOFF PASS lane**, 27 passed;
setup +10.791 ps, hold +2.414 ps, 11.151 mW, IR drop 0.3137% on VDD and
0.3101% on VSS, the figures of S19a (``runs/signoff.csv`` unchanged).

The top's sign-off on R29 and the project's own checks on L22 and R29
were not run: the build ended too late in the working window. R29 has no
verdict; the top's last verdict is S19's on R27 (SIGNOFF FAIL relay).

6 Open
======

* The top's sign-off on R29, and the own checks (clocks, flat timing,
  lane views) on L22 and R29: not run. The clock figures at global
  routing are later than R27's, and whether the flat insertion (595 ps)
  and skew (100 ps) hold on R29 is not known.
* The clock ports' ideal transition in the views (section 1.3) and the
  resets' and scan inputs' bounds (section 1.4).
* The listed rows: relay:lvs and relay:constrained.
