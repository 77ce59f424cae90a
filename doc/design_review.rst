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
