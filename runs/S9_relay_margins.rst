==================================================================
S9: the top rebuilt with repair margins, layout R13, and its ECO
==================================================================

Record S9 follows record S8. It rebuilds the top from synthesis with
repair margins set from R12's sign-off misses and with the lane L16's
views from the first stage, signs it off, tries the scan outputs as a
false path in func mode, and runs the top's ECO stage, now routing in a
session of its own, on R12 and on R13. The machine was the one of record
S8 (15 cores, 48 GB); the lane L16 and its views were unchanged. The
command is ``signoff`` 1.6d.

What R12's sign-off asked for
=============================

R12 was built against L15's views and signed off with L16's (record S8).
Its misses at sign-off against what the flow's own tables had seen:

====================== ====================== =============================
Item                   R12 at sign-off        Flow setting behind it
====================== ====================== =============================
func setup, SS         -11.6 ps, 6 endpoints  setup margin 0 ps
func hold, FF          -12.9 ps, 50           hold margin 10 ps
shift hold, FF         -18.0 ps, 55           hold margin 10 ps
slew, SS               287 pins; 112 of the   electrical repair on the
                       top's own, worst       global routes with no margin,
                       0.407 ns               before hold repair
====================== ====================== =============================

The hold misses are 23 to 28 ps beyond the 10 ps margin, so commit
b625187 sets the hold margin to 25 ps, the setup margin to 15 ps, and
gives electrical repair on the global routes a 20% margin
(``RELAY_GRT_SLEW_MARGIN``), run once more after hold repair, whose
buffers load the nets that they split.

The scan outputs in func mode: a false path, refused
====================================================

Commit 87eafc1 replaced the scan outputs' 500 ps func-mode bound by a
false path, with the reason that the tester strobes them on scan_clk,
which runs in shift only. Its message said that a trial on R12
(``signoff run signoff/relay.toml --only slack,sdc,constrained,exceptions
-j 4``, ``--out`` a trial folder) had passed the sdc, constrained and
exceptions items. That was a misreading: the trial's log was read when
its slack item had ended and before the others did. The trial, and the
sign-off of R13 below, said:

* ``constrained`` fails: ``152 outputs have no set_output_delay`` in
  func mode, and 40 endpoints unconstrained in each mode (scan_out bits);
* ``exceptions`` fails: the false path ``matches no path in any mode``.

Commit 1c2870a restores the 500 ps bound. R13 was built with the false
path in its constraints, so its repair never worked on those ports; they
are outside the top's reach anyway, since the lane's view folds the
lane's clock insertion into its clock-to-``scan_out`` arcs (505.0 ps at
1.44 fF for ``scan_out[14]`` in L16's SS view, against the 500 ps bound).

Top R13
=======

R13 is commit b625187's top (the working files were identical to that
commit and 87eafc1 when the run started), from synthesis with
``make RELAY_THREADS=10 build/relay/final/relay.gds``, on L16's views.
Floorplan to final took 1 h 50 min; global routing 1,436 s, detailed
routing 3,030 s.

* Global routing stage: electrical repair with the 20% margin found 387
  slew violations and inserted 503 buffers in 368 nets; setup repair
  found 138 endpoints; hold repair 894 endpoints and 656 buffers; the
  second electrical repair found 35. No congestion marker. Its tables:
  core_clk setup +16.6 ps at SS, hold +22.6 ps at FF.
* Detailed routing: 0 violations; 1,062,247 um of wire (M2 136.3k, M3
  270.7k, M4 194.7k, M5 219.4k, M6 100.1k, M7 141.1k).
* 79,847 cells (R12 65,746), 69.0% utilization.

Hold buffers by endpoint group (``scripts/hold_breakdown.tcl``):

======================== =========== ===========
Group                    R12         R13
======================== =========== ===========
scan inputs of top flops 7,602       21,652
logic                    5,890       4,328
codec port flops         1,108       2,587
SRAM pins                1,519       760
other top flops          44          286
all                      16,163      29,613
======================== =========== ===========

The 25 ps hold margin met hold at every corner at sign-off, but almost
trebled the buffers on the chain hops: the shift_hold stage applies the
same margin to every scan input of the top's flops, whose chains are
stitched before the trees (record R7). A margin of the shift_hold stage
of its own, or chains stitched on the built trees as in the lane, is the
next step; neither was made.

Sign-off of R13
===============

``signoff run signoff/relay.toml -j 10 --record`` on R13 with commit
1c2870a's constraints (run S9, 70 min beside the own checks): ``SIGNOFF
OPEN relay: 25 passed; open: ir, lvs, slack, electrical``, every one on
the pending list. The first run, with 87eafc1's constraints, said
SIGNOFF FAIL (failed: constrained, exceptions; the rest as below).

============ ========= ================================================================
Check        Verdict   Figure (R13; R12 in brackets)
============ ========= ================================================================
slack        open      func setup -1.0 ps at SS on 1 endpoint (-11.6 on 6); scan
                       outputs' bound -185.3 ps on 89 (-187.7); func hold +34.2 ps
                       at SS, +23.8 at TT, +3.6 at FF (-12.9 at FF); shift hold
                       +10.3 ps at SS, +8.9 at TT, +3.2 at FF (-18.0 at FF)
electrical   open      36 pins at SS, none at TT or FF (287, 32, 1)
ir           open      1.912% VDD, 1.854% VSS (1.950%, 1.854%)
lvs          open      the 992 n-well findings, tool: row
clocks       pass      port skew 47.1 ps; clock slew 48.4 ps at TT
power        pass      135.3 mW (134.8), 112.4 mW of it the SRAMs' Liberty power
routing, drc pass      0 router violations; 1,062,247 um of wire
============ ========= ================================================================

The project's own checks on the same files (``make -k own-checks``):
flat timing FAIL (func setup -56.1 ps at SS, ``core_rst_n`` into
``u_lane7``'s reset synchronizer against its 500 ps bound; func hold +3.6
ps at FF; shift hold -20.6 ps at SS and -37.9 ps at FF, top to lanes;
lanes to top +12.0 ps); clocks FAIL (core_clk insertion 599.6 ps against
595 ps, at ``u_lane0``'s tx_fifo; skew 97.3 ps, within 100 ps for the
first time: the top's registers 502.3 to 582.5 ps, the lanes' flops
522.9 to 599.6 ps; shift spread 211.7 ps); lane views FAIL (339.2 ps);
Gray buses, SLVT (top 6.6%), regions, scan shift (16/16 and 152/152),
four-state reset, switchover and n-well taps pass, and each bad case is
rejected. The whole tree arrives about 35 ps later than on R12, so the
skew closed while the insertion now misses by 4.6 ps.

The func setup miss is ``u_relay_path/tx_word_data[925]`` into
``u_lane7/tx_word_data[29]``, 1.0 ps at SS on one endpoint. The 36 slew
pins are the top's own, at SS only (worst
``u_relay_path/place18449/A``, 0.393 ns, behind long nets into
placement buffers); no lane input exceeds its views' transition any
more.

The top's ECO stage
===================

Commit 7c2f10a makes the stage route in a session of its own. That
session writes its database only when the route ends; when the router
stops with DRT-1231, the stage reads the pin's name from the session's
finished log, takes the wires off that pin's net, writes the database
again and starts the route once more, at most three times. A log naming
a pin of no instance stops the stage (tried on a one-line log).

Run R12e2, on R12 (trial folder, 4 threads, L16's views): the repair
sessions changed 2,565 nets as in R12e. The first route session stopped
with ``[ERROR DRT-1231] Pin u_fec_north/word_data\[338\]$_DFF_P_/SE does
not have access point``, the net the router names only at the session's
end (net20418, the flop's scan enable, which the ECO had not changed).
The stage took its wires off and routed again; the second route passed
the point where both R12e routes had stopped, ended its first pass with
5,992 violations and reached 80% of its second pass with 1,543; it was
then stopped to free cores for R13's sign-off.

Run R13e, on R13 (trial folder, 5 threads; the func constraints were
87eafc1's, with the scan outputs false, for both its tables): electrical
repair inserted 53 buffers in 46 nets and resized 10 cells, setup repair
resized 4, hold repair added 6 buffers in func mode and 6 in shift mode.
319 nets changed and 183 lost their wires. The router reached 0
violations in four passes (2,306, 63, 45, 0), in 4,170 s at 5 threads
beside R13's sign-off. Its report is ``runs/reports/S9_relay_eco.txt``:

================= ====================== ======================
Mode, corner      Before (R13)           After (R13e)
================= ====================== ======================
func SS setup     -1.0 ps, 1 endpoint    +17.2 ps
func SS hold      +34.2 ps               +34.0 ps
func FF hold      +3.6 ps                +7.3 ps
shift SS hold     +8.8 ps                +5.5 ps
shift FF hold     +3.6 ps                +4.7 ps
slew              36 pins                1 pin (327.4 ps)
================= ====================== ======================

The table before the ECO reproduces sign-off on R13 (func setup -1.0 ps
on one endpoint, hold +3.6 ps at FF, 36 slew pins). Its setup figure
``wns`` read +28.7 ps beside the failing endpoint, because the first path
of an unsorted search is the first path group's; 7c2f10a sorts the
search, and the table after the ECO was written with the sorted search.
The stage's very last step failed (``invalid command name "zation"``)
because its own file was edited while it ran; its database and report
had been written. The one pin left over the slew limit is
``g_log[0].u_exch_log/place19577/A``.

A sign-off run on R13e was started after S9 and had not ended when this record was written; R13e is a trial, not signed off.

Where things stand
==================

* Top timing: hold is met in both modes at SS, TT and FF; func setup
  misses by 1.0 ps on one endpoint, and the scan outputs' 500 ps bound
  by the lane view's own arcs.
* Slew: 36 of the top's own pins at SS.
* IR drop: 1.91% on VDD, 1.85% on VSS, the grid of record R5.
* LVS: the n-well tool: row stands.
* The ECO stage stays outside the chain: it now routes its changed nets
  to 0 violations, but no whole sign-off has read its database.
