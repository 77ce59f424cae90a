=============================================
L4: lane routing on the scan-sized outline
=============================================

Run L4 took the lane of commit fbee5d7 from synthesis to detailed routing
with ``make lane-final``, 6 threads to global routing and 8 for detailed
routing. The outline is 117.936 x 69.120 um, which holds the netlist at
58.3% as placement starts, scan flops included.

.. image:: images/L4_lane.png

The picture shows the lane after global routing, one colour a region:
receive (north-west), parser (north-east), transmit (south-west) and the
deskew FIFO with the control unit (south-east). The dense strip at the
west end of the receive region is the capture flops with their hold delay
cells.

Trees, chains and repair
------------------------

Late clock arrival at the registers, from the lane's clock port (no
driving cell), after hold repair:

=========== ==================== ==================== =========================
Clock       SS (ps)              FF (ps)              Limit
=========== ==================== ==================== =========================
core_clk    245.4 to 275.0       144.4 to 165.2       595 flat with the top
rx_clk      215.2 to 238.0       124.8 to 141.2       250, skew 80
rx capture  147.3 to 149.7       84.4 to 87.0         short branch, about 120
tx_clk      98.1 to 116.9        58.4 to 78.3         250, skew 80
=========== ==================== ==================== =========================

The 16 chains hold 161 to 590 flops. Hold repair at SS and FF with 10 ps
of margin added 1,289 buffers (2.6% of the area), most of them the 128
capture flops' input hold. Utilization after repair is 67%, and the
regions are 66 to 72% full. After repair on the estimate, setup is +34.6 ps
and hold +10.0 ps; after repair on the global routes, setup is +28.3 ps
and hold +8.1 ps (13 more hold buffers).

Global routing with 0.3, 0.15 and 0.1 of adjustment on M2, M3 and M4 to M5
routed 26,711 nets, 293,709 um, without overflow.

Detailed routing
----------------

Detailed routing did not converge in the time this run had. Its first
passes (64 allowed):

======= ============ ============
Pass    Violations   Time (min)
======= ============ ============
0       19,764       30
1       7,198        50
2       6,189 at 80% 35, stopped
======= ============ ============

Pass 0 put 48,049 um on M2, 92,906 on M3, 81,187 on M4 and only 15,792 on
M5. The violations lie on M2 to M4, mostly end-of-line keep-outs, spacing
and shorts, where the two horizontal layers (M2 and M4) carry every
east-west wire of the deskew storage and the core-side buses. Global
routing's own overflow hides this: with 0.5, 0.3 and 0.2 of adjustment it
overflows by 1 to 3 tracks on M4 over the deskew storage.

A trial in a scratch folder at 50% starting utilization (127.008 x 75.600
um, 57% after repair) still overflowed global routing by 23 tracks on M4
with 0.45, 0.3, 0.15 and 0.2; it was not taken further.

The router was run again from the same global routes with its passes
capped (``LANE_ROUTE_PASSES=1``, which ends after pass 1): 7,198 violations,
the same as the full run's pass 1. That database was filled, extracted and
streamed out with ``make lane-gds`` (commit 852bcf9 for the fill). On the
extracted parasitics, func mode, one corner a session:

====== ============== ============
Corner Setup (ps)     Hold (ps)
====== ============== ============
SS     +29.5          +26.8
FF     +156.7         +6.1
====== ============== ============

These rest on a layout with 7,198 routing violations, shorts among them,
so they are estimates. Not reached in this run: a clean route, the routed
views for the top and ``signoff`` on the lane. The top's flow runs on
views written from the globally routed lane (placement-estimated
parasitics).
