==========================================
R1: top level through detailed placement
==========================================

Run R1 took the top from its synthesized netlist (commit e28be34 for the
RTL) through detailed placement with ``make -f flow/relay/relay.mk
relay-place``, 4 threads, with the lane's abstract and Liberty views
written from the lane's placed database (run L2). Clocks are ideal.

.. image:: images/R1_relay_placed.png

The floorplan follows the lane outline of 109.728 x 64.800 um. The die is
303.642 x 341.010 um, the channels between lanes are 11.856 to 11.904 um,
the middle band is 81.96 um wide and the FEC bands 22 um tall. Lanes 4 to 7
are mirrored (MY), the SRAM columns meet 0.027 um off the die's centre line,
and ``scripts/check_floorplan_relay.tcl`` passes all 89 of its rules. The
standard cells take 4,982.6 um2, 12.6% of the core that the macros leave
free; 66.1% of the core is covered with the macros. A trial global route in
a scratch folder gave no overflow (16.9% usage).

Setup and hold at placement, SS for setup and FF for hold:

============================ ============ ============ =========================================
Paths                        Setup WNS    Hold WNS     Note
============================ ============ ============ =========================================
top register to register     +11.6        +15.3
top to lane pins, core_clk   -477.1       -870.5       lane view with pre-tree clock arcs
PHY receive into the lanes   -340.9       \-           lane view with pre-tree clock arcs
PHY transmit from the lanes  +433.7       -97.2        lane view with pre-tree clock arcs
============================ ============ ============ =========================================

The tool's own line for the worst path shows the cause::

    863.8 ^ u_lane7/core_clk (lane)
   -951.2  -87.4   macro clock tree delay
   -141.8 -229.2   library setup time

The lane's Liberty view was written before the lane has a clock tree, so
its clock arcs carry the delay of an unbuffered clock net with some 8,500
sinks (1.9 ns on core_clk and 1.4 ns on rx_clk). Every failing path starts
or ends at a lane pin; the top's own paths meet both targets. The repair
step also upsized 247 cells chasing these arcs. The figures at the lane pins
are therefore not a verdict on the top. The fix is a lane view written after
the lane's clock tree, which is the next stage of the flow; it is open. Also
open: hold into the SRAM data pins at FF (-16.6 ps on 471 pins, for hold
repair after the tree), DRC of the M5 to M8 via stacks, and IR drop.

Stage times: floorplan 25 s, pins 1 s, grid 5 s, global placement 407 s,
repair 186 s, detailed placement 205 s.
