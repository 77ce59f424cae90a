# Sandstone-RTM link-training relay

The relay is the digital core of a four-lane InfiniBand HDR/NDR active-cable
retimer. Eight copies of the hardened partition `lane`, one per PHY lane,
sit in the top level `relay`, which holds the cross-lane deskew controller,
the switchover sequencer, the in-band configuration decoder, the route to
the chip's FEC codec and eight exchange logs in 256x64 SRAMs. It is
implemented on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). Synthesis runs
through OpenROAD-flow-scripts; every later stage is this repository's own
Tcl.

![top level after detailed routing, run R7](runs/images/R7_relay_routed.png)

The design is **not signed off**. The last sign-off run, S5, judged the
lane of run L9 (commit 998b522) and the top of run R7 (commit d37901f),
the first top built on the routed lane's own views. The lane is SIGNOFF
OPEN, with a shift-mode hold miss of 51 ps into its receive buffer's
synchronizers, one func-mode hold miss of 14 ps and 11 slew pins left; its
power and IR drop are now judged and pass. The top is SIGNOFF OPEN too,
every miss listed: hold misses of a few ps at its codec ports, the 500 ps
bound on the lanes' scan outputs, slew on long nets to the far lanes,
static IR drop (1.88%), the LVS n-well finding that the project's own
check contradicts, and the lane's OPEN verdict. Top-to-lane hold in func
mode is now met flat, and core_clk reaches 598.8 ps against 595 ps with
122.4 ps of flat skew (S4: 646.9 and 227.0 ps). Unless a row says
otherwise, the figures below come from runs L9, R7 and S5. The flow at the
head of main has two changes since those runs, each judged on a trial
and listed under open below.

## Targets and results

Each figure names its run; each run's commit is in the runs table
(`runs/runs.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput, end to end | 106.25 Gb/s | 106.25 Gb/s transparent, 103.90 Gb/s FEC | S5 |
| Lane cells (estimate) | about 28,000 | 22,163 at synthesis, 20,675 by sign-off's count (buffers and ties aside) | L9, S5 |
| Top cells of its own (estimate) | about 16,000 | 28,418 at synthesis, 66,425 placed with taps, 18,167 of them hold buffers | R7 |
| Lane outline | at most 8,200 um2, 58% as placement starts, 1.7 to 1 | 117.936 x 69.120 um, 8,151.7 um2 | L9, S5 |
| Top outline | at most 117,400 um2 | 327.618 x 358.290 um, 117,382 um2 | R7 |
| Lane setup and hold, extracted | met in func and shift at SS, TT and FF | setup +40.4 ps; func hold -14.1 ps at FF (one scan hop); shift hold -51.3 ps (12 to 14 endpoints, rx-side synchronizers) (open) | S5 |
| Top setup and hold, extracted | met in func and shift | setup met apart from the scan outputs' 500 ps bound (-115.7 ps on 72 ports); func hold -6.9 ps at FF (45 endpoints, `relay_path` into the north codec port's queue); shift hold -7.0 ps at SS (1) and -6.9 ps at FF (50) (open) | S5 |
| Flat timing across both levels | met | setup -29.9 ps (9 endpoints); func hold -14.1 ps at FF; top to lanes +19.1 ps in func at FF (S4: -129.2 ps); shift hold -69.8 ps at SS, -62.0 ps at FF (open) | S5 |
| Lane routing | no violation | 0 after seven passes | L9, S5 |
| Top routing | no violation | 0 after seven passes | R7, S5 |
| DRC | no class beyond a stock block's | lane: pass; top: pass on the 238 windows drawn, 98,109 markers in 20 rules that stock blocks break too | S5 |
| LVS | clean | lane: pass; top: only the 992 n-well findings that the command reports on the full top, where the project's own check finds every lane n-well strip tapped (open, record S3) | S3, S5 |
| Antennas | none | not judged: ASAP7's LEFs carry no antenna rules | S5 |
| Slew and capacitance | library limits | lane 11 pins over 0.32 ns (S4: 220); top 125 pins (S4: 204), worst 0.613 ns on the unbuffered nets from `relay_path` to the far lanes' `tx_word_data` pins (open) | S5 |
| Static IR drop | 1.6% in the top, 0.4% in the lane | lane 0.278% VDD, 0.256% VSS at its 7.68 um straps; top 1.878% VDD, 1.815% VSS fed at the bump sites, now counting each lane's own 10.68 mW (S4: 1.737% and 1.791%) (open) | S5 |
| Lane views against flat timing | within a few ps | up to 325.0 ps apart (open): outputs' setup within 4.7 ps; inputs that the top drives through slow nets up to 272.7 ps optimistic; the scan outputs' bound counts the lane's clock insertion in the view only | S5 |
| core_clk | 595 ps and 100 ps, flat over both levels | 598.8 ps insertion, 122.4 ps skew flat (open); lane pins matched within 4.6 ps at 259 to 264 ps | S5, R7 |
| rx_clk and tx_clk | 250 ps, 80 ps skew | 212.7 ps, 52.0 ps with the capture branch | S5 |
| scan_clk, flat | one window | 215.7 ps spread (S4: 327.8 ps; reported, no limit) | S5 |
| Gray pointer buses | 500 ps, 150 ps spread | 233.6 ps, 76.5 ps spread | S5 |
| SLVT share | at most 25% a level | lane 20.5%, top 8.1% | S5 |
| Lane regions | at most 85% | 65.1 to 69.2% | S5 |
| Scan | full, chains of at most about 600 | shift simulated through all 16 lane and 152 top chains | S5 |
| Four-state reset | no unknown control output after reset | 0 of 11 lane and 0 of 92 top ports unknown, RTL and netlists | S5 |
| Switchover, traced in the netlists | same core cycle, at most 3 cycles | 2 stages in all eight lanes and `relay_path` | S5 |
| Power | (no limit) | lane 10.68 mW on its workload; top 133.0 mW, with each lane at its own sign-off figure and each SRAM at 3.16 mW (S4: 47.1 mW without the lanes) | S5 |
| Bench runs | all pass | 10 of 10 | S5 |
| Coverage | 90% lines and branches | 99.44% lines, 99.25% branches | S5 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of 30, 80% of 20 in control; 6 survivors, each read against the documents in record B7 | B7 |
| Sign-off | SIGNOFF PASS | lane SIGNOFF OPEN (slack, slew listed); top SIGNOFF OPEN (slack, slew, IR drop, LVS n-wells and levels listed), 24 passed | S5 |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
protocol models (`make model`), the RTL of both levels at full size, the
bench and its reference model, the constraints of both levels in both
modes, the whole flow of both levels to GDS, and the hand-off views
(`make handoff`). The lane's routing, DRC, LVS, clock trees, power and IR
drop are closed (runs L9 and S5), as are the top's routing, crossings,
power and the command's clock checks (clock pin slew and port skew). The project's own checks pass on the routed files for the Gray
buses, SLVT share, region fill, scan shift, four-state reset, the
switchover trace, n-well taps and the lane floorplan, and each check is
seen to fail on its bad case under `tests/cases/`.

Open, each with its figure in `signoff/pending`:

* Lane shift hold: global routing's electrical repair put two repeaters
  on the scan_clk feed to the rx clock mux (L9). Trial L10 left the feed
  alone and repaired shift hold with 30 ps of margin: func hold closed,
  but the feed's slew reached 0.435 ns and shift hold still missed by 56
  ps at the transmit buffer's synchronizers (record L9). The flow keeps
  the margin and repairs the feed again as in L9; the feed needs repeaters
  of its own in the scan_clock stage, and shift hold a repair after global
  routing.
* core_clk flat: 598.8 ps and 122.4 ps. The top's registers spread over
  122 ps because the tree builder hung some leaves up to 142 um from their
  branch (trial R7b). Moving them took the spread at the tree stage from
  128.4 to 88.0 ps (trial R7c); that change is in the flow since R7 and
  has not been through layout. The lane's own core tree spreads over
  about 70 ps inside its clock-gated branches, against the plan's 50 ps.
* Top hold and flat shift hold; the top's 500 ps bound on the lanes' scan
  outputs (-115.7 ps; a false path was tried and reverted, record S4).
  That miss is the lane view's: flat, the same ports have +194.2 ps,
  because the bound ignores clock latency, which the view folds into its
  clock-to-output arcs (record S5).
* The lane's views differ from flat timing by up to 325 ps (record S5):
  their input checks are single values without derating, so inputs that
  the top drives through slow nets look far better in the top's own
  timing than flat. This hides the flat core_rst_n miss (-29.9 ps, +66.1
  ps in the view) from the top's sign-off.
* The top holds 18,167 hold buffers, 45% of them on its own chain hops,
  since its chains are stitched before the trees (record R7).
* Slew at the top on the long nets from `relay_path` to the far lanes'
  `tx_word_data` pins (an INVx2 over about 180 um).
* The top's static IR drop, worst beside the east lanes' row ends.
* The top's LVS n-well finding on the full top only, where the project's
  own check (`make check-nwell`) finds every lane n-well strip tapped
  (record S3).
* The ECO stage stays outside the chain: a lane ECO trial showed that its
  incremental route still passes over the whole lane (record L9).
* The release run of a clean `make signoff` and `make handoff` was not
  made.
* The FEC path cannot answer a configuration request at once, because the
  codec offers no substitution point (specification, section 9).
* Idle words can be inserted between codec words in the FEC path; whether
  the codec's far end accepts them is open (specification, section 5).
* A core reset with core_clk stopped throughout leaves the lanes not ready
  until a reset with the clock running (specification, section 10).
* The lane is 21% under its planned 28,000 cells, and the top's own logic
  77% over its 16,000, mostly in the two FEC ports' 6-word output buffers
  and `relay_path`.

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
| `make -k signoff` | both levels to GDS with their views, `signoff` on each, and the project's own checks; `signoff run signoff/NAME.toml --record` writes `runs/signoff.csv` |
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
The lane of run L9 took about 25 minutes to global routing and 41 minutes
of detailed routing on 8 threads (12.2 GB at the router's peak); the top
of run R7 about 2.6 hours from synthesis on 6 threads, 81 minutes of it
detailed routing. The sign-off runs of record S5 took 36 minutes at -j 6 for the lane and
68 to 73 minutes at -j 10 to 12 for the top.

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
