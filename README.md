# Sandstone-RTM link-training relay

The relay is the digital core of a four-lane InfiniBand HDR/NDR active-cable
retimer. Eight copies of the hardened partition `lane`, one per PHY lane,
sit in the top level `relay`, which holds the cross-lane deskew controller,
the switchover sequencer, the in-band configuration decoder, the route to
the chip's FEC codec and eight exchange logs in 256x64 SRAMs. It is
implemented on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). Synthesis runs
through OpenROAD-flow-scripts; every later stage is this repository's own
Tcl.

![relay placed, run R1](runs/images/R1_relay_placed.png)

The design is **not signed off**. It has reached detailed placement at both
levels; clock trees, routing, GDS and the sign-off runs are still to come.

## Targets and results

Figures come from the runs named, on the commit given in the runs table
(`runs/runs.rst`). Placement timing uses ideal clocks.

| Target | Limit | Result | Run |
|---|---|---|---|
| Lane throughput, end to end | 106.25 Gb/s | 106.25 Gb/s transparent, 103.95 Gb/s FEC | B3 |
| Lane cells (estimate) | about 28,000 | 22,163 at synthesis | L2 |
| Top cells of its own (estimate) | about 16,000 | 28,159 at synthesis | R1 |
| All levels (estimate) | about 240,000 placed | 205,463 at synthesis (8 x 22,163 + 28,159) | L2, R1 |
| Lane setup at placement, SS | within 5% of the period | core +157.6 ps, rx +311.5 ps, tx +251.9 ps | L2 |
| Top setup at placement, SS | within 5% of the period | top's own paths +11.6 ps; paths at lane pins -477 ps against the pre-tree lane view (open) | R1 |
| Lane utilization | 58% at the floorplan | 57.9% at synthesis, 68.4% placed | L2 |
| SLVT share | at most 25% | 23.6% in the lane | L2 |
| Bench runs | all pass | 10 of 10 at both levels; `switch_hdr` fails at two other simulator seeds (open) | B3 |
| Coverage | 90% lines and branches | 99.43% lines, 99.23% branches | B3 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of 30; 60% of 20 in control (pending) | B3 |
| core_clk insertion and skew | 595 ps, 100 ps | not built yet | |
| rx_clk and tx_clk insertion and skew | 250 ps, 80 ps | not built yet | |
| Gray bus spread | 150 ps, 500 ps | not measured yet | |
| Static IR drop | 2% per rail | not run yet | |
| Hold at SS and FF | no violation | not run yet (no tree) | |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
protocol models (`make model`), the RTL of both levels at full size, the
bench and its reference model, the constraints of both levels in both modes,
synthesis of both levels and placement of both levels on designed
floorplans.

Open: clock trees, scan stitching and the chain simulation, routing, GDS,
hand-off views after routing, the whole `signoff` run at both levels, and
the project's own scripts for flat timing, Gray bus spread, the netlist
trace of the switchover and the four-state reset simulation. Also open:

* The FEC path cannot answer a configuration request at once, because the
  codec offers no substitution point (specification, section 9).
* The control mutants score 60% against 70% (`signoff/pending`, run B3).
* At the HDR drain rate a codec burst can still overfill a transmit FIFO;
  the bench shows it at two simulator seeds other than sign-off's (run B3).
* The top's timing at the lane pins waits for lane views written after the
  lane's clock tree (run R1).
* The lane is 21% under its planned 28,000 cells (specification, section
  13.4, run L1), and the top's own logic 76% over its 16,000, mostly in the
  two FEC ports' 6-word output buffers (15,544 cells) and `relay_path`
  (6,995).

## Using it

The tools are those installed on the machine: `signoff` (the project's
sign-off command, which the project needs and does not contain), Yosys,
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator and Icarus.
Rumur (Debian package `rumur`) runs the protocol models.

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command that `.ci/run` calls: bench and mutants, the lane through placement with its checks, early sign-off of both levels |
| `make bench` | the bench on the RTL, through `signoff` |
| `make lane-place`, `make relay-place` | each level through detailed placement |
| `make lane-views` | the lane's abstract and timing views for the top |
| `make model` | the Murphi models of the training exchange and the switchover pipeline |

The Makefile has a target for each stage and level. `build/` is a scratch
folder and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the bench `relay_tb` and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | the floorplan checks |
| `signoff/` | the sign-off configurations and locked limits |
| `doc/` | specification, interface, review table, protocol models, integration notes |
| `runs/` | the runs table and the record of each run that decided something |
