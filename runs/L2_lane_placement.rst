==========================================
L2: lane through detailed placement
==========================================

Run L2 took the lane at ``DESKEW_DEPTH`` 14 (commit e28be34 for the RTL,
539c993 for the flow) from synthesis through detailed placement with
``make lane-place``, 6 threads. Clocks are ideal, because no tree is built
yet; scan flops (SDFH), clock gates, 5% derates and the clock uncertainties
are in.

.. image:: images/L2_lane_placed.png

The regions are fences sized from each unit's area: the receive units in the
north-west, ``ts_parser`` in the rest of the north half, the transmit FIFO
and drive at the south-west, and the deskew FIFO with the control unit in
the south-east.

Setup at SS after detailed placement, from ``placed_timing.txt``:

============================ ========== ======== ====================================================
Group                        WNS (ps)   TNS      Worst path
============================ ========== ======== ====================================================
core_clk (to ports)          +157.6     0        ``u_deskew_fifo/rx_word_data[10]`` to port, 2 levels
core_clk (register)          +210.2     0        ``u_rx_fifo/read_up`` to ``u_deskew_fifo``, 10 levels
rx_clk                       +311.5     0        ``phy_rx_data[92]`` to the capture flop
tx_clk                       +251.9     0        ``u_tx_drive/phy_data[7]`` to port
crossing bounds (500 ps)     +255.8     0        ``tx_fifo`` entry to ``phy_data``
============================ ========== ======== ====================================================

Other figures: die 109.728 x 64.800 um, utilization 57.9% at synthesis,
67.1% with scan flops and 68.4% placed; the regions are 63.9% (receive),
65.9% (parser), 77.1% (transmit) and 77.4% (core) full. SLVT is 23.6% of
cells. 8,492 of 8,568 flops are SDFH; the 62 synchronizer flops and 14
``reset_sync`` flops stay plain. Stage times: synthesis 2 min 7 s, global
placement 104 s, repair 70 s, detailed placement 50 s.

Every clock meets its target of about 5% of the period at placement, so no
RTL path was pipelined. Not checked here: hold (no tree), the Gray bus
spread, IR drop and congestion after global routing. The south regions at
77% are a routing risk to watch at global route.
