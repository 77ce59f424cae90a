==================================================================
S18: the top's grid under its cells, and the build's thread counts
==================================================================

Record S18 follows record S17. A build of commit 02c979e from a clean
checkout failed the top's IR check on VDD, an item that the pending list
does not hold:

.. code-block:: text

   relay:ir:drop/VDD: 1.6647 % (at most 1.6), 11.7 mV at clkbuf_4_12_0_clk_regs (183.114, 297.81)

Record S17's own sign-off of R25 had read 1.4171% on VDD at ``u_lane4``
and 1.437% on VSS at ``u_lane1``.

1 Thread counts
===============

The layouts of record S17 were built with ``NUM_CORES=12`` and
``RELAY_THREADS=12`` given on make's command line; a plain ``make``
used 6 and 4. A build from a clean checkout was therefore not the layout
on record. Both defaults are now 12 (commit 04359d9), and CI keeps 6 and
4 on its own command line.

Two comparisons were run on this machine; neither shows which stage
makes the layouts differ, and that was not traced further:

* The lane's global placement from L21's ``6_taps.odb`` at 6 threads
  placed all 23,710 instances where L21's run at 12 threads did.
* The top's synthesis at ``NUM_CORES=6`` and at 12 wrote the same
  netlist, byte for byte.

2 Grid estimates
================

The early top R26e is the top of commit 02c979e's flow at 6 threads,
built with the lane views of L21's ``11_scan_chains.odb``
(``LANE_VIEW_DB``), in a folder of its own, to its CTS and shift-hold
stages. ``scripts/ir_estimate.tcl``
(record R5) ran on its databases with each candidate grid rebuilt on
them, the lanes at 11.15 mW (S17a's figure) and the SRAMs at their
Liberty's 3.155 mW. The top's own cells took their power from
``scripts/power_table.tcl``: OpenSTA at TT with the func SDC, placement
parasitics, the default input activity (0.1) and the lane's TT view of
the chained database, 46.6 mW for the top's cells on
``11_shift_hold.odb``, about twice sign-off's figure for them in record
S2. The figures are for comparing grids, not sign-off's.

On R26e's ``11_shift_hold.odb``:

======= ================================================ ============== ============== ============== ==============
Grid    Change from the grid of 02c979e                  VDD, lanes     VDD, cells     VSS, lanes     VSS, cells
======= ================================================ ============== ============== ============== ==============
0       none                                             9.44 mV        7.80 mV        9.66 mV        6.69 mV
A       core M5 straps 2.7 um apart, not 5.4             9.44 mV        5.61 mV        9.66 mV        3.36 mV
D       M8 pairs 6.75 um apart, not 13.5                 7.70 mV        5.32 mV        7.84 mV        3.59 mV
E       A and D                                          7.71 mV        3.80 mV        7.83 mV        2.15 mV
======= ================================================ ============== ============== ============== ==============

On ``10_cts.odb`` the same grids read within 0.2 mV of these, and M8
straps 2.0 um wide (the deck's widest) took the lanes to 9.58 mV on VDD,
worse than grid 0, and M9 straps 10.8 um apart to 8.89 mV. A cell of
the top reaches the mesh along the 0.018 um M1 and M2 rails to an M5
strap, and down that 0.12 um strap to the nearest stack under an M8
strap of its rail, up to 6.75 um away with pairs 13.5 um apart. Grid A
halves the rail run and the current of each strap; grid D halves the run
down M5 and gives each lane pin strap a stack every 6.75 um.

Global routing of ``10_cts.odb`` with each grid (the flow's layer
adjustments, no repair) left no overflow:

======= ============== ============== ============== ================
Grid    M3 resource    M5 resource    M6 resource    Wire (um)
======= ============== ============== ============== ================
0       1,348,843      1,234,932      1,682,921      1,176,737
A       1,299,289      1,178,162      1,672,000      1,180,709
D       1,348,843      1,232,982      1,662,375      1,179,414
E       1,299,289      1,174,309      1,642,479      1,182,932
======= ============== ============== ============== ================

Grid E went into ``flow/relay/pdn.tcl`` (commit 04359d9). The bump
sites do not move: every M8 pair of the old grid is still there, and
``flow/relay/bumps.tcl`` picks the same rows (its step is half the pairs
between two lane rows).

3 The rebuild
=============

L21 is the lane built from synthesis at commit 04359d9 with 12 threads,
in 1 h 14 min. Its ECO stage's table before repair equals L20's, and
after repair it differs by up to 0.9 ps (shift hold at SS +28.8 ps
against +29.7 ps, func FF setup +147.2 against +148.0).

R26 is the top built from synthesis at commit 04359d9 with 12 threads,
on L21's final views. With grid E built in, the estimate on its
``11_shift_hold.odb`` gave 7.71 mV on VDD (``u_lane4``, 1.101%) with the
worst cell at 3.79 mV, and 7.84 mV on VSS. Its global routing left no
congestion marker, with setup +15.5 ps at SS and hold +18.6 ps at FF
(R25: +15.0 ps and +21.5 ps), and 1,197,332 um of wire (R25: 1,209,490).

R26's detailed routing (19 minutes) ended with 0 violations. Its ECO
stage (45 minutes) added 495 cells and resized 10, and routed its 851
changed nets to no violation, with three restarts after DRT-1231; it
left func setup +12.2 ps at SS and func hold +7.3 ps at FF, and shift
hold -1.4 ps at SS (1 endpoint) and -4.5 ps at FF (5 endpoints).

4 Patch and resize
==================

The patch stage first buffered one register clock pin over its 75 ps
limit, ``u_fec_north``'s ``word_data[74]`` at 117.2 ps at SS, and then
the six shift hold misses (five of them ``u_lane3``'s ``tx_word_data``
inputs), and routed both to no violation. It ended with shift hold
+3.1 ps at SS and 0.0 ps at FF, but func setup -3.2 ps at SS on two
endpoints, ``u_fec_north``'s ``word_data[34]`` and ``word_data[105]``
(-1.1 ps), which the ECO stage had left at +12.2 ps or more. Both are
codec input registers behind chains of hold buffers (13 BUFx2 from the
port to ``word_data[34]``); which change moved them was not traced.
Nothing in the patch stage repairs setup.

A resize stage (``flow/relay/resize.tcl``, ``make relay-resize``) now
follows the patch stage: on a new extraction, when func setup at SS is
under 0 ps, ``repair_timing -setup`` resizes cells on the failing paths
to a margin of 5 ps, with no buffer added or removed and no pin swapped,
the resized cells' nets are routed, and both modes are timed again. It
ran on R26's patched database as the stages before it stood; the stages
before it were redated by hand, not run again, since only ``relay.mk``
and ``eco.tcl`` changed for them (a new rule and a new session).

5 Own checks on L21 and R26
===========================

``make -k -j 2 own-checks NUM_CORES=2``, beside the top's sign-off:

* check_clocks: FAIL, core_clk insertion 606.1 ps against 595 ps and
  skew 106.5 ps against 100 ps (R25: 602.6 ps and 90.1 ps). The top's
  registers reach their clock at 499.6 to 575.9 ps and the lanes' flops
  at 506.5 to 606.1 ps. Each lane's own spread is 81.1 ps as on L20,
  but the south lanes' flops start 11.4 to 18.5 ps after the north
  lanes' (lane 3 at 525.0 ps, lane 1 at 506.5 ps), and the latest lane
  flop arrives 30.2 ps after the latest top register, which R25 ended
  within 0.4 ps. The cause was not traced. rx and tx clocks: 210.0 ps
  and 48.6 ps, as on R25.
* check_flat_timing: FAIL, func setup -66.3 ps at SS on 8 endpoints (the
  core_rst_n bound, -62.2 ps on R25), shift hold -20.3 ps at FF on 271
  endpoints, 270 of them top to lanes (R25: -19.7 ps on 106), +8.9 ps at
  SS; func hold met, +7.3 ps at FF (lanes to the top +7.5 ps); 31,045
  hold buffers.
* check_lane_views: FAIL, up to 336.7 ps apart (R25: 335.5 ps).
* check_slvt PASS (lane 19.9%, top 6.1%), check_regions PASS (66.5 to
  71.6%), check_gray PASS (249.5 ps, 121.3 ps spread), check_floorplan
  PASS, check_nwell_taps PASS (992 strips, all tapped), and each bad case
  rejected.

6 Sign-off
==========

S18a, the lane's run on L21 (``signoff run signoff/lane.toml -j 3
--record``, 53 minutes): **SIGNOFF PASS lane**, 27 passed; setup
+10.791 ps, hold +2.414 ps, 11.151 mW, IR drop 0.314%.

S18, the top's run on R26 (``signoff run signoff/relay.toml -j 11
--record``), had passed 18 checks when this record was written, among
them slack (42 items), electrical, drc, grid, crossings, gatesim and
mutants, with lvs open on its listed tool row (the same 992 n-well
findings on x = 263.808 um); its clocks, power and IR checks had not
ended. A run of the power and IR checks alone was started beside it.

S18b, the top's power and IR checks alone on R26 (``signoff run
signoff/relay.toml --only power,ir --out build/signoff/relay_ir -j 3``):
both pass, 140.41 mW.

.. code-block:: text

   drop/VDD: 1.1187 % (at most 1.6), 7.83 mV at u_lane6 (263.604, 138.528)
   drop/VSS: 1.1366 % (at most 1.6), 7.96 mV at u_lane1 (63.876, 219.552)
