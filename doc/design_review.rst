=================================================
Sandstone-RTM link-training relay: design review
=================================================

1. Method
=========

The plan was read against the requirements before any design work, and
again before the first synthesis. Each finding is a concrete failing case,
worked by reading and arithmetic. The plan was changed as stated, and every
finding names the bench run, script or flow run that covers it. Bench runs
are the entries of the bench's run list (``+test=NAME``).

2. First review
===============

The findings of the first review are listed below.

==== ===================================================================== ======== ============================================================== ===================================================
ID   Failing case                                                          Severity Fix                                                            Covered by
==== ===================================================================== ======== ============================================================== ===================================================
R1   Lanes read on their own after the release: an 8-word lead returns     high     The four FIFOs of a group are read only together on            ``skew_fec``, ``skew_transparent``: largest skew,
     within about 31 cycles and FEC words mix word k+8 with word k                  ``ctl_advance``; equal register counts from every lane to      10,000 cycles, each 512-bit word and each
                                                                                    the FEC port and to its partner                                transmit group checked for one word index
R2   Responses inserted into a rate-locked stream overflow ``tx_fifo``     high     A response replaces an idle word of lane 0's transmit stream;  ``config``: writes, reads, a full log read, no word
     and break codewords                                                            one request at a time; requests replaced by idle words         of lane 4's stream lost, every request answered
R3   The release loop uses deskew entries: 12 entries absorb only          high     Physical depth ``DESKEW_DEPTH`` + 9 loop words + 3 pause       ``skew_fec``, ``skew_transparent``: largest skew
     8.8 ns of skew                                                                 words; skew beyond the stated one reported while markers       absorbed; skew stepped up a word at a time until
                                                                                    gather                                                         reported (first at 15 words); 17 words never released
R4   ``tx_fifo`` has one word of headroom and no pacing                    medium   16 words, prefill to half, codec input paced from              ``workload_fec``: codec bursts and gaps, no
                                                                                    ``sts_tx_level``; idle words inserted in ``relay_path`` only   transmit FIFO error
R5   The path switch acts outside the lanes; codec words collide at a      medium   ``relay_path`` applies the path through registers matched to   ``switch_ndr``, ``switch_hdr``: path change each
     change                                                                         the lanes'; codec words discarded after a change to            way in mid-traffic
                                                                                    transparent, a return to FEC held until the codec is empty
R6   A reset of one domain breaks the elastic buffers and ports accept     high     Buffers reset as one unit through ``reset_sync`` on each       ``resets``: each reset alone in mid-traffic, an
     transfers in reset                                                             half, pointers used only while the other half is out of        access right after it, rx reset with rx_clk
                                                                                    reset; ports ignore transfers in reset                         stopped
R7   A switchover that acts on a lane's next word lands on different       high     Apply registers load on one edge two cycles after the switch   ``switch_ndr``, ``switch_hdr`` with the RTL's
     cycles in the two groups                                                       register, whether or not a word is present                     assertions on every lane's and ``relay_path``'s
                                                                                                                                                   applied setting; ``check-switchover`` on the
                                                                                                                                                   netlists (run so far on interim netlists only)
R8   The codec's ready round trip outruns a skid buffer                    high     Credit-counted output buffer of 6 words in ``fec_port``;       ``skew_fec``: ready low for 1 cycle, the round trip,
                                                                                    longer stalls fill the deskew FIFOs                            the longest stated stall and longer
R9   The FEC budget ignored the clock insertion                            medium   Budgets against the mean clock arrival at the port registers   relay constraints through ``at_mean_arrival``;
                                                                                                                                                   ``signoff`` sdc and clocks checks not yet run
R10  The core logic budget was 60 ps too generous                          medium   680 ps of logic, synthesis with a scan setup margin            placed timing at SS with scan flops (runs table)
R11  The lane's regions cannot hold the receive logic                      high     Regions sized from cell area; deskew and control in the south  floorplan check of per-region utilization and the
                                                                                    half; outline sized for the scan netlist, the south band up    lane's congestion (runs L3 and L4: the first
                                                                                    to 70% of the height                                           outline reached 90% and did not route)
R12  Top registers clocked 220 ps before the lanes need 2,400 hold cells   medium   Top registers balanced to the lanes' clock arrival             flat hold timing across both levels: not yet run
==== ===================================================================== ======== ============================================================== ===================================================

3. Second review
================

The second review read the plan and the requirements again. Its cases are
listed below with what was done.

==== ===================================================================== ======== ============================================================== ===================================================
ID   Failing case                                                          Severity Fix                                                            Covered by
==== ===================================================================== ======== ============================================================== ===================================================
S1   Each ``tx_fifo`` inserting and deleting idle words on its own splits  high     ``tx_fifo`` only buffers; ``relay_path`` inserts and deletes   ``switch_ndr``, ``switch_hdr``, ``workload_fec``:
     a group by a word and alters codewords                                         idle words in all four lanes of a group on one cycle, never    transmit groups keep one word index; codec words
                                                                                    inside codec output                                            reach the PHYs unaltered
S2   After an overflow or a one-lane reset the group resumes out of step   high     Overflow, loss of lock, a reset or misaligned markers cancel   ``resets``, ``errors``: release cancelled and
                                                                                    the release; the lanes flush and are released together at      regained, traffic aligned afterwards
                                                                                    the next marker
S3   Responses substituted ahead of the codec are corrected away or        high     No removal or substitution in the FEC path; requests there     ``workload_fec``: codec words bit-exact; the
     break the codeword                                                             are carried out and answered once the path is transparent;     answer in the FEC path stays open (specification,
                                                                                    a substitution point inside the codec stays open               section 9)
S4   After a change to transparent the codec's old words and the new       medium   The codec's remaining words are discarded as whole words and   ``switch_ndr``, ``switch_hdr``
     stream both go to the same lanes                                               counted; a return to FEC waits until none remain
S5   The deskew array is too shallow once the advance threshold is         high     26 entries at ``DESKEW_DEPTH`` 14: skew, marker and threshold, ``skew_fec``, ``skew_transparent``
     counted                                                                        both loops, jitter and a codec pause
S6   An asynchronous reset assertion reaches running logic at any time     medium   Where a reset enters a live domain, the ``reset_sync`` output  ``resets``; the reset structure is read in the
                                                                                    passes two plain flops on that clock first                     crossings check of ``signoff`` (not yet run)
==== ===================================================================== ======== ============================================================== ===================================================

4. Later findings
=================

The later findings, made on the routed runs of both levels, are listed
below. Where the run that covers a fix has not been made, the row says so.

==== ===================================================================== ======== ============================================================== ===================================================
ID   Failing case                                                          Severity Fix                                                            Covered by
==== ===================================================================== ======== ============================================================== ===================================================
P1   The word bus to the transmit buffer ran from the core-side pins       high     The receive units in a north band in data-flow order,          the lane's global and detailed routing on the new
     across the deskew storage, and the lane's router did not converge              ``deskew_fifo`` last and beside the core-side pins; the        floorplan: 0 router violations (runs L15 to L19)
     over that storage                                                              transmit units in a south band; regions only guide placement;
                                                                                    the M5 strap pitch taken from the lane's IR share
P2   scan_clk was buffered like a data net and reached the top's registers high     scan_clk built as a clock in both levels and balanced at the   flat shift hold at SS and FF and the scan shift
     about 1 ns after its port, later than the lanes' flops, so shift hold          registers across both; shift hold repaired against the shift   simulation, record S14: all chains shift; flat
     failed from the lanes to the top                                               constraints; no lock-up latch is placed, since every chain     shift hold -21.0 ps at SS, -23.7 ps at FF, open
                                                                                    stays in one clock domain of one level (design specification,
                                                                                    section 11)
P3   The core_clk skew limit was judged over the lanes alone, so the top's medium   Skew judged flat over the top's registers and every lane's     flat clock report, record S5: 122.4 ps, open
     registers could spread beyond it unseen                                        flops together
P4   The sign-off command added the locked 2 mW of each SRAM to the power  medium   The 2 mW removed from the limits; the command's IR figure on   the top's power and ir checks, record S5: power
     of the SRAM's Liberty model, so the SRAMs counted twice in power and           the Liberty power is kept as the pessimistic one; a miss       passes, IR 1.88% with the lanes' own power, open
     IR drop                                                                        caused by the SRAM model alone stays listed, with the drop at
                                                                                    2 mW an SRAM beside it
==== ===================================================================== ======== ============================================================== ===================================================

Findings Q1 to Q5 concern the clock budgets and the lane's floorplan.

==== ===================================================================== ======== ============================================================== ===================================================
ID   Failing case                                                          Severity Fix                                                            Covered by
==== ===================================================================== ======== ============================================================== ===================================================
Q1   Balancing scan_clk at the clock mux inputs is the wrong point: the    high     scan_clk balanced at the registers across both levels and      flat shift hold and flat shift skew, record S5:
     lanes' core muxes bypass the top's trunk, which left about 318 ps of           muxed onto core_clk once, at the top's root                    215.7 ps spread, -69.8 ps hold, open
     adverse skew on bits from the lanes to the top in shift
Q2   The rx_clk tree cannot meet 80 ps of skew: the capture branch arrives medium   The capture branch within 80 ps of the latest rx register; the clock report of each lane and the clocks check of
     at 150 to 161 ps and the main tree at 215 to 259 ps                            main tree at most about 240 ps; about 125 ps of hold delay on  ``signoff``, record S5: 212.7 ps, 52.0 ps; PHY
                                                                                    each receive bit                                               receive hold met
Q3   The core_clk insertion and skew budget did not add up across the two  medium   About 260 ps to the lane pins, matched within about 20 ps; at  flat clock report and flat hold, record S5: lane
     levels                                                                         most 50 ps inside the lane; the top's registers inside the     pins 258.8 to 263.5 ps; 598.8 and 122.4 ps flat,
                                                                                    lanes' arrival window; the hold cells that this costs counted  18,167 hold cells (record R7), open
Q4   The 26 physical entries of the deskew FIFO read as a ``DESKEW_DEPTH`` \-       None, rejected: ``DESKEW_DEPTH`` is the skew absorbed, and the ``skew_fec``, ``skew_transparent``: largest skew
     of 21                                                                          other entries hold the advance threshold, the words of the     absorbed, one word beyond reported or absorbed as
                                                                                    release loop, pointer jitter and the stated codec pause        the clock phases allow (run B4)
Q5   The parser's log, status and control nets crossed the deskew storage  medium   Those nets run along the boundary between the bands or leave   the lane's congestion map and wire per layer after
     on their way to the pins                                                       over the north edge                                            global routing, runs L8 and L9: no overflow
==== ===================================================================== ======== ============================================================== ===================================================

5. Changes after the first full pass
====================================

Four RTL changes followed the routed runs of both levels. Each is recorded
with its reason in the specification's section on the RTL freeze.

==== ===================================================================== ======== ============================================================== ===================================================
ID   Failing case                                                          Severity Fix                                                            Covered by
==== ===================================================================== ======== ============================================================== ===================================================
P5   The codec's output ready reached the enables of the FEC queue's clock high     Ready reaches only the D input of the port's valid register    bench runs ``workload_fec``, ``switch_ndr``,
     gates through the output register's load, the bypass and the push, so          and has a latency of one core cycle: the codec takes every     ``switch_hdr`` and ``skew_fec`` with a codec that
     func setup at SS missed by 83.0 ps on 71 endpoints (run S2, layout             word presented and may get one word after it drops ready;      takes every word presented; func setup at SS,
     R4)                                                                            ``FEC_OUT_ENTRIES`` stays 6 (a 7-cycle credit loop)            record S5: met apart from the scan_out bound
P6   Each lane's core mux took scan_clk from the port and skipped the      high     Both clock pins of every lane on the output of the top's core  flat shift hold at SS and FF, the flat clock report
     top's core_clk trunk, so shift hold missed from the lanes' flops to            clock mux, which alone takes the ``scan_clk`` port; the lane   and the scan shift simulation, record S5: lanes to
     the top's registers by 422.4 ps at SS (flat timing, run S2)                    delays its scan feeds to the rx and tx muxes to match its      top +10.2 ps, chains shift; flat shift hold -69.8
                                                                                    core tree                                                      ps, open
P7   With P6, each lane's scan_clk pin carried the core clock in func mode medium   A clock mux per lane on the muxed core clock drives the        the lane's power and IR checks, record S5: 10.68
     too: the lane's power check refused the workload (scan_clk at 0.889            lane's scan_clk pin: the clock when ``test_mode`` is 1, 0      mW, 0.278%, pass; scan shift simulation and the
     ns against 10 ns), so the lane's IR drop went unmeasured (record               otherwise. It stands on the same trunk leaf as the lane's      bench's shift runs
     S4)                                                                            core_clk pin
P8   The scan outputs' 500 ps func bound ignores clock latency only up to  medium   ``test_mode`` gates the lanes' chain outputs at the top, so    the bench's check that the lanes' bits are 0 while
     the lane's pin: the lane's view carries its clock insertion in the             they are 0 in func mode and end no func path; the bound holds  ``test_mode`` is 0, the scan shift simulation
     clock-to-``scan_out`` arcs, so the top missed the bound by 185.3 ps            the top's own chain outputs                                    through every chain, and the command's slack and
     on 89 ports whatever its layout (record S9)                                                                                                   constrained items on the next top layout
==== ===================================================================== ======== ============================================================== ===================================================

The new lane floorplan (specification, section 12) was read against the
requirements by one reader with no part in it, by reading and arithmetic
only. The findings and what was done with each are listed below.

==== ===================================================================== ======== ============================================================== ===================================================
ID   Failing case                                                          Severity Fix                                                            Covered by
==== ===================================================================== ======== ============================================================== ===================================================
F1   A channel at the east end for every clock and reset cell would put    medium   Accepted. There is no channel: the rx and tx clock muxes and   the command's clocks check and the per-lane clock
     the rx_clk and tx_clk muxes about 110 um from their pins and their             reset synchronizers join the band of their clock, next to      report on the next lane layout: open
     trees, costing the capture branch and the transmit budget                      their pins, and ``lane_ctl`` the north band's east end
F2   An 8.1 um strap pitch can reach 0.43% of drop if the rail drop        medium   Accepted. 7.68 um, 160 M5 tracks, within 0.39% at the square   the lane's ir check on the next layout: open
     grows with the square of the pitch, and 8.1 um is no whole number of           law
     M5 tracks
F3   A two-row channel of 62.5 um2 cannot hold ``lane_ctl`` and the clock  medium   Accepted, as for F1: no channel                                global placement of the next lane layout: open
     and reset cells beside the east pins
F4   The plan did not say what opens the storage's clock gates in shift    medium   Accepted. Every clock gate's test enable is ``scan_en``, as    scan shift simulation through every chain: open on
     mode, where 77% of the lane's flops sit behind them                            section 11 now states                                          the next layouts
F5   Section 12 said the top drives scan_clk and core_clk from one net,    low      Accepted. Section 10 states the connection                     document only
     which section 10 did not say
F6   The scan rules named synchronizer first stages, which are never scan  low      Accepted. Section 11 lists the flops that stay plain and where document only
     flops, and left the reset stages' status unclear                               test_mode forces the resets
F7   The outline's 50.3% is of the core, not the die, and the core's       low      Accepted. Section 12 quotes the core                           document only
     aspect is 1.73
==== ===================================================================== ======== ============================================================== ===================================================
