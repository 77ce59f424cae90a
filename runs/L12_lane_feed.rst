================================================
L12t: lane scan_clk feeds and shift hold repair
================================================

Trial L12t took run L9's chained database (``11_scan_chains.odb``) through
the scan_clock, tree repair, global routing and the new shift_hold stage
at commit ae4e39f, on 4 threads in a build folder of its own. It was judged
at global routing and not routed further. It answers the lane's shift
hold miss of record S5 (-51.3 ps), which came from global routing's
electrical repair putting repeaters on the scan_clk feed to the rx clock
mux after the trees had been balanced.

Changes
-------

* scan_clk reaches each clock mux over a repeater chain of its own
  (BUFx4f every 45 um on the line from the pin), built before the balance,
  and the feeds with their delay cells are kept from later repair.
* The trees are balanced to the latest mux. With buffered feeds the rx
  tree is now the latest, and the core and tx muxes get the delay cells.
* A stage after global routing (``flow/lane/shift_hold.tcl``) reads the
  shift constraints in a session of its own, repairs shift hold on the
  global routes with 15 ps of margin and reroutes the changed nets
  incrementally. A full reroute instead was tried first and moved the
  clock nets enough to leave -16.1 ps.

Results
-------

The scan_clock stage reported the feeds and the balance as follows::

    scan_clock: rx feed 139.7 um, 4 repeaters
    scan_clock: tx feed 122.9 um, 3 repeaters
    scan_clock: core registers 323.0 ps before, 371.3 ps after 2 buffers, target 368.4 ps
    scan_clock: tx registers 228.2 ps before, 379.7 ps after 6 buffers, target 368.4 ps

The table gives the global routing figures, L9's from its own stage
report.

============================== ================ ================
Global routing, estimate       L9               L12t
============================== ================ ================
func setup                     +9.4 ps          +0.4 ps
func hold                      -12.0 ps         +15.0 ps
shift hold before the stage    not measured     -9.0 ps (TNS -87.9)
shift hold after the stage     \-               -2.6 ps (TNS -5.6)
hold buffers, scan_clock stage 483              1,410
hold buffers, shift_hold stage \-               465
============================== ================ ================

The remaining shift misses run from the receive FIFO's entries to its
read register, 2.6 ps at most. The lane's mean scan_clk insertion at SS
rises from 360 to about 373 ps. The release run's lane (L11, record S6)
was built before these changes and signed off with -14.9 ps of shift hold
at FF, which shows the size of the gap left for this trial to close.

Not done: detailed routing, extraction and sign-off of the trial. Func
setup at global routing fell to +0.4 ps, so the trial's setup after
routing is open.
