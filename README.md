# Sandstone-RTM link-training relay

The relay is the digital core of a four-lane InfiniBand HDR/NDR active-cable
retimer. Eight copies of the hardened partition `lane`, one per PHY lane,
sit in the top level `relay`, which holds the cross-lane deskew controller,
the switchover sequencer, the in-band configuration decoder, the route to
the chip's FEC codec and eight exchange logs in 256x64 SRAMs. It is
implemented on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). Synthesis runs
through OpenROAD-flow-scripts; every later stage is this repository's own
Tcl.

![top level after detailed routing, run R15](runs/images/R15_relay_routed.png)

The design is **not signed off**: the lane is, the top is not. Record
S11 (`runs/S11_rebuild.rst`) rebuilt both levels on a new machine from
commit 23f6ec9's files. The lane L17 (L16's files) said **SIGNOFF PASS
lane** (27 passed) with the same figures as L16. The top R15, whose ECO
stage now runs in the chain before the final stage, said SIGNOFF FAIL
relay: 26 passed; failed: clocks (core_clk port skew at SS 44.9 ps
against 44.44 ps), constrained (40 lane chain outputs that the lanes'
func-mode views leave unclocked in shift mode); open: lvs (the n-well
finding of the pending list). Both failed items were added to the
pending list after the run. Slack (func setup +15.6 ps at SS, hold +4.0
ps at worst), slew and capacitance, port buffers, IR drop (1.39% and
1.40%), DRC, routing and power passed. Unless a row says otherwise, the
figures below come from runs L17, R15 and S11 (commit 23f6ec9).

## Targets and results

Each figure names its run; each run's commit is in the runs table
(`runs/runs.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput, end to end | 106.25 Gb/s | 106.25 Gb/s transparent, 103.90 Gb/s FEC | S11 |
| Lane cells (estimate) | about 28,000 | 22,163 at synthesis, 20,675 by sign-off's count (buffers and ties aside), 28,228 placed | L16, S8 (L17 the same at synthesis) |
| Top cells of its own (estimate) | about 16,000 | 28,533 at synthesis, with 31,123 hold buffers placed after the trees, 22,075 of them on the top's chain hops | R15, S11 |
| Lane outline | at most 8,200 um2, 58% as placement starts, 1.7 to 1 | 117.936 x 69.120 um, 8,151.7 um2 | L17, S11 |
| Top outline | at most 117,400 um2 | 327.618 x 358.290 um, 117,382 um2 | R15, S11 |
| Lane setup and hold, extracted | met in func and shift at SS, TT and FF | met: func setup +5.9 ps at SS; func hold +13.0 ps at FF; shift hold +28.9 ps at SS, +11.7 ps at FF | L17, S11 |
| Top setup and hold, extracted | met in func and shift | met: func setup +15.6 ps at SS; worst hold +4.0 ps, shift mode at FF; 40 lane chain outputs unconstrained in shift mode (open) | R15, S11 |
| Flat timing across both levels | met | setup -69.6 ps (core_rst_n into the lanes' reset synchronizers, 8 endpoints); func hold +7.2 ps at FF; shift hold -33.8 ps at SS, -43.5 ps at FF, top to lanes (open) | S11 |
| Lane routing | no violation | 0 | L17, S11 |
| Top routing | no violation | 0, 1,081,858 um of wire | R15, S11 |
| DRC | no class beyond a stock block's | lane: pass on the 36 of 84 windows drawn; top: pass on the 238 of 1,188 windows drawn, 100,104 markers in 20 rules that stock blocks break too | S11 |
| LVS | clean | lane: pass; top: only the 992 n-well findings that the command reports on the full top, where the project's own check finds every lane n-well strip tapped (open, records S3 to S11) | S11 |
| Antennas | none | not judged: ASAP7's LEFs carry no antenna rules | S6 |
| Slew and capacitance | library limits | met at both levels, lane inputs against their views included | S11 |
| Static IR drop | 1.6% in the top, 0.4% in the lane | lane 0.300% (S8); top 1.394% VDD, 1.401% VSS at the bump rows | S11 |
| Lane views against flat timing | within a few ps | up to 316.1 ps apart (open): resets, `tx_word_data`, and the scan ports, whose bound counts the lane's clock insertion in the view only | S11 |
| core_clk | 595 ps and 100 ps, flat over both levels; port registers within 5% of the period | 597.4 ps insertion (open), 94.9 ps skew flat: the top's registers 502.5 to 581.4 ps, the lanes' flops 523.0 to 597.4 ps; port skew at SS 44.9 ps against 44.44 ps (open) | S11 |
| rx_clk and tx_clk | 250 ps, 80 ps skew | 209.6 ps, 51.2 ps with the capture branch | S11 |
| scan_clk, flat | one window | 209.3 ps spread (reported, no limit) | S11 |
| Gray pointer buses | 500 ps, 150 ps spread | 256.3 ps, 77.4 ps spread | S11 |
| SLVT share | at most 25% a level | lane 20.1%, top 6.5% | S11 |
| Lane regions | at most 85% | 66.1 to 71.1% | S11 |
| Scan | full, chains of at most about 600 | shift simulated through all 16 lane and 152 top chains | S11 |
| Four-state reset | no unknown control output after reset | 0 of 11 lane and 0 of 92 top ports unknown, RTL and netlists | S11 |
| Switchover, traced in the netlists | same core cycle, at most 3 cycles | 2 stages in all eight lanes and `relay_path` | S11 |
| Power | (no limit) | lane 10.89 mW on its workload; top 135.4 mW, with each lane at its own sign-off figure and the SRAMs at their Liberty power (an estimate) | S11 |
| Bench runs | all pass | 30 of 30 | S11 |
| Coverage | 90% lines and branches | 99.44% lines, 99.25% branches | S11 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of 30, 80% of 20 in control; 6 survivors, each read against the documents in record B7 | B7, S11 |
| Sign-off | SIGNOFF PASS | lane **SIGNOFF PASS** (L17); top SIGNOFF FAIL (R15): failed clocks and constrained, now listed; open LVS n-wells | S11 |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
protocol models (`make model`), the RTL of both levels at full size, the
bench and its reference model, the constraints of both levels in both
modes, the whole flow of both levels to GDS with an ECO stage on each
routed database (`make lane-eco`, `make relay-eco`), and the hand-off
views (`make handoff`). The lane is closed at SIGNOFF PASS (run L17,
record S11): timing in both modes at every corner, slew, routing, DRC,
LVS, grid, clock trees, power and IR drop. At the top, slack in both
modes at every corner, slew and capacitance, port buffers, IR drop,
power, DRC, routing, grid, crossings and levels pass at sign-off (S11).
The project's own checks pass on the routed files for the Gray buses,
SLVT share, region fill, scan shift, four-state reset, the switchover
trace, n-well taps and the lane floorplan, and each check is seen to
fail on its bad case under `tests/cases/` (S11).

Open, each with its figure in `signoff/pending` (runs L17 and R15,
commit 23f6ec9, sign-off run S11; record S11):

* Top clocks: core_clk port skew at SS 44.9 ps against 44.44 ps, the
  north codec port's registers late on the tree (19 of 2,054 port
  registers over); TT and FF pass.
* Top shift constraints: 40 lane chain outputs (chains 0, 1, 2, 4 and 5
  of each lane end on the lane's rx or tx flops) are unconstrained in
  shift mode, because the lanes' views are of func mode and shift mode
  holds the rx and tx clock ports at 0. They are timed inside the lane
  only.
* core_clk flat insertion 597.4 ps against 595 ps at a lane's tx_fifo
  (R14: 576.4 ps); flat skew 94.9 ps passes 100 ps.
* Flat timing: the core_rst_n bound into the lanes' reset synchronizers
  (-69.6 ps) and shift hold from the top to the lanes (-43.5 ps at FF).
* The lane's views differ from flat timing by up to 316 ps.
* The top holds 31,123 hold buffers, 22,075 on its chain hops: the 25 ps
  hold margin also applies to every hop, since the top's chains are
  stitched before the trees.
* The top's LVS n-well finding on the full top only, where the project's
  own check (`make check-nwell`) finds every lane n-well strip tapped
  (records S3 to S11).
* The FEC path cannot answer a configuration request at once, because the
  codec offers no substitution point (specification, section 9).
* Idle words can be inserted between codec words in the FEC path; whether
  the codec's far end accepts them is open (specification, section 5).
* A core reset with core_clk stopped throughout leaves the lanes not ready
  until a reset with the clock running (specification, section 10).
* The lane is 21% under its planned 28,000 cells, and the top's own logic
  78% over its 16,000, mostly in the two FEC ports' 6-word output buffers
  and `relay_path`.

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
| `make handoff` | the hand-off views of both levels under `build/handoff/`, with a manifest of corners, modes and estimates |
| `make -k signoff` | both levels to GDS with their views, `signoff` on each, and the project's own checks; `SIGNOFF_FLAGS=--record` (or `signoff run signoff/NAME.toml --record`) writes `runs/signoff.csv` |
| `make check-own-cases CHECK_INPUTS=placed` | each timing and layout check on its bad inputs, which it must reject, on the placed databases |
| `make check-netsim-cases` | each netlist check on its bad inputs; needs the routed netlists |
| `make report-excerpts RECORD=S5` | copies the Gray bus, clock, switchover, SLVT and IR reports of a sign-off run into `runs/reports/` |
| `make check-lane-views` | the top's timing on the lane's Liberty against flat timing, pin by pin at every lane copy |
| `openroad -exit scripts/hold_breakdown.tcl` | the top's hold buffers by endpoint group |
| `make check-nwell`, `make check-nwell-cases` | every lane n-well strip of the top's GDS touches a tap, and the check rejects a copy with one lane's taps removed |
| `make model` | the Murphi models of the training exchange and the switchover pipeline |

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
-j 4 and the top's 47 minutes at -j 12.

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
