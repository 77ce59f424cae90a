=========================================
S5: sign-off of runs L9 and R7
=========================================

Record S5 ran ``signoff`` 1.6d with ``--record`` on the lane of run L9
and the top of run R7, and the project's own checks on the same files.
R7 is the first top built on the routed lane's own views (from L9's
final database, one corner a session), not on an early view.

Lane
----

The first run (configuration of commit 998b522) said ``SIGNOFF FAIL lane
(not signed off): 23 passed; failed: power, ir; open: slack,
electrical``. Power and IR drop failed only on their pending rows: with
each lane's scan_clk pin held low in func mode (specification, section
15, change 3), the command now takes the workload, and both checks pass.
The rows were removed (committed in 6ff3ffc), and the second run of the
same files, with ``--record``, said ``SIGNOFF OPEN lane (not signed off): 25 passed; open:
slack, electrical``. It took 36 minutes at -j 6.

============ ========= ================================================================
Check        Verdict   Figure
============ ========= ================================================================
power        pass      10.68 mW on the workload at TT (2.09 mW clock)
ir           pass      0.278% on VDD and 0.256% on VSS (1.94 and 1.79 mV) against 0.4%,
                       at the 7.68 um strap pitch of run L8
slack        open      setup +40.4 ps; func hold -14.1 ps at FF and -5.8 ps at TT on one
                       scan hop (``u_ts_parser/out_data[36]`` into a deskew entry's scan
                       input); shift hold -51.3 ps at SS (12 endpoints), -50.9 and -51.3
                       ps at TT and FF (14), ``u_rx_fifo/read_gray`` into its rx-side
                       synchronizer first stages
electrical   open      11 pins over 0.32 ns at SS, all in ``u_deskew_fifo``, worst 0.332
                       ns (S4: 220)
clocks       pass      port skew 58.8 ps against 60.2 ps; clock slew 42.1 ps at TT
drc          pass      36 of 84 windows drawn, no marker outside the rules that stock
                       blocks break
lvs, routing pass      \-
============ ========= ================================================================

The shift hold miss has one cause. Global routing's electrical repair,
with ``test_mode`` lifted, took the scan_clk feed to the rx clock mux for
a long data net and put two repeaters on it, so in shift mode the rx
registers came about 110 ps after the core registers that launch into
their synchronizers. The lane repairs shift hold only at its scan_clock
stage, before that. Trial L10 (record L9) left the feed out of that
repair and raised the scan_clock stage's margin to 30 ps: func hold
closed, but the unbuffered feed missed slew and shift hold still missed.
The margin stays in the flow; the feed's exclusion was taken out again.

Top
---

The first run (configuration of commit 487efb3, -j 10) said ``SIGNOFF
FAIL relay (not signed off): 23 passed; failed: clocks; open: ir, lvs,
slack, electrical, levels``, in 68 minutes. The clocks check failed only
on its pending row: the codec port skew and the clock pin slew now pass
(port skew 76.6 ps, within the command's window for ports beside macros;
clock slew 48.1 ps at TT against 60). The row was removed, the other rows brought up to date, and the same
files were signed off again (see the end).

============ ========= ================================================================
Check        Verdict   Figure
============ ========= ================================================================
crossings    pass      8 of 8, with the shift-mode reset entry of record S4
clocks       pass      clock slew 48.1 ps at TT (S4: 74.1 ps)
power        pass      133.0 mW at TT: 110.7 mW in the macros, which are the eight lanes
                       at their own sign-off figure (10.68 mW each, judged for the first
                       time) and the eight SRAMs at 3.16 mW each
slack        open      scan_out bound -115.7 ps (72 ports; S4 -160.9); func hold -6.9 ps
                       at FF (45 endpoints, ``u_relay_path/fec_write_data`` into the
                       north codec port's queue entries; S4 -53.4 ps on 487, top to
                       lanes); shift hold -7.0 ps at SS (1, ``fec_c2h_in_data[29]``) and
                       -6.9 ps at FF (50; S4 -68.0 ps at SS on 107)
electrical   open      125 pins over 0.32 ns at SS, 18 at TT (S4: 204 and 70), worst
                       ``u_relay_path/_7910_/Y`` at 0.613 ns, an INVx2 driving lane 7's
                       ``tx_word_data`` pin about 180 um away
ir           open      1.878% on VDD and 1.815% on VSS (13.1 and 12.7 mV), worst at the
                       east lanes' load points; S4's 1.737% and 1.791% did not count the
                       lanes' own power
lvs          open      the 992 n-well findings only (row starting 'tool:')
drc          pass      238 of 1,188 windows drawn; 98,109 markers in 20 rules that stock
                       blocks break too, none in another rule
routing      pass      0 violations, 0 opens of 61,340 signal nets
levels       open      the lane's run says OPEN
============ ========= ================================================================

The top-to-lane hold miss of S4 is gone: its trees were balanced to the
routed lane's views, written one corner a session from L9's final
database. The remaining hold misses are a few ps on the codec ports.

Project's own checks
--------------------

=================== ======= ======================================================================
Check               Verdict Figures
=================== ======= ======================================================================
flat timing         fail    setup -29.9 ps (9 endpoints, core_rst_n into the lanes' reset
                            synchronizers against its 500 ps bound); func hold -14.1 ps at FF (53, the lane's
                            scan hop in each copy and the top's codec entries); top to lanes +19.1
                            ps in func at FF (S4: -129.2 ps); shift hold -69.8 ps at SS (107) and
                            -62.0 ps at FF (360), top to lanes -29.4 ps; lanes to top +10.2 ps
clocks              fail    core_clk 598.8 ps insertion and 122.4 ps skew flat (S4: 646.9 and
                            227.0): lanes 509.9 to 583.2 ps, top registers 476.4 to 598.8 ps; rx
                            and tx 212.7 ps insertion, 52.0 ps skew; scan_clk spread 215.7 ps flat
Gray buses          pass    233.6 ps, spread 76.5 ps
SLVT                pass    lane 20.5%, top 8.1%
regions             pass    rx_band 65.1%, tx_edge 66.4%, tx_band 69.2%
scan shift          pass    16 of 16 lane chains, 152 of 152 top chains
four-state reset    pass    0 of 11 lane and 0 of 92 top ports unknown, on RTL and netlists
switchover          pass    2 stages after the switch register in all eight lanes and relay_path
n-well taps         pass    992 strips, all tapped; the case without lane 5's taps rejected
lane floorplan      pass    both cases rejected
=================== ======= ======================================================================

Every bad case under ``tests/cases`` was rejected by its check. Excerpts
of the Gray bus, clock, switchover, SLVT and IR reports are in
``runs/reports/S5_*.txt``, written by ``make report-excerpts RECORD=S5``.

Second top run
--------------

With ``relay:clocks`` removed from the pending list and the other rows
brought up to date (commit 2d47087), the same files were signed off again
with ``--record`` at -j 12, in 73 minutes: ``SIGNOFF OPEN relay (not
signed off): 24 passed; open: ir, lvs, slack, electrical, levels``. Its
figures are those above. The IR excerpt adds the lane's worst rail to the
top's: 2.156% against the two shares' 2.0%, open with the top's drop.

Lane views against flat timing
------------------------------

A new own check, ``make check-lane-views`` (``scripts/check_lane_views.py``),
was run afterwards on the same files, at commit 575ffea. It times
the top's own netlist and SPEF twice in func mode at SS and FF: once with
the lane's Liberty view of the corner, as the top's sign-off does, and once
with both levels linked flat. For every data pin of the eight lane copies
it compares the worst slack of the paths through the pin. It fails: the
largest difference is 325.0 ps, against 5 ps.

======================= ============== ============== =============================================
Pins (SS)               Setup, view    Hold, view     Cause
                        minus flat     minus flat
======================= ============== ============== =============================================
outputs, data           +0.5 to +4.7   +8.7 to +16.9  hold: not found; the arcs' setup agrees
phy_rx_data             +15.4 to +18.8 +19.1 to +22.6 the view's checks carry no derating
tx_word_data            +17.1 to       -208.5 to      single-valued checks, taken at a BUFx2's
                        +272.7         +24.4          transition, against up to 834 ps here
ctl_*, resets           +28.1 to       -136.6 to      as tx_word_data; slow nets from the top
                        +192.9         +8.2
scan_in, scan_out       +81.9 to +325; \-             the 500 ps bound ignores clock latency,
                        -316.1 to                     which a view folds into its arcs
                        -86.7
======================= ============== ============== =============================================

A positive difference means the view is optimistic. The view's setup and
hold checks are single values, taken at the input transition of the
lane's own constraints, so an input that the top drives through a long
unbuffered net sees much more delay inside the lane than the view holds
(at lane 7's tx_word_data the hold buffer behind the pin takes 568 ps at
a 332 ps input transition). Two of the differences change a verdict:

* core_rst_n: the view gives +66.1 ps of setup slack at SS and flat
  timing -29.9 ps. This is why neither level's own run reports the flat
  setup miss.
* tx_word_data: the view gives +274.2 ps at SS, flat timing +1.5 ps.
* scan_out: the top's sign-off miss of -115.7 ps on the scan outputs'
  bound is the view's. Flat, the same ports have +194.2 ps at SS.

At FF the differences are about half as large, in the same pattern. The
check's bad case, which removes lane 2's transmit checks from the view,
is rejected with 129 pins timed on one side only. Not run: shift mode,
in which the lane's views are not used by the top's sign-off.
