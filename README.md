# Sandstone-RTM link-training relay

The relay is the digital core of a four-lane InfiniBand HDR/NDR active-cable
retimer. Eight copies of the hardened partition `lane`, one per PHY lane,
sit in the top level `relay`, which holds the cross-lane deskew controller,
the switchover sequencer, the in-band configuration decoder, the route to
the chip's FEC codec and eight exchange logs in 256x64 SRAMs. It is
implemented on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). Synthesis runs
through OpenROAD-flow-scripts; every later stage is this repository's own
Tcl.

![top level after detailed routing, run R13](runs/images/R13_relay_routed.png)

The design is **not signed off**: the lane is, the top is not. Record S9
(`runs/S9_relay_margins.rst`, commit 1c2870a's constraints) rebuilt the top
as R13 with repair margins on L16's views: SIGNOFF OPEN relay, 25 passed;
open: ir, lvs, slack (func setup -1.0 ps on one endpoint and the scan
outputs' 500 ps bound), electrical (36 pins at SS); hold is met in both
modes at every corner, with 29,613 hold buffers. The top rows below give
R13's figures where they name S9. The other
figures below come from run S8 (record `runs/S8_eco.rst`): the lane of
run L16 and the top of run R12, on 15 cores. L16 is run L15's routed
lane (commit f54d5ee) finished by the lane's ECO stage of commit a81175d,
which grows the drivers of nets over the slew limit and repairs shift
hold on the lane's own extraction, then routes only the changed nets.
Its whole run (`signoff run signoff/lane.toml -j 4 --record`) said
**SIGNOFF PASS lane**: 27 passed. The top R12 (commit f54d5ee's top,
record S7) was signed off again with L16 inside (commit 0dd8e65's
constraints and pending list): SIGNOFF OPEN relay: 25 passed; open: ir, lvs, slack, electrical, every one on the pending list, and levels now reads the lane's PASS. Its misses are
listed: the scan outputs' 500 ps bound, which the lane's timing view
misses by itself, setup and hold misses of 1 to 18 ps at the codec ports
and a log SRAM, slew, static IR drop and the LVS n-well finding that the
project's own check contradicts. The same ECO stage on the top was tried
and its route stopped; it stays outside the chain. Flat over both levels,
core_clk reaches 584.0 ps, within 595 ps, with 115.3 ps of skew against
100 ps. Release 1.0 (commit c4cec1d, run S6) is described below. Unless
a row says otherwise, the figures come from runs L16, R12 and S8.

## Targets and results

Each figure names its run; each run's commit is in the runs table
(`runs/runs.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput, end to end | 106.25 Gb/s | 106.25 Gb/s transparent, 103.90 Gb/s FEC | S8 |
| Lane cells (estimate) | about 28,000 | 22,163 at synthesis, 20,675 by sign-off's count (buffers and ties aside), 28,228 placed | L16, S8 |
| Top cells of its own (estimate) | about 16,000 | 28,402 at synthesis, with 29,613 hold buffers placed after the trees (R12: 16,163) | R13, S9 |
| Lane outline | at most 8,200 um2, 58% as placement starts, 1.7 to 1 | 117.936 x 69.120 um, 8,151.7 um2 | L16, S8 |
| Top outline | at most 117,400 um2 | 327.618 x 358.290 um, 117,382 um2 | R12 |
| Lane setup and hold, extracted | met in func and shift at SS, TT and FF | met: func setup +5.9 ps at SS; func hold +13.0 ps at FF; shift hold +29.0 ps at SS, +20.9 ps at TT, +11.7 ps at FF (L15: -0.14 ps at FF) | L16, S8 |
| Top setup and hold, extracted | met in func and shift | scan outputs' 500 ps bound -185.3 ps (89 ports; the lane's view counts its own clock insertion; a false path fails the command's constrained and exceptions items); func setup -1.0 ps at SS (1 endpoint); hold met: func +3.6 ps at FF, shift +3.2 ps at FF (open) | R13, S9 |
| Flat timing across both levels | met | setup -56.1 ps (core_rst_n into the lanes' reset synchronizers); func hold +3.6 ps at FF; shift hold -20.6 ps at SS, -37.9 ps at FF, top to lanes (open) | S9 |
| Lane routing | no violation | 0 | L16, S8 |
| Top routing | no violation | 0 | R12, S8 |
| DRC | no class beyond a stock block's | lane: pass on 36 of 84 windows; top: pass on the 238 windows drawn, 97,146 markers in 20 rules that stock blocks break too | S8 |
| LVS | clean | lane: pass; top: only the 992 n-well findings that the command reports on the full top, where the project's own check finds every lane n-well strip tapped (open, records S3, S6, S7 and S8) | S8 |
| Antennas | none | not judged: ASAP7's LEFs carry no antenna rules | S6 |
| Slew and capacitance | library limits | lane: met, worst 0.319 ns; top 36 of its own pins at SS, worst 0.393 ns, none at TT or FF (open); capacitance passes | S9 |
| Static IR drop | 1.6% in the top, 0.4% in the lane | lane 0.300%; top 1.912% VDD, 1.854% VSS fed at the bump sites (open) | S9 |
| Lane views against flat timing | within a few ps | up to 339.2 ps apart (open): `tx_word_data` 1.8 to 34.2 ps optimistic; resets 78 to 192 ps; the scan ports' bound counts the lane's clock insertion in the view only | S8 |
| core_clk | 595 ps and 100 ps, flat over both levels | 599.6 ps insertion (open), 97.3 ps skew flat: the top's registers 502.3 to 582.5 ps, the lanes' flops 522.9 to 599.6 ps | S9 |
| rx_clk and tx_clk | 250 ps, 80 ps skew | 209.6 ps, 51.2 ps with the capture branch | S8 |
| scan_clk, flat | one window | 229.7 ps spread (reported, no limit) | S8 |
| Gray pointer buses | 500 ps, 150 ps spread | 256.3 ps, 77.4 ps spread | S8 |
| SLVT share | at most 25% a level | lane 20.1%, top 8.2% | S8 |
| Lane regions | at most 85% | 66.1 to 71.1% | S8 |
| Scan | full, chains of at most about 600 | shift simulated through all 16 lane and 152 top chains | S8 |
| Four-state reset | no unknown control output after reset | 0 of 11 lane and 0 of 92 top ports unknown, RTL and netlists | S8 |
| Switchover, traced in the netlists | same core cycle, at most 3 cycles | 2 stages in all eight lanes and `relay_path` | S8 |
| Power | (no limit) | lane 10.89 mW on its workload; top 134.8 mW, with each lane at its own sign-off figure and the SRAMs at their Liberty power (an estimate) | S8 |
| Bench runs | all pass | 10 of 10 | S6 |
| Coverage | 90% lines and branches | 99.44% lines, 99.25% branches | S6 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of 30, 80% of 20 in control; 6 survivors, each read against the documents in record B7 | B7, S6 |
| Sign-off | SIGNOFF PASS | lane **SIGNOFF PASS** (L16); top SIGNOFF OPEN (R13), open: slack, electrical, IR drop, LVS n-wells, each listed | S8, S9 |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
protocol models (`make model`), the RTL of both levels at full size, the
bench and its reference model, the constraints of both levels in both
modes, the whole flow of both levels to GDS, and the hand-off views
(`make handoff`). The lane is closed at SIGNOFF PASS (run L16, record
S8): timing in both modes at every corner, slew, routing, DRC, LVS, grid,
clock trees, power and IR drop; its chain ends with an ECO stage on the
routed database (`make lane-eco`). The top's routing, grid, crossings,
clocks, power and levels are closed. The project's own checks pass on the routed files
for the Gray buses, SLVT share, region fill, scan shift, four-state
reset, the switchover trace, n-well taps and the lane floorplan, and each
check is seen to fail on its bad case under `tests/cases/` (S8).

Open, each with its figure in `signoff/pending` (top figures from R13,
built at commit b625187, and sign-off run S9 with commit 1c2870a's
constraints; record S9):

* core_clk flat insertion 599.6 ps against 595 ps at a lane's tx_fifo;
  flat skew 97.3 ps now passes 100 ps.
* Top timing: the 500 ps bound on the lanes' scan outputs (-185.3 ps),
  which the lane's view misses by itself (505 ps arcs); a false path
  there fails the command's constrained and exceptions items (record
  S9). Func setup -1.0 ps on one endpoint. Flat shift hold from the top
  to the lanes (-37.9 ps at FF) and the flat core_rst_n bound (-56.1 ps).
* The top's ECO stage (`make relay-eco`) stays outside the chain: it now
  routes in a session of its own and restarts after DRT-1231; on R13
  (trial R13e) it routed its 319 changed nets to 0 violations and met
  setup on its own tables, but no sign-off has read its database.
* The lane's views differ from flat timing by up to 339 ps.
* The top holds 29,613 hold buffers (R12: 16,163), 21,652 on its chain
  hops: the 25 ps hold margin also applies to every hop, since the top's
  chains are stitched before the trees.
* Slew at the top: 36 of its own pins at SS. Static IR drop 1.91% on
  VDD and 1.85% on VSS.
* The top's LVS n-well finding on the full top only, where the project's
  own check (`make check-nwell`) finds every lane n-well strip tapped
  (records S3 to S9).
* The FEC path cannot answer a configuration request at once, because the
  codec offers no substitution point (specification, section 9).
* Idle words can be inserted between codec words in the FEC path; whether
  the codec's far end accepts them is open (specification, section 5).
* A core reset with core_clk stopped throughout leaves the lanes not ready
  until a reset with the clock running (specification, section 10).
* The lane is 21% under its planned 28,000 cells, and the top's own logic
  77% over its 16,000, mostly in the two FEC ports' 6-word output buffers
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
| `make relay-eco` | a trial ECO stage on the routed top, outside the chain; it routes in a session of its own and restarts after DRT-1231 (runs R12e2 and R13e, record S9) |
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
exceeded the machine's 48 GB (record S6).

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
