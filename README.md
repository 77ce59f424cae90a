# Sandstone-RTM link-training relay

The relay is the digital core of a four-lane InfiniBand HDR/NDR active-cable
retimer. Eight copies of the hardened partition `lane`, one per PHY lane,
sit in the top level `relay`, which holds the cross-lane deskew controller,
the switchover sequencer, the in-band configuration decoder, the route to
the chip's FEC codec and eight exchange logs in 256x64 SRAMs. It is
implemented on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). Synthesis runs
through OpenROAD-flow-scripts; every later stage is this repository's own
Tcl.

![top level after detailed routing, run R12](runs/images/R12_relay_routed.png)

The design is **not signed off**. The figures below come from run S7
(record `runs/S7_shift_repair.rst`): the lane of run L15 and the top of
run R12, built stage by stage on 15 cores from commit f54d5ee, whose
lane shift_hold stage sees the func budgets and repairs with plain
buffers. The lane is SIGNOFF OPEN: func setup, missed by 21.9 ps in
release 1.0, is met (+6.8 ps at SS); one shift hold endpoint is 0.14 ps
short at FF, and 10 pins miss slew. f54d5ee also bounded the top's scan
ports at 4.0 ns in func mode, which the locked limits refuse (no
set_max_delay over 0.5 ns); commit 5e0d236 restores the 500 ps bound,
and R12, built from f54d5ee's constraints, was signed off against the
restored file. The top's whole run (`signoff run signoff/relay.toml -j 8
--record`, 100 min) said SIGNOFF FAIL relay: 23 passed; failed: clocks;
open: ir, lvs, slack, electrical, levels. clocks failed only because its
pending row covered nothing any more: port skew and clock slew pass on
R12, and the row is removed. levels reads the lane's OPEN. Every miss of the top is listed:
the scan outputs' 500 ps bound, setup and hold misses of 1 to 18 ps at the
codec ports and a log SRAM, slew, static IR drop and the LVS n-well
finding that the project's own check contradicts. Flat over both levels,
core_clk reaches 582.8 ps, within 595 ps, with 114.1 ps of skew against
100 ps. Release 1.0 (commit c4cec1d, run S6) is described below. Unless
a row says otherwise, the figures come from runs L15, R12 and S7.

## Targets and results

Each figure names its run; each run's commit is in the runs table
(`runs/runs.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput, end to end | 106.25 Gb/s | 106.25 Gb/s transparent, 103.90 Gb/s FEC | S7 |
| Lane cells (estimate) | about 28,000 | 22,163 at synthesis, 20,675 by sign-off's count (buffers and ties aside), 28,112 placed | L15, S7 |
| Top cells of its own (estimate) | about 16,000 | 28,402 at synthesis, with 16,163 hold buffers placed after the trees | R12, S7 |
| Lane outline | at most 8,200 um2, 58% as placement starts, 1.7 to 1 | 117.936 x 69.120 um, 8,151.7 um2 | L15, S7 |
| Top outline | at most 117,400 um2 | 327.618 x 358.290 um, 117,382 um2 | R12 |
| Lane setup and hold, extracted | met in func and shift at SS, TT and FF | func setup +6.8 ps at SS (L14: -21.9 ps); func hold +1.6 ps at FF; shift hold +21.3 ps at SS, +9.1 ps at TT, -0.14 ps at FF on one endpoint, `tx_word_data[10]` (open) | L15, S7 |
| Top setup and hold, extracted | met in func and shift | scan outputs' 500 ps bound -186.8 ps (89 ports; R12 was built against a 4.0 ns bound); func setup -11.6 ps at SS (6 endpoints, `relay_path` into the north codec port's entry gate enables); func hold -12.9 ps at FF (50, a log SRAM's address), -1.8 ps at TT; shift hold -16.9 ps at SS, -18.0 ps at FF, `fec_c2h_in_data` into the south codec port (open) | R12, S7 |
| Flat timing across both levels | met | setup -47.8 ps (core_rst_n into the lanes' reset synchronizers); func hold -12.9 ps at FF; shift hold -33.7 ps at SS, -48.2 ps at FF, top to lanes (open) | S7 |
| Lane routing | no violation | 0 | L15, S7 |
| Top routing | no violation | 0 | R12, S7 |
| DRC | no class beyond a stock block's | lane: pass on 36 of 84 windows; top: pass on the 238 windows drawn, 96,958 markers in 20 rules that stock blocks break too | S7 |
| LVS | clean | lane: pass; top: only the 992 n-well findings that the command reports on the full top, where the project's own check finds every lane n-well strip tapped (open, records S3, S6 and S7) | S7 |
| Antennas | none | not judged: ASAP7's LEFs carry no antenna rules | S6 |
| Slew and capacitance | library limits | lane 10 pins over 0.32 ns at SS, worst 0.353 ns in `u_deskew_fifo` (L14: 4); top 130 pins at SS, worst 0.407 ns, 12 at TT (open); capacitance passes | S7 |
| Static IR drop | 1.6% in the top, 0.4% in the lane | lane 0.293%; top 1.939% VDD, 1.846% VSS fed at the bump sites (open) | S7 |
| Lane views against flat timing | within a few ps | up to 338.3 ps apart (open): `tx_word_data` 12.7 to 32.4 ps optimistic; resets 78 to 192 ps; the scan ports' bound counts the lane's clock insertion in the view only | S7 |
| core_clk | 595 ps and 100 ps, flat over both levels | 582.8 ps insertion, 114.1 ps skew flat (open): the top's registers 468.7 to 565.5 ps, the lanes' flops 508.9 to 582.8 ps | S7 |
| rx_clk and tx_clk | 250 ps, 80 ps skew | 209.6 ps, 51.2 ps with the capture branch | S7 |
| scan_clk, flat | one window | 228.4 ps spread (reported, no limit) | S7 |
| Gray pointer buses | 500 ps, 150 ps spread | 256.3 ps, 77.4 ps spread | S7 |
| SLVT share | at most 25% a level | lane 20.1%, top 8.2% | S7 |
| Lane regions | at most 85% | 66.1 to 70.7% | S7 |
| Scan | full, chains of at most about 600 | shift simulated through all 16 lane and 152 top chains | S7 |
| Four-state reset | no unknown control output after reset | 0 of 11 lane and 0 of 92 top ports unknown, RTL and netlists | S7 |
| Switchover, traced in the netlists | same core cycle, at most 3 cycles | 2 stages in all eight lanes and `relay_path` | S7 |
| Power | (no limit) | lane 10.85 mW on its workload; top 134.3 mW, with each lane at its own sign-off figure and the SRAMs at their Liberty power (an estimate) | S7 |
| Bench runs | all pass | 10 of 10 | S6 |
| Coverage | 90% lines and branches | 99.44% lines, 99.25% branches | S6 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of 30, 80% of 20 in control; 6 survivors, each read against the documents in record B7 | B7, S6 |
| Sign-off | SIGNOFF PASS | lane SIGNOFF OPEN (slack, slew listed); top SIGNOFF FAIL, failed only on clocks' stale pending row (removed; clocks met), open: slack, electrical, IR drop, LVS n-wells, levels | S7 |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
protocol models (`make model`), the RTL of both levels at full size, the
bench and its reference model, the constraints of both levels in both
modes, the whole flow of both levels to GDS, and the hand-off views
(`make handoff`). The lane's routing, DRC, LVS, grid, clock trees, power
and IR drop are closed (runs L15 and S7), as are the top's
routing, grid, crossings and power. The project's own checks pass on the routed files
for the Gray buses, SLVT share, region fill, scan shift, four-state
reset, the switchover trace, n-well taps and the lane floorplan, and each
check is seen to fail on its bad case under `tests/cases/` (S7).

Open, each with its figure in `signoff/pending`:

* Lane shift hold at FF (-0.14 ps on one endpoint) and 10 slew pins in
  the deskew storage's fan-out. The func setup miss of release 1.0 is
  closed: the shift_hold stage now restates the func budgets in its
  session and repairs with plain buffers (record S7).
* core_clk flat skew: 114.1 ps on R12 against 100 ps (insertion 582.8
  ps, within 595 ps), set by the top's earliest registers (468.7 ps)
  against the lanes' latest flops; on R11 the south codec port's
  registers came 98 ps after the port registers' mean, and record S7
  reads why (the register tree's longest run ends at the die's
  south-west corner). The command's clock checks (port skew at the codec ports, clock slew) pass on R12.
* Top timing: the 500 ps bound on the lanes' scan outputs (-186.8 ps on
  R12, which was built against a 4.0 ns bound that the locked limits
  refuse); setup at the north codec port's entry gates (-11.6 ps); hold
  at a log SRAM's address (-12.9 ps at FF) and at the south codec port's
  inputs in shift mode (-18.0 ps). Flat shift hold from the top to the
  lanes (-48.2 ps) and the flat core_rst_n bound (-47.8 ps).
* The lane's views differ from flat timing by up to 338 ps (record S7):
  with the 60 ps input transition of the views, `tx_word_data` is within
  13 to 32 ps, but the views' checks carry no derating, and the
  resets and scan ports remain far apart.
* The top holds 16,163 hold buffers (R12; 18,315 on R11), most on its own
  chain hops, since its chains are stitched before the trees (record R7).
* Slew at the top (130 pins at SS on R12) and the top's static IR drop
  (1.94% on VDD, 1.85% on VSS), worst beside the east lanes' row ends.
* The top's LVS n-well finding on the full top only, where the project's
  own check (`make check-nwell`) finds every lane n-well strip tapped
  (records S3 and S6, tried again on R11 and R12).
* The ECO stage stays outside the chain: a lane ECO trial showed that its
  incremental route still passes over the whole lane (record L9).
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
| `make lane-place`, `make lane-grt`, `make lane-gds` | the lane through placement, global routing, or to GDS |
| `make lane-views` | the lane's abstract and timing views for the top, one corner a session |
| `make relay-place`, `make relay-gds`, `make relay-views` | the top through detailed placement, to GDS, or its abstract, SDC and Liberty views |
| `make relay-eco` | a trial ECO stage on the routed top, outside the chain; its incremental routing does not end yet (run R3) |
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
