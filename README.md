# Sandstone-RTM link-training relay

The relay is the digital core of a four-lane InfiniBand HDR/NDR active-cable
retimer. Eight copies of the hardened partition `lane`, one per PHY lane,
sit in the top level `relay`, which holds the cross-lane deskew controller,
the switchover sequencer, the in-band configuration decoder, the route to
the chip's FEC codec and eight exchange logs in 256x64 SRAMs. It is
implemented on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). Synthesis runs
through OpenROAD-flow-scripts; every later stage is this repository's own
Tcl.

The design is **not signed off**. The lane's sign-off on layout L22 says
**SIGNOFF PASS lane** (27 passed, run S20a, the figures of S19a). The
top's last sign-off, on layout R27 (commit aad2727), says **SIGNOFF FAIL
relay** (run S19: 25 passed; failed: routing and DRC at the core_clk
trunk's wide M4 wires; open: lvs and constrained, each on its listed
row). The figures below are R27's and S19's unless a row names another
run.

At commit ca970d8 both levels were built again from synthesis by one run
of `make` each at the default 12 threads (record S20,
`runs/S20_views_layout.rst`): the lane L22, and the top R29 with the
trunk's rule of three times the default width on M5 to M7 and the
default width on M4, on L22's views, which now take the constraints'
driving cell out of the inputs' checks and come with a min view of the
earliest clock-to-output for the top's hold analysis. R29 ended its
final stage with func setup +12.9 ps at SS, func hold +11.2 ps and shift
hold +0.7 ps at FF on its own timing, and 0 router violations. **R29 has
not been signed off and the project's own checks have not run on it**,
so no row below gives its figures; whether it meets the flat core_clk
insertion and skew is not known (its global-route estimate puts the
clocks about 20 ps later than R27's). R27 is the last top layout that
was signed off.

![top level after detailed routing and its ECO, patch and resize stages, run R29](runs/images/R29_relay_routed.png)

## Targets and results

Each figure names its run; each run's commit is in the runs table
(`runs/runs.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput, end to end | 106.25 Gb/s | 106.25 Gb/s transparent, 106.25 Gb/s FEC (codec stalls of 8 cycles every 250, and 2-word phase wander, beside it) | B11, S19a |
| Lane cells (estimate) | about 28,000 | 22,181 at synthesis, 20,684 by sign-off's count (buffers and ties aside), 28,511 placed | L21, S19a |
| Top cells of its own (estimate) | about 16,000 | 34,961 at synthesis, 31,849 by sign-off's count (buffers and ties aside); 31,335 hold buffers placed after the trees | R27, S19 |
| Lane outline | at most 8,200 um2, 58% as placement starts, 1.7 to 1 | 117.936 x 69.120 um, 8,151.7 um2 | L21, S19a |
| Top outline | at most 117,400 um2 | 327.618 x 358.290 um, 117,382 um2 | R27, S19 |
| Lane setup and hold, extracted | met in func and shift at SS, TT and FF | met: func setup +10.8 ps at SS; func hold +11.5 ps at FF; shift hold +28.8 ps at SS, +2.4 ps at FF | L21, S19a |
| Top setup and hold, extracted | met in func and shift | met: func setup +4.1 ps at SS; hold +3.0 ps at FF in both modes; 40 lane chain outputs unconstrained in shift mode (open) | R27, S19 |
| Flat timing across both levels | met | setup -59.3 ps (core_rst_n into the lanes' reset synchronizers, 8 endpoints); hold at FF -2.9 ps in shift mode (7 endpoints: 6 top to `u_lane1`, 1 output port) and -2.5 ps in func mode (1 endpoint, lane to top); hold at SS met (+25.3 ps func, +16.2 ps shift) (open) | S19 own checks on R27 |
| Lane routing | no violation | 0 | L21, S19a |
| Top routing | no violation | 40 violations, all on the core_clk trunk's nets at M4 (24 Rect_Only, 16 Short with the lanes' M4 pin shapes) (failed); 1,091,489 um of wire | R27, S19 |
| DRC | no class beyond a stock block's | lane: pass on the 36 of 84 windows drawn; top: 8 markers on 238 of 1,188 windows, all at the trunk's wide M4 wires: M4.W.3 (6) and M4.AUX.3 (2) (failed); 163,616 markers in the 21 rules that stock blocks break too | S19a, S19 |
| LVS | clean | lane: pass; top: only the 992 n-well findings that the command reports on the full top, where the project's own check finds every lane n-well strip tapped (open, records S3 to S19) | S19a, S19 |
| Antennas | none | not judged: ASAP7's LEFs carry no antenna rules | S6 |
| Slew and capacitance | library limits | met at both levels, lane inputs against their views included | S19a, S19 |
| Static IR drop | 1.6% in the top, 0.4% in the lane | lane 0.314%; top 1.137%: VDD 1.119% (7.83 mV at u_lane6), VSS 1.137% (7.96 mV at u_lane1) | S19a, S19 |
| Lane views against flat timing | within a few ps | up to 325.4 ps apart (open), at the resets and scan inputs, whose bounds ignore clock latency; the data inputs within a few ps on average (setup at SS -5.1 ps at `tx_word_data`, hold at FF +2.7 ps) | S19 own checks on R27 |
| core_clk | 595 ps and 100 ps, flat over both levels; port registers within 5% of the period | met: 573.8 ps insertion and 85.1 ps skew flat, the top's registers 494.5 to 563.7 ps and the lanes' flops 488.7 to 573.8 ps; port skew 35.5 ps at FF (31.4 ps at SS) against 44.44 ps; clock pin slew 57.4 ps at TT against 60 ps | S19 own checks on R27, S19 |
| rx_clk and tx_clk | 250 ps, 80 ps skew | 210.0 ps, 48.6 ps with the capture branch | S19 own checks on R27 |
| scan_clk, flat | one window | 195.7 ps spread (reported, no limit) | S19 own checks on R27 |
| Gray pointer buses | 500 ps, 150 ps spread | 249.5 ps, 121.3 ps spread | S19 own checks on R27 |
| SLVT share | at most 25% a level | lane 19.9%, top 6.1% | S19 own checks on R27 |
| Lane regions | at most 85% | 66.5 to 71.6% | S19 own checks on L21 |
| Scan | full, chains of at most about 600 | shift simulated through all 16 lane and 152 top chains | S19 own checks on R27 |
| Four-state reset | no unknown control output after reset | 0 of 11 lane and 0 of 92 top ports unknown, RTL and netlists | S19 own checks on R27 |
| Switchover, traced in the netlists | same core cycle, at most 3 cycles | 2 stages in all eight lanes and `relay_path` | S19 own checks on R27 |
| Power | (no limit) | lane 11.15 mW on its workload; top 140.5 mW, with each lane at its own sign-off figure and the SRAMs at their Liberty power (an estimate) | S19a, S19 |
| Bench runs | all pass | 32 of 32 (12 runs) | B11, S19 |
| Coverage | 90% lines and branches | 99.54% lines, 99.38% branches | B11, S19 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% of 30, 70% of 20 in control; 10 survivors, three of them in the read-rate count (record B11) | B11, S19 |
| Sign-off | SIGNOFF PASS | lane **SIGNOFF PASS** (L21, S19a); top **SIGNOFF FAIL relay** on R27 (S19: failed routing and DRC at the trunk's M4 wires; open constrained and the LVS n-wells, both listed) | S19a, S19 |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
protocol models (`make model`), the RTL of both levels at full size, the
bench and its reference model, the constraints of both levels in both
modes, the whole flow of both levels to GDS with an ECO stage on each
routed database (`make lane-eco`, `make relay-eco`) and the top's patch
stage after it (`make relay-patch`) with the resize stage after that
(`make relay-resize`), and the hand-off views (`make
handoff`). The lane is closed at SIGNOFF PASS (layout L21, run S19a):
timing in both modes at every corner, slew, routing, DRC, LVS, grid,
clock trees, power and IR drop. The FEC path carries 106.25 Gb/s a
lane, as the transparent path does (bench, record B11). Configuration
requests on lane 0 are answered through a host lane's recovery and the
group's realignment (record B10). A backlog in the transparent path
drains with HDR applied while the lanes still run at the NDR rate, and a
receive lane released just behind a marker waits for the next one, each
with bench checks that fail on the RTL before the mend (record B11). At
the top, on R27 (S19), slack in both modes at every corner, slew and
capacitance, clocks (port skew and clock pin slew), grid, power, IR
drop, crossings, gate-level simulation, coverage and mutants pass at
sign-off. The flat core_clk insertion and skew are met (573.8 ps and
85.1 ps), and so is flat hold at SS in both modes. The project's own
checks passed on L21 and R27 (record S19) for the clocks, Gray buses,
SLVT share, region fill, scan shift, four-state reset, the switchover
trace, n-well taps, the lane floorplan and the merged lane views' cases,
and each check is seen to fail on its bad case under `tests/cases/`.

Open (an item that a sign-off row or an own check holds has its figure
in `signoff/pending`; runs L21 and R27, record S19, unless it says
otherwise):

* The top's routing and DRC at the core_clk trunk: the trunk's seven
  nets took a non-default rule of twice the default width and spacing on
  M4 to M7 on R27. On M4 that width is an even multiple
  of the minimum, which the kit forbids (M4.W.3), and where a wide M4
  wire meets the narrow stub at a lane's M4 pin it bends (M4.AUX.3) and
  overlaps the lane's pin shapes (16 shorts and 24 Rect_Only findings in
  the sign-off's routing check). These are failures of run S19, not
  listed rows. The flow's rule now keeps M4 at the default width and
  takes three times it on M5 to M7; tried on the trunk's nets alone
  (trial R27b) and laid out in R29 (0 router violations, record S20),
  it has not been through the deck or signed off.
* Top shift constraints: 40 lane chain outputs (chains 0, 1, 2, 4 and 5
  of each lane end on the lane's rx or tx flops) are unconstrained in
  shift mode, because the lanes' views are of func mode and shift mode
  holds the rx and tx clock ports at 0. A lane view merged with the
  lane's shift-mode arcs times them, but then 1,088 lane inputs count as
  unconstrained, so that view serves only the top's ECO stage (record
  S12). Feeding the lanes' rx and tx clock pins from the top's muxed
  clock in test mode is the next step, an RTL change not begun.
* Flat timing: the core_rst_n bound into the lanes' reset synchronizers
  (-59.3 ps); hold at FF in shift mode (-2.9 ps on 7 endpoints: six from
  `u_relay_path` into `u_lane1`'s transmit buffer, which the views time
  with an ideal clock port, so that the patch stage's 4 ps margin at the
  lanes' inputs fell short there, and the output
  `fec_h2c_out_data[510]`, whose budget in the flat netlist counts from a
  lane flop that the mean-arrival reference picks there) and in func mode
  (-2.5 ps from `u_lane6`'s `log_entry[25]` into `g_log[6]`, where the
  views' clock-to-output arcs read about 6 ps optimistic for hold at FF;
  the cause of that was not traced).
* The lane's views differ from flat timing by up to 325.4 ps, at the
  resets and scan inputs, whose 500 ps bounds in func mode ignore clock
  latency where the views count the lane's clock insertion.
* The top holds 31,335 hold buffers; the 25 ps hold margin also applies
  to every chain hop, since the top's chains are stitched before the
  trees (22,482 of R24's 31,463 were on the hops; R27's were not
  counted by kind).
* The top's LVS n-well finding on the full top only, where the project's
  own check (`make check-nwell`) finds every lane n-well strip tapped
  (records S3 to S19).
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
  119% over its 16,000 (34,961 at synthesis), mostly in the two FEC
  ports' 6-word output buffers and `relay_path`, which holds lane 0's 5
  kept words for the rejoin and counts the transmit lanes' reads.

Weaknesses known and not mended (bench probes and reading, records S13 and S15 to S19, and B10 and B11):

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
* The backlog checks at HDR (record B11) run with the lane clocks at the
  NDR rate only; a backlog at the HDR lane rate, and at the largest skew,
  where an 11-cycle ready-low leaves the earliest lane's deskew FIFO 3
  entries from full while the backlog drains, has no directed test. A
  probe outside the bench ran `leave_fec_backlog` at the largest skew on
  commit 76cdfb1's RTL and passed at seeds 1 to 6 (record S15).
* On the RTL before the backlog mend the new checks fail by timing: each
  of the four receive resets of `backlogs_at_hdr` failed in about half of
  its tries, and the two bit slips only at seeds 1 and 5 of 8, so some
  seed could pass all of them on a faulty RTL. The checks count lost
  words and `ERRORS` bits, with no bound on how long a backlog lasts: on
  that RTL, seed 3 held one for 1,337 cycles without an overflow, which
  alone would pass (record B11).
* The check of a receive release behind a marker (`releases_behind_marker`)
  assumes that its read is served before the lane can lock on the next
  marker (57 to 72 cycles against about 90); a slower answer would fail
  it on a correct RTL (record B11).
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
* The lane's ECO leaves out of its shift hold repair the endpoints whose
  func setup slack is under 40 ps and whose hold is met (107 on L20), so
  L20's shift hold at FF is +2.4 ps, against +11.7 ps on L19 (record
  S17). Lane global routing leaves overflow in the gcell column where
  both straps of an M5 pair fall (219 edges on L20), reported and not
  fatal; detailed routing cleared it.
* The lane's views are written with an ideal transition at its clock
  ports, where the top gives the lanes' clock pins 11 to 43 ps; 30 ps
  moves the views' checks and arcs by about 1.5 ps at FF (record S20,
  section 1.3). The patch stage's 4 ps margin at the lanes' inputs in
  shift mode covers it there, and nothing covers it elsewhere.
* The min view moves each output's arcs by the difference between its
  earliest and latest arrival over all its paths, so an output with arcs
  from two clocks reads early for hold on the later clock's arc (record
  S20, section 2).
* make goes by file dates, so a clean checkout builds both levels from
  synthesis, and every top stage depends on `flow/relay/relay.mk`, so a
  change there rebuilds the top from its floorplan.
* The resize stage repairs setup only; on R27 it had nothing to resize
  (record S19).
* The tree stage balances the lanes' pins against the top's registers
  on the clock estimate, which does not see the trunk's non-default
  rule; on R27 the lanes' pins came out within 4.4 ps of each other
  after detailed routing, on one layout only (record S19).
* The grids of record S18 were compared on an estimate whose top cells
  draw OpenSTA's power at the default input activity, not the sign-off's
  workload; sign-off's IR check ran on the chosen grid only (R26 and R27).
* A clean build at 6 and 4 threads laid out a different top from the
  12-thread build of record S17; which stage differs was not found. The
  lane's global placement and the top's synthesis gave the same result at
  6 and 12 threads (record S18).
* Ten mutants of the top's run survive (6, 12, 21, 22, 95, 97, 98, 99,
  107 and 108; record B11). Three are in the read-rate count of
  `relay_path` (21, 22 and 107: the block boundary inverted for the
  block's first level, the block counter's low bit inverted, destination
  0's write count cleared in every cycle): the bench has no
  check that tells the NDR-rate pacing limit from the HDR-rate one while
  a backlog still drains, and no better test was written in this round.
  The others are B10's survivors or read as there; 108 (an underrun
  masked while the FIFO reads) and the lane's own eight survivors of
  run S17a were not read against the documents.
* The 12 bench runs simulate 153.2 us, 42 s together in the top's
  sign-off, over the 40 s that the sign-off command suggests for all runs
  (record B11).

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
| `make lane-views` | the lane's abstract and timing views for the top, one corner and mode a session: each data input's setup and hold checks moved by the lane's derates, which the timing model leaves out (record S19), and by the delay of the constraints' driving cell, which it counts in; beside each view a min view under `min/`, whose output arcs are the earliest clock-to-output, which the top's stages read for hold (record S20) |
| `make relay-place`, `make relay-gds`, `make relay-views` | the top through detailed placement, to GDS, or its abstract, SDC and Liberty views |
| `make relay-eco` | the top's ECO stage on the routed database, in the chain before the final stage: slew and setup repair by sizing and buffering, then hold in both modes, and a route of the changed nets in a session of its own that restarts after DRT-1231 (record S10) |
| `make relay-patch` | first a buffer beside each register clock pin over 75 ps of slew at SS, then a buffer at each endpoint that still misses hold after the ECO stage, and in shift mode at each lane input under 4 ps of hold, each routed and timed on a new extraction, at most two hold rounds, which end when a round changes no net; with nothing to mend it passes the ECO stage's database on; a lane input gets its buffer ahead of the pin (records S15 to S17 and S19) |
| `make relay-resize` | after the patch stage, on a new extraction: when func setup at SS is under 0 ps, cells on the failing paths are resized (no buffer added or removed) to a margin of 5 ps, their nets routed, and both modes timed again; otherwise it passes the patch stage's database on to the final stage (record S18) |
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
build. In record S17 the lane took about 4 h from synthesis to its views
at 12 and then 5 threads, with two ECO runs stopped and one replaced;
the top's stages ran in pieces between the lane's, at 3 threads to the
tree and 10 to 12 after it (24 minutes of global routing, 22 of detailed
routing, 27 the ECO stage, 21 the patch stage, 10 the final stage with
the views); the lane's sign-off took 57 minutes at -j 3 and the top's 53
minutes at -j 11 beside the own checks. In record S18 the lane took 1 h 14 min from synthesis to
its views at 12 threads (17 minutes of global routing, 20 of detailed
routing, 21 its ECO stage), and its sign-off 53 minutes at -j 3 beside
the top's build; the top's stages at 12 threads took 21 minutes of
global routing, 19 of detailed routing, 62 the ECO stage, 40 the patch
stage, 24 the resize stage and 7 the final stage. In record S19 the top
took 3 h 6 min from an empty folder to its views at 12 threads, beside
the lane's sign-off and a CI dry run (6 minutes of global placement, 27
of global routing, 31 of detailed routing, 67 the ECO stage, 23 the
patch stage, 4 the resize stage and 7 the final stage); the lane's
sign-off took 61 minutes at -j 3 beside the top's build, and the top's
53 minutes at -j 11 beside the own checks.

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
