# Sandstone-RTM link-training relay

The relay is the digital core of a four-lane InfiniBand HDR/NDR active-cable
retimer. Eight copies of the hardened partition `lane`, one per PHY lane,
sit in the top level `relay`, which holds the cross-lane deskew controller,
the switchover sequencer, the in-band configuration decoder, the route to
the chip's FEC codec and eight exchange logs in 256x64 SRAMs. It is
implemented on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). Synthesis runs
through OpenROAD-flow-scripts; every later stage is this repository's own
Tcl.

![top level after detailed routing, its ECO and patch stages, run R24](runs/images/R24_relay_routed.png)

The design is **not signed off**: the lane is, and the top is open on two
listed items. Lane 0 of the host group is released alone whenever its
group is not, and rejoins the group at a marker without a flush, so a
configuration request on it is answered through every realignment
(design specification, section 4). The lane is layout L19 (commit
3db26a7), whose files have not changed since; its sign-off on commit
a3bfff4 says **SIGNOFF PASS lane** (27 passed, run S16a). The top is
layout R24, built from synthesis on commit a3bfff4, and its sign-off on
commit 826b4c2 says **SIGNOFF OPEN relay** (27 passed; open: lvs,
constrained, both on the pending list; run S16). The figures below come
from record S16 (`runs/S16_rejoin.rst`), its own checks on L19 and R24,
and bench record B10 (commit a3bfff4), unless a row names another run.
Commits 6a33bc3 and 80eca19 share repeated steps of the patch stage
and of the bench without changing a result (records S16 and B10).
Figures named S14a or L19 come from record S14, whose lane files are
those of L19.

## Targets and results

Each figure names its run; each run's commit is in the runs table
(`runs/runs.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput, end to end | 106.25 Gb/s | 106.25 Gb/s transparent, 106.25 Gb/s FEC (codec stalls of 8 cycles every 250, and 2-word phase wander, beside it) | B10, S16b |
| Lane cells (estimate) | about 28,000 | 22,163 at synthesis, 20,675 by sign-off's count (buffers and ties aside), 28,228 placed | L19, S16b |
| Top cells of its own (estimate) | about 16,000 | 34,042 at synthesis (34,026 by sign-off's count of the netlist), 30,991 by sign-off's count (buffers and ties aside); 31,463 hold buffers placed after the trees, 22,482 of them on the top's chain hops | R24, S16 |
| Lane outline | at most 8,200 um2, 58% as placement starts, 1.7 to 1 | 117.936 x 69.120 um, 8,151.7 um2 | L19, S16b |
| Top outline | at most 117,400 um2 | 327.618 x 358.290 um, 117,382 um2 | R24, S16 |
| Lane setup and hold, extracted | met in func and shift at SS, TT and FF | met: func setup +5.9 ps at SS; func hold +13.0 ps at FF; shift hold +29.0 ps at SS, +11.7 ps at FF | L19, S14a, S16b |
| Top setup and hold, extracted | met in func and shift | met: func setup +16.6 ps at SS; func hold +4.0 ps at FF; worst hold +3.0 ps, shift mode at FF; 40 lane chain outputs unconstrained in shift mode (open) | R24, S16 |
| Flat timing across both levels | met | setup -33.9 ps (core_rst_n into the lanes' reset synchronizers, 8 endpoints); func hold -1.2 ps at FF (one lane log entry into its SRAM's entry register); shift hold -4.8 ps at SS, -18.6 ps at FF (top to lanes -18.6 ps) (open) | S16 own checks on R24 |
| Lane routing | no violation | 0 | L19, S16b |
| Top routing | no violation | 0, 1,095,476 um of wire | R24, S16 |
| DRC | no class beyond a stock block's | lane: pass on the 36 of 84 windows drawn; top: pass on 238 of 1,188 windows, 98,055 markers in the 20 rules that stock blocks break too | S16b, S16 |
| LVS | clean | lane: pass; top: only the 992 n-well findings that the command reports on the full top, where the project's own check finds every lane n-well strip tapped (open, records S3 to S16) | S16b, S16 |
| Antennas | none | not judged: ASAP7's LEFs carry no antenna rules | S6 |
| Slew and capacitance | library limits | met at both levels, lane inputs against their views included | S16b, S16 |
| Static IR drop | 1.6% in the top, 0.4% in the lane | lane 0.310% VDD, 0.278% VSS (S16b); top 1.452% VDD, 1.428% VSS (R24) | S16b, S16 |
| Lane views against flat timing | within a few ps | up to 313.4 ps apart (open): resets, and the scan ports, whose bound counts the lane's clock insertion in the view only | S16 own checks on R24 |
| core_clk | 595 ps and 100 ps, flat over both levels; port registers within 5% of the period | 606.1 ps insertion (open), 90.4 ps skew flat: the top's registers 515.7 to 578.3 ps, the lanes' flops 528.2 to 606.1 ps; port skew at SS 29.0 ps against 44.44 ps; clock pin slew 42.8 ps at TT | S16 own checks on R24, S16 |
| rx_clk and tx_clk | 250 ps, 80 ps skew | 209.6 ps, 51.2 ps with the capture branch | S16 own checks on R24 |
| scan_clk, flat | one window | 205.7 ps spread (reported, no limit) | S16 own checks on R24 |
| Gray pointer buses | 500 ps, 150 ps spread | 256.3 ps, 77.4 ps spread | S16 own checks on R24 |
| SLVT share | at most 25% a level | lane 20.1%, top 6.1% | S16 own checks on R24 |
| Lane regions | at most 85% | 66.1 to 71.1% | S16 own checks on L19 |
| Scan | full, chains of at most about 600 | shift simulated through all 16 lane and 152 top chains | S16 own checks on R24 |
| Four-state reset | no unknown control output after reset | 0 of 11 lane and 0 of 92 top ports unknown, RTL and netlists | S16 own checks on R24 |
| Switchover, traced in the netlists | same core cycle, at most 3 cycles | 2 stages in all eight lanes and `relay_path` | S16 own checks on R24 |
| Power | (no limit) | lane 11.09 mW on its workload (S16b); top 139.9 mW, with each lane at its own sign-off figure and the SRAMs at their Liberty power (an estimate) | S16b, S16 |
| Bench runs | all pass | 32 of 32 (12 runs) | B10, S16 |
| Coverage | 90% lines and branches | 99.53% lines, 99.37% branches | B10, S16 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of 30, 75% of 20 in control; 7 survivors, read against the documents in records B7 and B10 | B10, S16 |
| Sign-off | SIGNOFF PASS | lane **SIGNOFF PASS** (L19, S16a, S16b); top **SIGNOFF OPEN** (R24, S16): open constrained and the LVS n-wells, both listed | S16b, S16 |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
protocol models (`make model`), the RTL of both levels at full size, the
bench and its reference model, the constraints of both levels in both
modes, the whole flow of both levels to GDS with an ECO stage on each
routed database (`make lane-eco`, `make relay-eco`) and the top's patch
stage after it (`make relay-patch`), and the hand-off views (`make
handoff`). The lane is closed at SIGNOFF PASS (run L19, records S14 to
S16): timing in both modes at every corner, slew, routing, DRC, LVS,
grid, clock trees, power and IR drop. The FEC path carries 106.25 Gb/s a
lane, as the transparent path does (bench, record B10). Configuration
requests on lane 0 are answered through a host lane's recovery and the
group's realignment, with a bench check that fails on the RTL before
the rejoin mend (record B10). At the top, on R24 (S16), slack in both
modes at every corner, clocks, slew and capacitance, port buffers, IR
drop, power, DRC, routing, grid, crossings and levels pass at sign-off.
The project's own checks passed on L19 and R24 (record S16) for the
Gray buses, SLVT share, region fill, scan shift, four-state reset, the
switchover trace, n-well taps, the lane floorplan and the merged lane
views' cases, and each check is seen to fail on its bad case under
`tests/cases/`.

Open, each sign-off item with its figure in `signoff/pending` (runs L19
and R24, record S16, unless it says otherwise):

* Top shift constraints: 40 lane chain outputs (chains 0, 1, 2, 4 and 5
  of each lane end on the lane's rx or tx flops) are unconstrained in
  shift mode, because the lanes' views are of func mode and shift mode
  holds the rx and tx clock ports at 0. A lane view merged with the
  lane's shift-mode arcs times them, but then 1,088 lane inputs count as
  unconstrained, so that view serves only the top's ECO stage (record
  S12). Feeding the lanes' rx and tx clock pins from the top's muxed
  clock in test mode is the next step, an RTL change not begun.
* Flat timing: the core_rst_n bound into the lanes' reset synchronizers
  (-33.9 ps), func hold from one lane log entry into its SRAM's entry
  register (-1.2 ps at FF), and shift hold (-4.8 ps at SS, -18.6 ps at
  FF; from the top to the lanes -18.6 ps at FF).
* The flat core_clk insertion, 606.1 ps against 595 ps: the top's tree
  reaches its registers about 36 ps later than on R22, for a cause not
  traced.
* The lane's views differ from flat timing by up to 313.4 ps.
* The top holds 31,463 hold buffers, 22,482 on its chain hops: the 25 ps
  hold margin also applies to every hop, since the top's chains are
  stitched before the trees.
* The top's LVS n-well finding on the full top only, where the project's
  own check (`make check-nwell`) finds every lane n-well strip tapped
  (records S3 to S16).
* The FEC path cannot answer a configuration request at once, because the
  codec offers no substitution point (specification, section 9).
* After a lane's transmit restart in the FEC path, the realignment writes
  idle words into the codec's stream on the group's other lanes, and a
  start-over after a gap in the codec's stream writes them on all four
  lanes; whether the codec's far end accepts them is open (specification,
  section 5).
* A core reset with core_clk stopped throughout leaves the lanes not ready
  until a reset with the clock running (specification, section 10).
* The lane is 21% under its planned 28,000 cells, and the top's own logic
  113% over its 16,000 (34,042 at synthesis), mostly in the two FEC
  ports' 6-word output buffers and `relay_path`, which holds lane 0's 5
  kept words for the rejoin.

Weaknesses known and not mended (bench probes and reading, records S13, S15 and S16, and B10):

* The FEC path's start, and each start-over after a gap in the codec's
  stream, leaves about 12 words in the codec beyond its latency, about 14
  ns more receive-to-transmit latency than the codec's own.
* The start-over rests on the codec keeping `fec_*_in_valid` at 1 while
  it holds a word (integration notes, section 8). A codec that drops
  valid while it holds words would start the group over again and again,
  and each start-over would hold about 12 more words in it.
* When lane 0 stops at a marker that reached it before the recovering
  host lane was ready, it goes on to the next marker, and the host group
  is released a marker period later than a flush would have allowed. In
  `resets` at seed 1 this happened at 16 of lane 0's 32 stops (record
  S16).
* The reads through the rejoin run at NDR only, with the host sending
  idle columns a fifth of the time; six rounds put a read about every 8
  cycles of the window, at six reset lengths (record B10).
* A backlog's pacing at HDR (specification, section 4) has no directed
  test; the bench drives a backlog into the transparent path at NDR only,
  and not at the largest skew, where an 11-cycle ready-low leaves the
  earliest lane's deskew FIFO 3 entries from full while the backlog
  drains. A probe outside the bench ran `leave_fec_backlog` at the
  largest skew on commit 76cdfb1's RTL and passed at seeds 1 to 6
  (`ERRORS` 0 in every round; record S15).
* The bench's lane-down tests assert the receive reset at two points of
  the marker cycle only (24 words ahead of a marker and 35 ns behind
  one).
* A realignment that ends with the rejoin window can leave a restarted
  lane more than 2 words above the others when it came back above
  `TX_START_MARK`.
* Two transmit clocks of a group wandering 2 words each in opposite
  directions (4 words apart, beyond the interface specification, section
  1) underrun the shallow lanes in the FEC path under codec stalls
  (record B8; not probed again on the RTL of record S15).
* The `errors` run fails at Verilator seed 5 (`+verilator+seed+5`), on
  the RTL of commit 034d36a as on a3bfff4: after the transmit FIFO
  overflow on lane 0, word 1855 left lane 0 18 slots after word 1837 and
  lane 1 19 slots after it. Seeds 1 to 4 and 6 to 12 pass, as does the
  bench's own run. A probe found it; its cause was not traced (record
  B10).
* Seven mutants survive (6, 12, 95, 97, 98, 99 and 107). Six are read
  against the documents in record B7 under their earlier numbers. Mutant
  98, the host group's backlog without its hysteresis, changes nothing
  that the documents fix (record B10).
* The 12 bench runs take about 43 s of simulation together, over the 40
  s that the sign-off command suggests for all runs.

## Release 1.0

Release 1.0 is commit c4cec1d, built by the release run S6 (record
`runs/S6_release.rst`) on 2026-12-22: `make -j 3 -k signoff NUM_CORES=10
RELAY_THREADS=12 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record` from a clean
clone with an empty build folder, then `make -k handoff`. The pending
list of commit 88c0a6f, which changes nothing else, was pulled into the
clone before the top's sign-off. `make signoff` took 1 h 56 min and
hand-off 7 min on 15 cores.

It contains the RTL, the constraints and flow of both levels, and the
hand-off views built from the run's final databases (layouts L14 and
R11): GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at each
corner and SDC for func and shift mode of each level, listed below. The
views are built, not committed.

The design is not signed off, and release 1.0 goes out from these routed
databases with every open item above. Verdicts:

* Lane, `make signoff`: SIGNOFF OPEN (24 passed; open: slack,
  electrical). With the release bars: SIGNOFF FAIL (25 passed; failed:
  slack, electrical).
* Top, with the release bars: SIGNOFF FAIL (22 passed; failed: ir, lvs,
  slack, clocks, electrical, levels, record). Every failed item but two
  is on the pending list; levels fails because the lane's release run
  says FAIL, and record because the scan outputs' bound moved from the
  recorded -115.7 to -147.3 ps. The top's own run under `make signoff`
  was stopped by the machine's out-of-memory handler (record S6); a
  plain run with `--record` on the same files afterwards said SIGNOFF
  FAIL (22 passed; failed: levels; open: ir, lvs, slack, clocks,
  electrical), levels reading the lane's release-bar FAIL.

A first attempt at commit c6006c2 (layouts L13 and R10) stopped at the
lane's sign-off, which failed the grid and IR checks: the scan_clk feed
cells that the scan_clock stage keeps from repair had no supply
connection. c4cec1d fixes that.

### Hand-off views

`make handoff` writes `build/handoff/lane/` and `build/handoff/relay/`,
each with a `MANIFEST.txt`; the integration notes (section 1) describe
them.

| View | Lane | Top | Corner, mode |
|---|---|---|---|
| Layout | `lane.gds` | `relay.gds`, lanes merged; the SRAM cells are empty, since the kit has no layout for them | - |
| Abstract | `lane.lef` | `relay.lef` | - |
| Liberty | `lane_ss.lib`, `lane_tt.lib`, `lane_ff.lib` | `relay_ss.lib`, `relay_tt.lib`, `relay_ff.lib` | SS, TT, FF; func |
| Netlist | `lane.v` | `relay.v` | - |
| Parasitics | `lane_ss.spef`, `lane_tt.spef`, `lane_ff.spef` | `relay_ss.spef`, `relay_tt.spef`, `relay_ff.spef` | SS, TT, FF (one RC model) |
| Constraints | `lane_func.sdc`, `lane_shift.sdc` | `relay_func.sdc`, `relay_shift.sdc` | func, shift |

Estimates: every path through a log SRAM in the top's Liberty views and
SDC rests on the SRAM's typical-only timing model, derated by 0.90 and
1.10; the SRAMs' power, and so the top's power and IR drop, rests on the
model's Liberty power. No lane view rests on the SRAM model.

## Using it

The tools are those installed on the machine: `signoff` (the project's
sign-off command, which the project needs and does not contain), Yosys,
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Verilator and
Icarus. Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make -j 3 ci LANE_VIEW_DB=build/lane/11_scan_chains.odb` | the test command that `.ci/run` calls: bench, coverage and mutants, the lane through its scan chains with the floorplan and chain checks and their bad cases, early sign-off of both levels |
| `make bench`, `make coverage`, `make mutants` | the bench on the RTL, its coverage and mutants, through `signoff` |
| `make lane-place`, `make lane-grt`, `make lane-eco`, `make lane-gds` | the lane through placement, global routing, its ECO stage on the routed database, or to GDS |
| `make lane-views` | the lane's abstract and timing views for the top, one corner a session |
| `make relay-place`, `make relay-gds`, `make relay-views` | the top through detailed placement, to GDS, or its abstract, SDC and Liberty views |
| `make relay-eco` | the top's ECO stage on the routed database, in the chain before the final stage: slew and setup repair by sizing and buffering, then hold in both modes, and a route of the changed nets in a session of its own that restarts after DRT-1231 (record S10) |
| `make relay-patch` | first a buffer beside each register clock pin over 75 ps of slew at SS, then a buffer at each endpoint that still misses hold after the ECO stage, each routed and timed on a new extraction, at most two hold rounds; with nothing to mend it passes the ECO stage's database on to the final stage (records S15 and S16) |
| `make handoff` | the hand-off views of both levels under `build/handoff/`, with a manifest of corners, modes and estimates |
| `make -k signoff` | both levels to GDS with their views, `signoff` on each, and the project's own checks; `SIGNOFF_FLAGS=--record` (or `signoff run signoff/NAME.toml --record`) writes `runs/signoff.csv` |
| `make check-own-cases CHECK_INPUTS=placed` | each timing and layout check on its bad inputs, which it must reject, on the placed databases |
| `make check-netsim-cases` | each netlist check on its bad inputs; needs the routed netlists |
| `make report-excerpts RECORD=S5` | copies the Gray bus, clock, switchover, SLVT and IR reports of a sign-off run into `runs/reports/` |
| `make check-lane-views` | the top's timing on the lane's Liberty against flat timing, pin by pin at every lane copy |
| `openroad -exit scripts/hold_breakdown.tcl` | the top's hold buffers by endpoint group |
| `make check-merge-views-cases` | the merge of the lane's func and shift views on a good pair of small views and a bad one |
| `make check-nwell`, `make check-nwell-cases` | every lane n-well strip of the top's GDS touches a tap, and the check rejects a copy with one lane's taps removed |
| `make model` | the Murphi models of the training and configuration exchange (the FEC path's configuration rules among them) and of the switchover pipeline |

`LANE_ROUTE_PASSES` caps the lane's detailed routing for a trial (by
default the router runs to its own limit of 64 passes), and `LANE` moves
the lane's stages to another build folder. The Makefile has a target for
each stage and level. `build/` is a scratch folder and is never committed.
In the release run S6 on 15 cores, the lane took 33 minutes from
synthesis to its views on 10 threads (15 of them detailed routing), the
top 56 minutes on 12 threads (24 of them detailed routing), and the
lane's sign-off 33 minutes at -j 6; the top's sign-off with the
release bars 59 minutes at -j 6. Two top sign-off runs at once with the own checks
exceeded the machine's 48 GB (record S6). In record S11, on a machine of 15 cores and 47 GB, the lane
took 73 minutes from synthesis to its views at 6 threads (24 of them
detailed routing), the top's stages 88 minutes at 10 threads (24
detailed routing, 29 its ECO stage), the lane's sign-off 35 minutes at
-j 4 and the top's 47 minutes at -j 12. In record S12 the top's ECO
stage with its slew step after the route took 52 minutes at 8 threads
(two routes of about 19 and 21 minutes), and the top's sign-off 42
minutes at -j 12 beside the own checks. In record S13 the lane took 2 h
35 min from synthesis to its views at 6 threads beside other runs (56
minutes detailed routing, about an hour its ECO stage's route), its
sign-off 64 minutes at -j 3, and the top 27 minutes of global routing
and 49 of detailed routing at 10 threads. In record S14, from an empty
build folder, the lane took 58 minutes to its views at 14 threads (12
minutes detailed routing, 25 its ECO stage), the lane's sign-off 38
minutes at -j 3 beside the top, the top 1 h 41 min from its
floorplan to its views at 12 threads (18 minutes of global routing, 19
of detailed routing, 40 its ECO stage), and the top's sign-off 39
minutes at -j 12 beside the own checks; R21, from its grid stage on,
took 1 h 34 min and its sign-off 37 minutes. In record S15 the top took
1 h 58 min from synthesis to the end of its ECO stage at 12 threads
beside the lane's sign-off and the bench runs (28 minutes of global
routing, 23 of detailed routing, 50 its ECO stage), the patch stage 19
minutes, the top's sign-off 47 minutes at -j 12 beside the own checks,
and the lane's sign-off 57 minutes at -j 3 beside the top's build. In
record S16 the top took 1 h 43 min from synthesis to its views at 12
threads beside the lane's sign-off and the bench runs (17 minutes of
global routing, 19 of detailed routing, 25 its ECO stage, 18 its patch
stage), the patch stage with its clock session, the final stage and the
views 39 minutes, the top's sign-off 45 minutes at -j 11 beside the own
checks, and the lane's sign-off 42 minutes at -j 3 beside the top's
build.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the bench `relay_tb` and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | the floorplan and chain checks and the project's own netlist and timing checks |
| `tests/cases/` | the bad inputs on which each check is seen to fail |
| `signoff/` | the sign-off configurations, locked limits and pending list |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | the runs table, the record of each run that decided something, and report excerpts of each sign-off record under `runs/reports/` |
