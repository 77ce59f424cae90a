=========================================
S6: release run, layouts L14 and R11
=========================================

Record S6 is the release run of release 1.0: ``make -j 3 -k signoff``
from a clean clone with an empty build folder, then ``make -k handoff``,
then ``signoff run signoff/NAME.toml --release`` on each level. It was
made twice on this machine (15 cores, 48 GB): a first attempt at commit
c6006c2, whose lane failed two of the command's checks on a flow fault,
and the release run proper at commit c4cec1d. The command is ``signoff``
1.6d.

Command line of both attempts::

    make -j 3 -k signoff NUM_CORES=10 RELAY_THREADS=12 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record
    make -k handoff NUM_CORES=10 RELAY_THREADS=10 HANDOFF_THREADS=4

``SIGNOFF_FLAGS=--record`` makes each level's whole run write its figures
to the clone's ``runs/signoff.csv``, which was then copied into the
repository. This is also why the hand-off manifests name their commit
with ``-dirty``: the recorded file was the only change in the clone.

First attempt (commit c6006c2, layouts L13 and R10)
===================================================

The run took 1 h 41 min to the end of ``make signoff`` and 6 min of
hand-off. The lane (L13) reproduced trial L12t at global routing exactly
(shift hold -9.0 ps before the new shift_hold stage, -2.6 ps after it;
func setup +0.4 ps, hold +15.0 ps). Its detailed routing took 17.5 min on
10 threads and ended with 0 violations.

The lane's sign-off said ``SIGNOFF FAIL lane (not signed off): 22 passed;
failed: grid, ir; open: slack, electrical``:

* grid: "32 supply pins are on no net of their kind", the VDD and VSS
  pins of the 16 scan_clk feed and delay cells that the scan_clock stage
  adds since commit ae4e39f. The stage marks them do-not-touch, and
  ``global_connect`` passes over do-not-touch cells (read back from the
  final database: all 16 are flagged, no other cell is unconnected).
* ir: could not count those cells' current, for the same reason.

Because the lane failed, make did not start the top's sign-off (it waits
for the lane's verdict). The own checks ran; the SLVT bad case crashed
on the same flag (the database refuses a new master on a do-not-touch
cell), so it was not judged. Both faults were fixed in commit c4cec1d:
the scan_clock stage ties the cells' supply pins before flagging them,
and the bad case clears the flag before it swaps a cell.

The top R10 was then signed off by hand on the attempt's files, without
``--record`` and with the lane's FAIL in its folder, to find what the
release's top would show. It said OPEN on lvs, electrical, slack and ir,
PASS on grid, routing, power and the rest, and FAIL on clocks, which had
passed on run R7 (record S5): core_clk port skew 60.0 ps against 44.4 ps
at the south codec port's word_data registers, and one clock pin at
68.3 ps against 60 ps at TT. A pending row ``relay:clocks`` was added
from those figures (commit 88c0a6f) and pulled into the release clone
before its top's sign-off started; that commit changes only
``signoff/pending``, so every flow input of the release run is c4cec1d's.

Release run (commit c4cec1d, layouts L14 and R11)
=================================================

Started at 14:20, ``make signoff`` ended at 16:16 (1 h 56 min) and
hand-off at 16:23. Stage times, lane (10 threads): global placement 39 s,
repair 258 s, trees 50 s, scan_clock 87 s, tree repair 60 s, global
routing 292 s, shift_hold 81 s, detailed routing 890 s, final 45 s, views
88 s. Top (12 threads): global placement 266 s, trees 168 s, tree repair
143 s, global routing 530 s, detailed routing 1,436 s, final 313 s, views
205 s.

L14 is not identical to L13: the supply ties change the database that
the later stages start from, and the multi-threaded router then takes
other routes (func setup -21.9 against -22.0 ps, shift hold at FF -1.1
against +0.0 ps).

Lane L14
--------

``SIGNOFF OPEN lane (not signed off): 24 passed; open: slack,
electrical``, with ``--record``, in 33 min at -j 6.

============ ========= ================================================================
Check        Verdict   Figure
============ ========= ================================================================
slack        open      func setup -21.9 ps at SS on 13 endpoints: ``tx_word_valid`` and
                       four ``tx_word_data`` bits into ``u_tx_fifo`` (-21.9 to -3.7 ps),
                       and five ``u_rx_fifo`` entry-to-read paths against their 500 ps
                       bound (-11.2 to -2.3 ps); func hold met (+1.5 ps at FF); shift
                       hold +21.2 ps at SS, +8.6 ps at TT and -1.1 ps at FF on one
                       endpoint (``tx_word_data[12]``) (L9: -51.3 ps)
electrical   open      4 pins over 0.32 ns at SS, worst ``u_deskew_fifo/fanout1660/A``
                       at 0.331 ns (L9: 11); capacitance passes
grid, ir     pass      0.291% on VDD and 0.265% on VSS against 0.4%
power        pass      10.82 mW on the workload at TT (2.10 mW clock)
clocks       pass      port skew 22.4 ps core, 35.3 ps rx, 4.4 ps tx at SS; clock slew
                       41.8 ps at TT
drc, lvs,    pass      0 router violations; 254,836 um of wire (M2 48.1k, M3 99.3k, M4
routing                76.6k, M5 30.8k); 27,815 placed cells, 67.4% utilization
============ ========= ================================================================

The shift hold miss of L9 (-51.3 ps) is closed at SS and TT by the
buffered scan_clk feeds and the shift_hold stage of commit ae4e39f. The
same stage costs func setup: it repairs shift hold in a session with the
shift constraints only, where every functional path is timed on the 10 ns
scan_clk, so it put hold buffers (three HB4xp67, about 330 ps at SS) on
the receive buffer's entry-to-read paths and two on ``tx_word_valid``
without seeing their func budgets. At global routing those paths kept
+1.9 ps; extraction took 13 to 37 ps more. Two trials from L13's global
route database, judged at global routing only, did not move them: nets
with less than 120 ps of func setup slack kept from the repair (574 nets;
the paths had their slack before the repair, so none was kept), and the
func bounds of the two buffers' entry-to-read paths added to the shift
session with a 25 ps setup margin (the input ports' bound was written
against the wrong reference and counted every input as failing). The
stage needs the func constraints in the same repair; that is open.

Top R11
-------

The top's run under ``make signoff`` (-j 6, ``--record``) was killed by
the kernel's out-of-memory handler about four minutes in, while its run
with the release bars, the own checks and a run of the command on the
first attempt's files (above) were in memory at once on this machine's 48
GB. Make then went on with the own checks and the hand-off. The top's
files were judged by the run with the release bars (below), and by a
plain run with ``--record`` started afterwards on the same files
(``signoff run signoff/relay.toml -j 8 --record``, 48 min): ``SIGNOFF FAIL relay
(not signed off): 22 passed; failed: levels; open: ir, lvs, slack, clocks,
electrical``. levels read ``build/signoff/lane.release``, the lane's
release-bar run (FAIL), the newest lane report in the folder. Its figures
are in ``runs/signoff.csv``.

Per check, on R11 (the release bars' run; a bracket in the command's
output names the pending row that covers an item):

============ ========= ================================================================
Check        Verdict   Figure
============ ========= ================================================================
slack        listed    scan_out bound -147.3 ps (83 ports); func setup -17.4 ps at SS
                       on 45 endpoints, ``u_fec_north/queue_count`` into its
                       ``out_data`` registers (new); func hold -5.9 ps at FF (5) and
                       -2.5 ps at TT (1), ``u_relay_path/switch_in`` into a log SRAM
                       port's scan input; shift hold -15.4 ps at SS (9), -12.8 at TT
                       (13), -16.3 at FF (28), ``fec_c2h_in_data`` into
                       ``u_fec_south/word_data``
clocks       listed    core_clk port skew 98.3 ps at SS against 44.4 ps (216 of 2,054
                       port registers), latest ``u_fec_south/word_data[87]`` at 630.0
                       ps against the ports' mean of 531.7 ps; clock slew passes
electrical   listed    159 slew pins at SS, 12 at TT, 18 at FF; worst 0.449 ns at SS,
                       and 0.427 ns at TT on the scan enables of the south codec port's
                       output clock gates
ir           listed    1.900% on VDD, 1.842% on VSS (13.3 and 12.9 mV), at u_lane4 and
                       u_lane6
lvs          listed    the 992 n-well findings only, on x 263.808 um, as on R4, R6 and
                       R7 (the row starting 'tool:' was tried again and stands)
grid, power, pass      each lane counted at its own 10.82 mW
routing, ...
============ ========= ================================================================

Project's own checks (release run)
----------------------------------

=================== ======= ======================================================================
Check               Verdict Figures
=================== ======= ======================================================================
flat timing         fail    func setup -79.3 ps at SS (core_rst_n into lane reset synchronizers
                            against the 500 ps bound; R10: -98.9 ps); func hold -5.9 ps at FF;
                            shift hold -41.3 ps at SS and -52.0 ps at FF (top to lanes); lanes to
                            top +6.6 ps; 18,315 hold buffers in the top
clocks              fail    core_clk 630.0 ps insertion, 130.0 ps skew flat at SS (113.6 at FF),
                            latest at ``u_fec_south/word_data``; the lanes alone 517.5 to 587.3
                            ps; rx and tx 209.9 ps, 50.3 ps; scan_clk spread 201.8 ps. On R10 the
                            same check passed (580.8 ps, 96.3 ps)
lane views          fail    up to 334.2 ps apart (S5: 325.0); at ``tx_word_data`` now 11 to 37
                            ps (S5: up to 272.7 ps), with the 60 ps input transition of the views;
                            phy_rx_data 15 to 18 ps (no derating in the views); resets 78 to 193
                            ps; scan ports as before
Gray buses          pass    254.5 ps, spread 80.8 ps
SLVT                pass    lane 20.4%, top 7.9%
regions             pass    rx_band 66.1%, tx_edge 67.2%, tx_band 70.3%
scan shift          pass    16 of 16 lane chains, 152 of 152 top chains
four-state reset    pass    0 of 11 lane and 0 of 92 top ports unknown, on RTL and netlists
switchover          pass    2 stages after the switch register in all eight lanes and relay_path
n-well taps         pass    992 strips, all tapped
lane floorplan      pass    both cases rejected
=================== ======= ======================================================================

Every bad case under ``tests/cases`` was rejected by its check, the SLVT
case among them. Excerpts are in ``runs/reports/S6_*.txt``, written by
``scripts/report_excerpts.py`` in the release clone.

Release bars
------------

``signoff run signoff/NAME.toml --release -j N --out
build/signoff/NAME.release`` on the release run's files:

* Lane (-j 4, 33 min): ``SIGNOFF FAIL lane (not signed off): 25 passed;
  failed: slack, electrical``, the two listed items.
* Top (-j 6, 59 min): ``SIGNOFF FAIL relay (not signed off): 22 passed;
  failed: ir, lvs, slack, clocks, electrical, levels, record``. The first
  five are listed items. levels fails because it reads the lane's release
  run, which says FAIL; record because the scan outputs' bound moved from
  the recorded -115.7 ps to -147.3 ps. DRC passed on 238 windows (96,962
  markers in 19 rules that stock blocks break too); routing 0 violations;
  power 134.4 mW; bench, coverage (99.44% lines, 99.25% branches) and
  mutants (93.3%, 80% control) pass. The IR excerpt in
  ``runs/reports/S6_slvt_ir.txt`` takes the top's drop from this run.

Hand-off
--------

``make -k handoff`` ended with exit 0 in 6.5 min and wrote both levels'
views under ``build/handoff/`` with their manifests (commit named
``88c0a6f-dirty``, the recorded figures being the only change): GDS (the
top's with the eight lanes merged and the SRAM cells empty, since the kit
has no SRAM layout), abstract LEF, Liberty at SS, TT and FF, netlist,
SPEF at each corner and SDC of each mode. The top's Liberty and SDC are
marked as estimates for the SRAM paths. The agreement of the top's own
timing on the lane's Liberty with flat timing is the lane views check
above: it fails.

Pictures
--------

``runs/images/R11_relay_routed.png`` is the release clone's ``make
build/relay/reports/relay_routed.png``. ``runs/images/L14_lane_routed.png``
is ``flow/lane/image.tcl`` on L14's final database with routing shown and
``LANE_IMAGE_RESOLUTION=0.12`` (0.12 um a pixel), since the default 0.05
gives a 2.8 MB file.
