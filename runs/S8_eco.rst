==============================================================
S8: ECO stages on the routed databases, layouts L16 and R12
==============================================================

Record S8 follows record S7. It brings an ECO stage into the lane's
chain and mends the routed lane's last misses with it, tries the same
stage on the top, and reads the top's scan outputs in func mode once
more. The machine was the one of record S7 (15 cores, 48 GB), and every
stage database of L15 and R12 was still in the build folder. The command
is ``signoff`` 1.6d.

How the sessions time
=====================

The ECO must see the slacks that sign-off sees. On L15's routed lane the
shift-mode hold of ``tx_word_data[10]`` into ``u_tx_fifo/data_in[10]``
at FF, which sign-off gave as -0.14 ps, read as follows in sessions of
the project's own on the same database and parasitics:

=============================== ================= ===============
Session                         Constraints first Parasitics first
=============================== ================= ===============
SS and FF loaded                +7.0 ps           -1.6 ps
FF alone                        +0.9 ps           -0.1 ps
=============================== ================= ===============

The port budgets count from the registers' mean clock arrival, and the
command's helper picks the register that stands for the mean when the
constraints are read; read before the parasitics, it picked another
register. Loading both corners moved the capture clock of this path by
6.1 ps at FF. With one corner a session and the parasitics first, the
stage's tables reproduced every slack and slew figure of sign-off on L15
(func setup +6.8 ps at SS, func hold +1.6 ps at FF, shift hold +21.3 ps at
SS and -0.1 ps at FF, 10 slew pins at SS).

The lane's own stages before routing read their constraints before
estimating parasitics, so their port budgets count from a register that
may not be the mean one. That was not changed, since it would route the
lane again.

Lane: the ECO stage
===================

``flow/lane/eco.tcl`` (stage ``15_eco``, between detailed routing and the
final stage; commit a81175d) does the following on the routed database:

* extracts it in a session of its own (record L9: extraction in the
  routing session rewrote every wire in memory), and times func and shift
  mode at SS and FF, one mode and one corner a session;
* in a shift-mode session with the func budgets restated (the
  restatement moved from the shift_hold stage into
  ``flow/lane/func_budgets.tcl``; on the global routing database it gives
  the same constraints byte for byte), grows each driver of a net with a
  pin over 300 ps of slew (the library's 320 ps less
  ``LANE_ECO_SLEW_MARGIN``) one buffer or inverter size a round, then
  repairs hold with plain buffers, a 12 ps margin
  (``LANE_ECO_HOLD_MARGIN``) and the shift_hold stage's 30 ps setup
  margin against the restated budgets;
* legalizes only the new and resized cells, with the rest locked, takes
  the wires off every net on a changed cell and routes those nets again
  from the updated guides (``flow/common/eco.tcl``);
* extracts and times both modes again, and writes
  ``build/lane/reports/eco.txt``.

The stage ran on L15's routed database in a trial folder with 8 threads,
from the committed script but for comments. Its run stopped with a Tcl
error after its timing tables were written and before its report; the
cause was not found. The report was moved into a session of its own,
which was then run on the trial's saved tables; the slew log in it comes
from running the slew repair again on the same database in a separate
session (the same two drivers resized), and the cell counts from
comparing the two databases. The trial's database, tables and reports
were moved into ``build/lane``. The whole stage was then run from commit a81175d's script in another
folder with 4 threads (77 minutes, 67 of them detailed routing). It gave
the same table, the same slew log, 116 buffers, 368 changed nets and 127
unrouted, 0 router violations, and its database places all 29,224
instances where the trial's does. Its report is
``runs/reports/S8_lane_eco.txt``.

Result
------

================= ================== ==================
Mode, corner      Before (L15)       After (L16)
================= ================== ==================
func SS setup     +6.8 ps            +5.9 ps
func SS hold      +33.8 ps           +33.8 ps
func FF hold      +1.6 ps            +13.0 ps
shift SS hold     +21.3 ps           +28.9 ps
shift FF hold     -0.1 ps, 1 end     +11.7 ps
slew at SS        10 pins            0 pins
================= ================== ==================

The ten slew pins were all loads of one BUFx2 (``fanout1703``, 15 loads
on the deskew storage's scan-enable fan-out), which grew to BUFx3, and a
BUFx3 in ``u_deskew_fifo`` grew to BUFx4f. Three pins stayed between 300
and 320 ps behind drivers that are not buffers (a NAND2 and two scan
flops); the worst, ``u_lane_ctl/_109_/A``, reads 319.3 ps at sign-off.
The hold repair found 111 endpoints under the margin and added 116
BUFx2. 368 nets changed and 127 of them lost their wires; the router's
first pass over the whole lane took about 7 minutes and left 1,280
violations, and it reached 0 in 18 passes (2,941 s in all at 8 threads).

Lane L16
--------

The final stage, GDS and views followed from the stage's database
(final 114 s). The abstract came out byte for byte the same as L15's.

``signoff run signoff/lane.toml -j 4 --record`` (about 55 min): ``SIGNOFF
PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults, record``.

============ ========= ================================================================
Check        Verdict   Figure (L16; L15 in brackets)
============ ========= ================================================================
slack        pass      func setup +5.9 ps at SS (+6.8), +86.7 at TT, +124.7 at FF;
                       func hold +13.0 ps at FF (+1.6); shift hold +29.0 ps at SS,
                       +20.9 at TT, +11.7 at FF (-0.14)
electrical   pass      0 pins over 0.32 ns (10), worst ``u_lane_ctl/_109_/A`` 0.3193 ns
clocks       pass      port skew at SS 21.6 ps core, 35.2 ps rx, 4.4 ps tx; clock slew
                       42.4 ps at TT
ir           pass      0.300% VDD, 0.271% VSS (0.293%)
power        pass      10.89 mW (10.85)
routing,     pass      0 router violations, 256,604 um of wire (M2 48.3k, M3 99.7k, M4
drc, lvs               77.3k, M5 31.3k); 28,228 placed cells (28,112), 67.7%
                       utilization
bench,       pass      106.25 Gb/s transparent, 103.90 Gb/s FEC; lines 98.9%,
coverage,              branches 98.4%; mutants 86.7%, control 80%
mutants
============ ========= ================================================================

The lane's pending rows for slack and electrical were removed before the
run.

Dates in the build folder
-------------------------

After the run, ``make`` was asked for the top's GDS so as to merge L16's
lane into it. The shift_hold stage's file (changed in content by the move
of the restatement) was newer than its database, so make ran the stage
again and started the lane's detailed routing; it was stopped before
that wrote anything. The rerun stage gave the same 762 buffers and the
same slacks as L15's (shift hold -9.0 ps before, -0.4 ps after), and all
29,108 instances of its database stand where L15's routed database has
them. The routed, ECO and final files and the views were then given new
dates in their order, so that make keeps L16.

Top: the scan outputs in func mode
==================================

The lanes' scan outputs miss their 500 ps func-mode bound at the top by
186.8 ps on R12 (record S7), because the lane's timing view folds the
lane's clock insertion into its clock-to-``scan_out`` arcs, which
``-ignore_clock_latency`` cannot take out. A trial read them instead as
what they are in func mode, outputs of core_clk registers, with the codec
ports' core_clk budget (``set_output_delay`` at the registers' mean
arrival, 400 ps outside, -min 0). ``signoff run signoff/relay.toml --only
slack,sdc,constrained,exceptions -j 4`` on R12 with that file (in a
separate checkout, ``--out`` a trial folder) gave output setup -376.1 ps
on 43 ports and output hold -190.7 ps on 40 at SS (-153.4 ps at FF): the
long wires from the lanes' pins to the die's edge fail a core_clk budget
both ways. The trial was dropped, and the 500 ps bound stands, open.

Top: the ECO stage, a trial
===========================

``flow/relay/eco.tcl`` was written again on the lane stage's shared steps
and run twice on a link to R12's routed database in a trial folder, with
L15's views and 7 threads (run R12e; the second run is commit a81175d's
script, whose report step commit 0dd8e65 moved into a session of its
own). Each mode is timed (SS and FF in one session,
parasitics first) and repaired in a session of its own; the func session
runs electrical repair with the test inputs lifted and a 10% margin
(``RELAY_ECO_SLEW_MARGIN``), setup repair by sizing only and hold repair
with a 4 ps margin, and the shift session hold repair.

================= ===================================
Before (R12)      Stage's tables
================= ===================================
func SS setup     -186.8 ps, 95 ends (89 are the scan
                  outputs' bound)
func SS hold      -1.4 ps, 2 ends
func FF hold      -12.9 ps, 50 ends
shift SS hold     -19.3 ps, 10 ends
shift FF hold     -17.9 ps, 55 ends
slew              130 pins
================= ===================================

* First run: electrical repair inserted 136 buffers in 122 nets and
  resized 25 cells; setup repair resized 392 cells for the scan outputs
  and took them only from -186.8 to -151.8 ps; hold repair added 211
  buffers in func mode and 60 in shift mode. 2,743 nets changed, 1,796
  lost their wires.
* Second run, with the scan outputs left out of the setup repair in that
  session only (a bound inside the lane's view, which the top cannot
  mend): setup repair resized 4 cells and met the entry-gate enables
  (+0.9 ps on its tables, from -11.6 ps); the rest as in the first run.
  2,565 nets changed, 1,796 lost their wires.

Both routes stopped at 70% of the router's first pass, 20 to 30 minutes
in, with about 3,500 violations, on ``[ERROR DRT-1231] Pin
u_fec_north/word_data\[338\]$_DFF_P_/SE does not have access point``, a
net that the ECO did not change. The stage's retry takes that net's wires
off and routes again, but it reads the pin's name from the session's log
file, which received the message only after the session had ended, so the
stage stopped with ``DRT-1231 without a pin named``. Routing in a session
of its own, whose output is complete when it ends, is the next step; it
was not made. The top's ECO stays outside the chain (``make relay-eco``),
and R12 is signed off as routed.

Top R12 with L16 inside
=======================

The top's layout is R12's (record S7). Its GDS was merged again with
L16's lane (``make -o build/relay/final/relay.def
build/relay/final/relay.gds``, 52 s), and ``signoff run
signoff/relay.toml -j 8 --record`` ran on commit 0dd8e65's files (about
95 minutes, DRC the longest): ``SIGNOFF OPEN relay (not signed off): 25
passed; open: ir, lvs, slack, electrical``. levels now reads the lane's
PASS, and every item that fails is on the pending list.

============ ========= ================================================================
Check        Verdict   Figure (R12 with L16; with L15 in brackets, record S7)
============ ========= ================================================================
slack        listed    scan outputs' bound -187.7 ps on 89 ports (-186.8); func setup
                       -11.6 ps on 6 (the same); func hold -12.9 ps at FF on 50, -1.4 at
                       SS and -1.8 at TT; shift hold -16.9 ps at SS, -14.3 at TT, -18.0
                       at FF (the same)
electrical   listed    287 pins at SS (130), 32 at TT (12), 1 at FF: the top's own 112
                       pins over 0.32 ns as before, worst 0.407 ns, and 175 lane input
                       pins over the views' 60 ps (18), 166 of them ``tx_word_data``
ir           listed    1.950% VDD, 1.854% VSS (1.939%, 1.846%)
lvs          listed    the same 992 n-well findings on x 263.808 um (tool: row)
clocks       pass      clock slew 48.9 ps at TT, port skew 49.6 ps
levels       pass      the lane's run says PASS (OPEN on L15)
drc, routing pass      238 windows, 97,146 markers in 20 rules that stock blocks break
                       too; 0 router violations
power        pass      134.8 mW (134.3), each lane at its own 10.89 mW
============ ========= ================================================================

The lane input pins over the views' input transition limit rose because
the ECO's hold buffers sit on the ``tx_word_data`` port nets, between the
port and the input buffer, where the repair placed them near the
flops: in L16's SS view those pins carry 0.70 to 6.15 fF (median 2.29
fF), and the top's drivers, sized for L15's views, no longer meet 60 ps
at 166 of them. A lane ECO that buffers after the input buffer, or a top
repair against L16's views, is the next step; neither was made.

The project's own checks
========================

``make -k own-checks`` on L16 and R12, beside the top's sign-off:

============================ ======= ====================================================
Check                        Verdict Figure (L15 with R12 in brackets, record S7)
============================ ======= ====================================================
flat timing                  FAIL    setup -48.2 ps (core_rst_n, -47.8); func hold -12.9
                                     ps at FF; shift hold -19.0 ps at SS (-33.7) and -34.3
                                     ps at FF (-48.2), top to lanes; lanes to top +5.5 ps
clocks                       FAIL    core_clk 584.0 ps insertion, 115.3 ps skew flat
                                     (582.8, 114.1); rx/tx 209.6 ps and 51.2 ps; scan_clk
                                     229.7 ps spread
lane views                   FAIL    up to 339.2 ps from flat (338.3)
Gray, SLVT, regions          pass    256.3 ps, 77.4 ps spread; 20.1% and 8.2%; 66.1 to
                                     71.1%
scan shift                   pass    16 of 16 lane and 152 of 152 top chains
four-state reset             pass    0 of 11 lane and 0 of 92 top ports unknown, RTL and
                                     netlists
switchover                   pass    2 stages in all eight lanes and ``relay_path``
n-well taps                  pass    992 strips in the merged GDS, 0 without a tap
============================ ======= ====================================================

Each check was also run on its bad case under ``tests/cases/`` and
rejected it.

Commit 6e0ceeb moved the procedures that both ECO stages share (session
start, result files, step times, the report table) into
``flow/common/eco.tcl``. The lane's report session, run again on L16's
saved tables, wrote the same report byte for byte, and the top's ran on
R12e's tables; the lane's ECO and later files were then redated again in
their order.

A last commit counts the router's violations in one place
(``flow/common/router.tcl``, which the top's stages had in their setup),
for the lane's ECO and final stages too (0 on L16's report, 2 on a made-up
report with two), and takes out of the ECO's DRT-1231 retry a wait for the
log file that run R12e showed to be of no use: the retry reads the pin's
name from the error and the log once, and otherwise stops. The lane's files
from the ECO on were redated in their order once more.

