# Sandstone-RTM link-training relay

The relay is the digital core of a four-lane InfiniBand HDR/NDR active-cable
retimer. Eight copies of the hardened partition `lane`, one per PHY lane,
sit in the top level `relay`, which holds the cross-lane deskew controller,
the switchover sequencer, the in-band configuration decoder, the route to
the chip's FEC codec and eight exchange logs in 256x64 SRAMs. It is
implemented on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). Synthesis runs
through OpenROAD-flow-scripts; every later stage is this repository's own
Tcl.

![lane after global routing, run L4](runs/images/L4_lane.png)

The design is **not signed off**. The lane has clock trees, scan chains,
global routing and a GDS, but its detailed routing stops with 7,198
violations after two passes (run L4), which holds everything after it. The top has reached detailed placement (run R1). No
`signoff` run has yet been made on a routed level.

## Targets and results

Figures come from the runs named, on the commit given in the runs table
(`runs/runs.rst`); the README itself was last brought up to date at the
commit that carries it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput, end to end | 106.25 Gb/s | 106.25 Gb/s transparent, 103.90 Gb/s FEC | B4 |
| Lane cells (estimate) | about 28,000 | 22,163 at synthesis | L2 |
| Top cells of its own (estimate) | about 16,000 | 28,159 at synthesis | R1 |
| All levels (estimate) | about 240,000 placed | 205,463 at synthesis (8 x 22,163 + 28,159) | L2, R1 |
| Lane utilization | 58% as placement starts | 58.3% with scan flops (50.3% of the synthesized cells), 67% after hold repair | L4 |
| Lane setup and hold, on global routes | met at SS and FF | setup +28.3 ps, hold +8.1 ps | L4 |
| Lane routing | no violation | 7,198 violations after the router's second pass; not converged (open) | L4 |
| Lane timing, extracted, on that layout (estimate) | met at SS and FF | SS setup +29.5 ps, hold +26.8 ps; FF setup +156.7 ps, hold +6.1 ps | L4 |
| Top setup at placement, SS | met | top's own paths +11.6 ps; lane pins -477 ps against the pre-tree lane view (open) | R1 |
| rx_clk and tx_clk in the lane | 250 ps, 80 ps skew | rx 238.0 ps (skew 22.8), tx 116.9 ps (skew 18.8) at SS; capture branch 149.7 ps | L4 |
| core_clk | 595 ps and 100 ps flat | lane part 275.0 ps at SS (skew 29.6); top tree not built (open) | L4 |
| SLVT share | at most 25% | 22.7% in the lane after repair | L4 |
| Scan | full, chains of at most about 600 | lane: 8,492 flops on 16 chains of 161 to 590; top: not stitched (open) | L4 |
| Bench runs | all pass | 10 of 10 at both levels, at simulator seeds 1 to 8 | B4 |
| Coverage | 90% lines and branches | 99.44% lines, 99.24% branches | B4 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of 30, 80% of 20 in control | B4 |
| Gray bus spread | 150 ps, 500 ps | not measured (open) | |
| Static IR drop | 2% per rail | not run (open) | |
| Sign-off | SIGNOFF PASS | no whole run yet; early runs of both levels pass | CI |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
protocol models (`make model`), the RTL of both levels at full size, the
bench and its reference model (10 runs passing at simulator seeds 1 to 8,
control mutants at 80%), the constraints of both levels in both modes,
synthesis of both levels, placement of both levels, and the lane's clock
trees, scan chains, setup and hold repair and global routing. The project's
own netlist checks (scan shift through every chain, four-state reset,
switchover trace) are written and pass on interim netlists, and its timing
and layout checks (flat timing, clock insertion, Gray buses, SLVT share,
region fill) are written and run on the placed databases. Each check is
seen to fail on its bad case under `tests/cases/`.

Open:

* The lane's detailed routing does not converge on M2 to M5: 7,198
  violations after the second pass, on the two horizontal layers over the
  deskew storage (run L4). Everything after it is open with it: a clean
  GDS, the routed views, `signoff` on the lane, and all of the top from its
  clock tree on (scan stitching, trees, routing, GDS, `signoff`).
* The project's own checks of flat timing, clock insertion across both
  levels, Gray bus spread, SLVT share and region utilization on the routed
  databases, and the netlist checks on the routed netlists
  (`signoff/pending`).
* The FEC path cannot answer a configuration request at once, because the
  codec offers no substitution point (specification, section 9).
* Idle words can be inserted between codec words in the FEC path; whether
  the codec's far end accepts them is open (specification, section 5).
* A core reset with core_clk stopped throughout leaves the lanes not ready
  until a reset with the clock running (specification, section 10).
* The top's timing at the lane pins waits for the routed lane's views
  (run R1).
* The lane is 21% under its planned 28,000 cells, and the top's own logic
  76% over its 16,000, mostly in the two FEC ports' 6-word output buffers
  (15,544 cells) and `relay_path` (6,995).
* The RTL is not frozen yet: the routed runs that would call for its last
  changes have not been made.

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
| `make relay-place` | the top through detailed placement |
| `make -k signoff` | both levels to GDS, `signoff` on each, and the project's own checks |
| `make check-own-cases CHECK_INPUTS=placed` | each timing and layout check on its bad inputs, which it must reject, on the placed databases |
| `make check-netsim-cases` | each netlist check on its bad inputs; needs the routed netlists |
| `make model` | the Murphi models of the training exchange and the switchover pipeline |

`LANE_ROUTE_PASSES` caps the lane's detailed routing passes (64 by
default). The Makefile has a target for each stage and level. `build/` is a
scratch folder and is never committed.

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
| `runs/` | the runs table and the record of each run that decided something |
