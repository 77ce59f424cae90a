=======================================================================
S10: lanes' scan outputs gated, ECO in the chain, bump rows, layout R14
=======================================================================

Record S10 follows record S9. It signs off the timing of R13e (R13 with
the top's ECO stage), reads where the top's IR drop arises, moves the
supply bump sites onto the grid's lane rows, gates the lanes' chain
outputs with ``test_mode`` in the top's RTL, puts the ECO stage into the
chain, rebuilds the top as R14 and signs it off. The machine was the one
of record S9 (15 cores, 48 GB); the lane L16 and its views were
unchanged. The command is ``signoff`` 1.6d.

R13e's timing at sign-off (trial S10e)
======================================

``signoff run signoff/relay.toml --only timing -j 5`` on R13e (record S9,
commit 7c2f10a's files, ``--out`` a trial folder): SIGNOFF PARTIAL, 6
passed; open: slack, electrical. The ECO stage's own table had read
right:

============================ ====================== ======================
Item                         R13 (S9)               R13e (S10e)
============================ ====================== ======================
func setup, SS               -1.0 ps, 1 endpoint    met
output setup, func SS        -185.3 ps, 89 ports    -185.3 ps, 89 ports
hold, worst of all corners   +3.2 ps                +4.3 ps
slew, SS                     36 pins                1 pin,
                                                    ``g_log[0].u_exch_log/place19577/A``
                                                    0.3274 ns
============================ ====================== ======================

The one pin left is on ``log_entry[0]`` of ``u_lane0``, a long net from
the lane's output to the log SRAM's first buffer. The ECO stage had
protected every net on a macro pin; commit f32052d protects only nets
into a macro input, so the stage may buffer a net that a lane output
drives.

The scan outputs in func mode
=============================

Inside the lane the path to ``scan_out[14]`` takes 224.1 ps from the
flop's clock pin at SS (an OpenROAD session on L16's final database with
the lane's func constraints). The lane's SS view gives 505.0 ps from
``core_clk`` at 1.44 fF, because it folds the lane's own clock insertion
into the arc, and the top's 500 ps bound ignores clock latency only up to
the lane's pin. No top layout can meet it, and a false path is refused
(record S9). The locked limits hold every ``set_max_delay`` to 0.5 ns.

Commit 91183e6 gates each lane chain output with ``test_mode`` in the
top's RTL (specification, section 15, change 4; review row P8): in func
mode ``scan_out[127:0]`` is 0 and ends no timed path, and the 500 ps
bound now times the top's own 24 chains. In an OpenSTA session on a small
netlist, a port driven through an AND gate whose other input is held at 0
by case analysis is not reported by ``check_setup`` as an unconstrained
endpoint, and a ``set_max_delay`` over it and a live port still matches
the live port's path. Bench (30 runs), coverage (99.4% of lines) and
mutants (28 of 30, 16 of 20 on control) passed as before.

The bench's new check first covered all 152 bits. On R14's final netlist
the command's gate-level runs failed at cycle 0 on ``scan_out[151:128]``
(``a6a440...``), the top's own chains, which the layout stitches and
which carry their last flops' state in func mode; the power and IR items
stopped with them. Commit 7640a84 limits the check to bits 127:0, and
sign-off was run again.

Where the top's IR drop arises
==============================

The command's IR solver script of S9 (``build/signoff/relay/ir``) was run
again on S9's layout with only its feed points changed, one net at a
time (each about 4 minutes on one thread). Worst drop on VDD at each lane's
load row, in mV:

=================================== ====== ====== ====== ====== ====== ====== ====== ======
Feed                                lane 0 lane 1 lane 2 lane 3 lane 4 lane 5 lane 6 lane 7
=================================== ====== ====== ====== ====== ====== ====== ====== ======
S9's bumps (sign-off's figure)      12.98  9.11   9.19   8.87   13.38  9.10   9.16   8.82
every VDD M9 strap fed along it     7.55   7.48   7.54   7.48   7.63   7.56   7.63   7.57
every VDD M8 strap fed along it     6.78   6.72   6.78   6.72   6.78   6.72   6.78   6.72
the bump rows of commit ec561b8     9.21   9.16   9.19   9.16   9.71   9.63   9.67   9.62
=================================== ====== ====== ====== ====== ====== ====== ====== ======

So 6.8 mV of a lane's drop lies below M8 (the stacks and the lane's M5
between the load row and the stack), 0.9 mV in M8 and its cuts, and the
rest along M9 between the bump and the pair over the lane's load row:
1.5 mV where a bump point stood within a micron of that pair (lanes 1, 2,
3, 5, 6, 7 on VDD) and 5.8 mV where the row fell between bumps (lanes 0
and 4, whose nearest bump point was 5 um away, and whose current
reached M9 12 um further on). On VSS no lane row had a bump point
nearby, and the lanes dropped 10.4 to 13.0 mV.

Commit ec561b8 puts the bump rows on the M8 pairs (``flow/relay/bumps.tcl``,
called by the final stage): on the pair of each lane's centre row, on the
pair midway between lane rows and at that 40.5 um step beyond while the
16 um pad stays on the die, nine rows; VDD bumps centred on the VDD
strap, VSS on the VSS strap, the rails on alternate M9 straps. Two column
assignments were tried on the same layout:

========================= ========= ========= ==============================================
Columns                   VDD       VSS       Worst point
========================= ========= ========= ==============================================
VDD first, VSS second     1.34%     1.52%     VSS at the east lanes, two VSS columns each
VSS first, VDD second     1.39%     1.41%     VDD lane 4, VSS the port strip by lane 4
bumps.tcl's list          1.39%     1.43%     the same, rows on the strap centres read
                                              from the grid
========================= ========= ========= ==============================================

That is 63 VDD and 72 VSS bumps (189 and 216 points) against 64 of each
before. The grid itself is unchanged.

Top R14
=======

R14 is commit ec561b8's top (RTL of 91183e6, ECO stage in the chain,
bump generator), from synthesis with ``make relay-all RELAY_THREADS=10``
on L16's views. Floorplan to GDS took 2 h 40 min beside the bench and
the trial above: global routing 1,364 s, detailed routing 2,613 s, ECO
3,478 s, final 492 s.

* Global routing stage: no congestion marker; core_clk setup +17.9 ps
  at SS, hold +24.3 ps at FF.
* Detailed routing: 0 violations; 1,071,306 um of wire (M2 132.2k, M3
  272.5k, M4 194.3k, M5 226.3k, M6 101.5k, M7 145.8k).
* ECO stage (``runs/reports/S10_relay_eco.txt``): 57 buffers added, 15
  cells resized, 233 nets changed and 115 unrouted; the first route
  session stopped with ``[ERROR DRT-1231] Pin
  u_fec_south/word_data\[290\]$_DFF_P_/SE does not have access point``,
  the stage took that net's wires off and the second session routed to 0
  violations. Its table:

================= ====================== ======================
Mode, corner      Before (R14 routed)    After (R14)
================= ====================== ======================
func SS setup     -1.4 ps, 1 endpoint    +17.9 ps
func FF hold      +3.9 ps                +5.7 ps
shift SS hold     -7.1 ps, 2 endpoints   +2.7 ps
shift FF hold     -6.3 ps, 1 endpoint    +5.4 ps
slew              24 pins                3 pins
================= ====================== ======================

* 81,364 cells, 69.1% utilization; 31,080 hold buffers, 22,106 of them on
  the scan inputs of the top's flops (R13: 29,613 and 21,652).

The three pins left over their limit are lane inputs against the views'
60 ps input transition: ``u_lane4/scan_in[9]`` and ``scan_in[14]`` at
68.9 ps, ``u_lane5/tx_word_data[54]`` at 60.8 ps. The ECO stage keeps
its hands off nets into macro inputs. A version that frees the nets of
pins over their limit was started on R14 (trial R14e2) and stopped in
its route, to free the cores for sign-off; it is not committed.

Sign-off of R14
===============

``signoff run signoff/relay.toml -j 12 --record`` was started on R14
with commit 7640a84's files and a pending list without the slack and
IR rows, whose electrical row named the three lane input pins and the
port buffers. The machine was shut down while it ran, and its output folder,
its log, R14's databases and L16's build went with the machine; the run
gave no verdict, and the figures it had recorded are not kept. Before
the shutdown its output had printed: bench (30 runs), gatesim (20 runs),
equivalence, coverage, rtl, crossings, placement, grid, macros and
parasitics PASS; slack PASS (42 checks); corners PASS; electrical OPEN
(the three lane input pins at SS in both modes, and ``port_buffers``
below); lvs OPEN (the 992 n-well findings of the pending list). Power,
IR drop, DRC, routing, clocks and the remaining items had not printed.
The top was rebuilt from the committed files on the new machine
(record S11).

Port buffers
============

The command's ``port_buffers`` item failed on R14: ``128 ports meet logic
with no buffer or pad between: scan_out[0], ...``. The global placement
stage's ``buffer_ports`` passes over outputs that case analysis holds
constant, and the func constraints hold ``test_mode`` at 0, so the 128
gated chain outputs got no buffer. Commit fbe9621 buffers by hand every
output still driven by another cell. The stage alone was run on R14's
``5_taps.odb`` at 3 threads (trial R15gp): ``global_place: 128 output
ports buffered by hand``, placement area +7.02% (R14 +7.01%); its worst
slack before repair read -310.56 ps against R14's -110.62 ps, which was
not read further. No later stage was run on it, so no layout has these
buffers yet.

The project's own checks on R14
===============================

``make -k own-checks`` on L16 and R14 (before the sign-off): flat timing
FAIL (func setup -56.7 ps at SS, ``core_rst_n`` into ``u_lane7``'s
reset synchronizer against its 500 ps bound, top to lanes -4.1 ps; func
hold +2.7 ps at FF; shift hold -22.6 ps at SS and -40.7 ps at FF, top to
lanes); clocks PASS (core_clk insertion 576.4 ps, skew 77.1 ps, rx and
tx 209.6 and 51.2 ps; shift spread 192.0 ps); lane views FAIL (317.2 ps
against 5 ps); Gray buses (256.3 and 77.4 ps), SLVT (lane 20.1%, top
6.5%), regions, scan shift (16/16 and 152/152), four-state reset,
switchover and n-well taps (992 strips, all tapped) PASS, and every bad
case was rejected.

Where things stand
==================

* The lanes' scan outputs no longer miss in func mode; func setup and
  hold and shift hold meet on the ECO stage's tables, and the cut-off
  sign-off had printed slack PASS.
* The ECO stage is in the chain and routed its nets on R14.
* Port buffers on the 128 gated outputs: fixed in the flow, not yet laid
  out.
* Three lane input pins over the views' transition limit.
* Flat timing: the reset path into the lanes and shift hold top to lanes.
* Hold buffers: 31,080, most on the top's chain hops.
