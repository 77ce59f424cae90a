=====================================================
Sandstone-RTM link-training relay: design specification
=====================================================

1. Design
=========

The relay is the digital core of a four-lane InfiniBand HDR/NDR active-cable
retimer. It carries four lanes each way between the host-side and the
cable-side PHYs. Each PHY lane is served by one copy of the hardened
partition ``lane``, which receives one direction and transmits the other.
Eight copies sit in the top level ``relay``, which holds the cross-lane
deskew controller, the switchover sequencer, the configuration decoder, the
route to and from the chip's FEC codec, and eight exchange logs.

Each lane accepts 128 bits in every receive clock cycle without stall,
106.25 Gb/s at NDR (830.08 MHz). The core runs at 1.125 GHz on 128-bit
words, so the core datapath of a lane is about 74% full. The design is
implemented on ASAP7 and closed at SS, 0.63 V, 100 C.

At the chosen ``DESKEW_DEPTH`` of 14 the lane synthesizes to 22,163 cells
(run L6), and the top's own logic to 28,493 cells beside its lanes and
SRAMs (run R4), most of them in the output buffers of the two FEC ports.
The plan's estimates of about 28,000 and 16,000 cells are not targets.
Each level is built at the size that its function takes, and neither is
padded nor cut to meet an estimate (section 13.4). The lane outline is
117.936 x 69.120 um, and the top's die 327.618 x 358.290 um (section
13.5).

Ports, word formats and registers are given in the interface
specification. This document gives the function, the clocking and the main
sizes and margins.

2. Units and pipeline
=====================

The units are listed below with their clock.

================= ========== =============================================================
Unit              Clock      Function
================= ========== =============================================================
``rx_capture``    rx_clk     128-bit input register, no logic between port and flop
``os_aligner``    rx_clk     ordered-set search at 128 offsets, lock, barrel shift, tag
``rx_fifo``       rx, core   elastic buffer, 8 words of 130 bits, Gray pointers
``ts_parser``     core_clk   TS1/TS2 fields, capability rewrite, training state, log events
``deskew_fifo``   core_clk   ``DESKEW_ENTRIES`` words held from the marker, read on advance
``lane_ctl``      core_clk   ``ctl_`` input and apply registers, ``sts_`` registers
``tx_fifo``       core, tx   elastic buffer, 16 words, Gray pointers, prefill to half
``tx_drive``      tx_clk     output register, flop straight to port
``relay_path``    core_clk   route per direction, idle insertion and deletion, substitution
``fec_port`` x 2  core_clk   FEC port registers, credit-counted output buffer, input pacing
``deskew_ctl``    core_clk   release and advance of each four-lane group
``switch_seq``    core_clk   the switch register and its broadcast
``cfg_decoder``   core_clk   configuration requests, register file, responses
``exch_log`` x 8  core_clk   log entry build, write queue, read port, ``log_ram``
================= ========== =============================================================

Clock gates (``clock_gate``), clock muxes (``clock_mux``), synchronizers
(``sync_bit``, ``reset_sync``) and the SRAM (``log_ram`` around
``fakeram_256x64``) are instantiated only through these wrappers. Core logic
is pipelined for about 680 ps of logic per stage (section 14). The cell
count of each unit is given in section 13.4.

3. Receive path
===============

3.1 Alignment
-------------

``rx_capture`` registers ``phy_rx_data``. ``os_aligner`` keeps the previous
word, so that it sees a 255-bit window, the previous word in bits 127 to 0
and the current word's bits 126 to 0 above it. A hit at offset O is the
32-bit ``OS_SYNC`` at window bits O + 31 to O, for O from 0 to 127. The
aligner has three states:

* Hunt. On a cycle with one or more hits the lowest offset is taken and the
  aligner moves to check. After the aligner's reset the hunt takes no hit
  until both words of its window were captured after the reset ended, since
  ``rx_capture`` and the search registers have no reset.
* Check. The word at the taken offset is examined in each following cycle.
  After ``LOCK_COUNT`` (8) valid words in a row it moves to locked; an
  invalid word sends it back to hunt.
* Locked. One word at the locked offset leaves in every cycle, with its tag.
  ``LOSS_COUNT`` (4) invalid words in a row send it to hunt and pulse the
  loss-of-lock error.

Only words in the locked state are written into ``rx_fifo``. The lane
reports ``sts_rx_ready`` only while the receive side is out of reset and
locked.

3.2 Receive elastic buffer
--------------------------

``rx_fifo`` holds 8 words of 128 data bits and the 2-bit tag. It is written
on rx_clk and read on core_clk whenever it is not empty. Because the core
side drains faster than the receive side fills, the buffer never fills in
operation.

3.3 Parser
----------

``ts_parser`` takes each word from ``rx_fifo``. In the transparent path it
rewrites TS1 and TS2 whose check field is correct:

* speed field := speed field & ``ctl_sup_speed``, with bit 1 (NDR) also
  cleared while the applied speed is HDR;
* width field := width field & ``ctl_sup_width``;
* check field := ``ts_crc`` of the rewritten word.

Every other field, the equalization request and status among them, is
relayed unchanged. A TS with a wrong check field is forwarded unchanged,
pulses error bit 3 and is not logged. In the FEC path the parser forwards
every word unchanged, because the codec stream carries its parity, and it
still tracks the training state and logs.

The training state of each lane follows the words received:

============== ================================================== ============
State          Entered when                                       Code
============== ================================================== ============
down           reset, or the receive side is not ready            0
locked         the receive side becomes ready                     1
TS1            a TS1 with a correct check field                   2
TS2            a TS2 with a correct check field                   3
active         a data, idle, configuration or invalid word in TS2 4
============== ================================================== ============

Ordered sets of other kinds are forwarded unchanged and leave the training
state as it is.

Log events are defined in the interface specification, section 6.

3.4 Deskew FIFO
---------------

``deskew_fifo`` holds ``DESKEW_ENTRIES`` words. While ``ctl_release`` is low
it is empty and discards words until an alignment marker (AM) arrives. The
AM is written as its first entry, the following words are written after it,
and ``sts_marker`` is 1. While ``ctl_release`` is high the FIFO is read only
on ``ctl_advance``, one word per advance, and the word leaves on
``rx_word_*``. When ``ctl_release`` falls the FIFO is flushed and hunts for
the next AM.

A word that arrives while the FIFO is full is dropped, and an advance that
finds it empty sends ``IDLE_WORD``; each pulses error bit 1, and the top
then cancels the group's release. A FIFO that overflows before the release
empties and hunts for the next AM, and a lane whose receive side is not
ready keeps its FIFO empty, released or not.

4. Deskew and group advance
===========================

``deskew_ctl`` serves the host group (lanes 0 to 3) and the cable group
(lanes 4 to 7) alike. It raises a group's ``ctl_release`` once all four
lanes report ``sts_marker`` and ``sts_rx_ready``. The release is cancelled
when any lane of the group reports an error (bits 0 or 1), drops
``sts_rx_ready``, or when ``relay_path`` sees an AM in some but not all
four words of one advance. While a group gathers its markers, a lane that
holds more than ``DESKEW_DEPTH`` + 1 words shows a skew beyond the stated
one; the release is then cancelled and the group fault is reported. The extra
word is the phase of the clock crossings: each lane's words reach core_clk up
to one cycle apart from its neighbour's, so a skew of ``DESKEW_DEPTH`` words
is always absorbed, ``DESKEW_DEPTH`` + 2 is always reported, and one word
beyond the skew is reported or absorbed depending on the lanes' clock phases.
After a cancel the release stays low for at
least 8 cycles, so that the lanes flush and their stale ``sts_marker`` is
not taken again, and the group then waits for all four lanes to hold a new
marker. A misaligned group therefore realigns at the next marker. The
markers of a group must be more than ``DESKEW_ENTRIES`` + ``DESKEW_DEPTH``
words apart (41 at the chosen depth), or a lane that relocks could take the
next marker and be released one marker period out of step. Lanes that
lock on different markers at start-up report deskew errors and a group
fault before the first release; clear ``ERRORS`` once both groups are
released.

While a group is released, ``deskew_ctl`` raises ``ctl_advance`` in a cycle
when every lane of the group reports at least ``ADVANCE_THRESHOLD`` word
beyond the advances that it has issued and the lanes have not yet counted,
and when the downstream has credit. An advance counts as not yet seen for
exactly the length of its status loop (4 cycles, the lane's registers and the
top's status register); one cycle fewer reads an empty FIFO. The credit is
that of the group's ``fec_port`` output buffer, in either path (section 6).
The four FIFOs of a group are read only together, so the
group leaves aligned although each lane's words reach the core clock on
different cycles.

In the transparent path the words go to the partner group's transmit FIFOs,
which drain at the line rate. In steady operation the advances keep pace
with the arrivals and nothing else limits them. A backlog, which a codec
ready-low leaves in the deskew FIFOs at a change to transparent, would
reach the transmit FIFOs faster than they drain. A released group starts a
backlog when every lane holds at least 4 words beyond the advances not yet
seen, and ends it when a lane holds at most one word beyond them. During a
backlog in the transparent path the group advances only while every partner
lane's level (section 5), one cycle old, plus the group's advances of the
last 6 cycles is below 20 while the partner's lanes are read at the NDR
rate and below 17 otherwise, and its idle words are deleted (section 5), so
the backlog drains. Between that level and the write of a new advance the
level loses at least 5 reads at the NDR rate and 2 at the HDR rate, and the
limits leave one word of margin on those counts below the FIFO's 16
entries. The limit follows the rate at which the partner's transmit FIFOs
are read, not the applied speed, because a host applies a new speed before
it retrains at it. ``relay_path`` counts each transmit lane's reads in
blocks of 16 cycles, as the level at the block's start plus the writes in
it less the level at its end. A group counts as read at the NDR rate for
the next block when each of its lanes was read at least 9 times, and every
lane reported ``sts_tx_ready`` and no error throughout. A block holds 11.8
reads at the NDR rate and 5.9 at the HDR rate, and the level's clock
crossing shifts a count by one at most.

Configuration requests arrive on lane 0 whenever it is active, so lane 0
is not flushed while it is ready and reports no error. Whenever the host
group is not released, ``deskew_ctl`` releases lane 0 alone and advances
it whenever it holds a word. ``relay_path`` takes configuration requests
from those words and sends none of them on. When the host group's release
falls while lane 0 is ready and reports no error, lane 0 is released alone
on the same edge, so its deskew FIFO keeps its words. After an error or
reset of lane 0 itself, it is released alone on its own marker, after the
group's hold-off.

Lane 0 rejoins the host group without a flush. Once every host lane is
ready, it stops at the first marker that ``relay_path`` sees among its
words. The lone advances then in flight read up to 4 more words, and
``relay_path`` keeps the marker and those words. The group gathers with
lane 0 counted from that marker, as the words kept plus the words it
holds beyond its reads in flight. The group's first advances
after the release skip lane 0's FIFO, and ``relay_path`` puts the kept
words in lane 0's place, oldest first, so the marker column and the
words behind it leave whole. A request among the kept words was served
when it arrived alone and is not served again. In the transparent path it
is still taken out of the stream. A lane 0 more than ``DESKEW_DEPTH`` + 1
words ahead of the least of the other three has stopped at a marker that
they missed, and it goes on to the next marker. So does lane 0 when a host
lane loses its ready before the release. While lane 0 is advanced alone
and has not stopped, the skew check leaves it out.

Every lane has the same register count from its deskew FIFO to the FEC port
and to its partner lane.

5. Transmit path
================

``tx_fifo`` holds 16 words and only buffers: it neither inserts nor deletes
words of its own choosing. After reset, and after an error, it waits until
it holds ``TX_PREFILL`` (8) words and then reads one word in every tx_clk
cycle. Until then ``tx_drive`` sends ``IDLE_WORD``. A write while it is full
is dropped, and a read that finds it empty (underrun) sends ``IDLE_WORD`` and
returns it to the prefill wait; both pulse error bit 2. The fill as seen
from the core side is reported on ``sts_tx_level``.

Because tx_clk has the frequency of the partner's rx_clk, nothing may add
words to a transmit stream in steady operation. Idle words are inserted and
deleted only in ``relay_path``, and never inside a codec word. Each lane's
level below is its ``sts_tx_level`` plus the writes to it that the level
does not show yet (section 13.3).

* Insertion, transparent path: in a cycle with no word for a transmit group
  from its source, while the group's smallest level is below ``TX_LOW_MARK``
  (11), every lane's is below ``TX_READY_MARK`` (13) and every lane of the
  group reports ``sts_tx_ready``, ``IDLE_WORD`` is written to all four
  lanes. This fills the FIFOs at start-up and after a lane reset. During a
  backlog of the source group (section 4), whose pacing keys on the
  deepest lane, the largest level must be below ``TX_LOW_MARK`` instead, so
  that the idle words do not refill the gaps that the pacing leaves.
* Insertion, FEC path: from the apply edge of a change to FEC until 16
  cycles after the codec first offers a word to the group, in a cycle with
  no codec word, while every lane's level is below ``TX_START_MARK`` (16)
  and every lane reports ``sts_tx_ready``, ``IDLE_WORD`` is written to all
  four lanes. The codec's input ready stays 0 until then, so the codec
  holds its first words. After that no idle word is inserted, so the
  codec's stream reaches the transmitters with nothing added. While the
  codec holds words it offers one in every cycle, so a cycle without an
  offer shows a gap in its stream that outlasts the words held, as after
  the source group loses words in a realignment. In such a cycle, while
  every lane of the group reports ``sts_tx_ready``, the group starts over:
  idle words are inserted as above, and the codec's input ready stays 0,
  until 16 cycles after the codec next offers a word.
* Deletion: in the transparent path, when all four words of one advance are
  idle words and the largest level of the receiving group is above
  ``TX_HIGH_MARK`` (14), the four words are dropped together. During a
  backlog of the source group (section 4) they are dropped while the
  largest level of the receiving group is at least ``TX_LOW_MARK``. Its
  lanes may stay 2 words apart after a lane's own restart (below), so no
  level of the group is then below 9.
* Realignment, both paths: a lane that restarts after its own reset, or
  after a FIFO error, prefills alone and comes back a few words deeper than
  the other three. For 127 cycles after a lane of the group raises
  ``sts_tx_ready`` or reports error bit 2, a group whose levels differ by 3
  or more gets ``IDLE_WORD``, in a cycle with no word from its source, only
  in each lane that did not restart, is at least 2 below the deepest and
  is below ``TX_START_MARK``. Those lanes thus meet the restarted one.
  Outside that window the four lanes are always written alike.

The lanes of a transmit group send the words of one column within 3 words
of each other.

6. FEC route
============

In the FEC path the host group's advances go to ``fec_h2c_out_*`` and the
cable group's to ``fec_c2h_out_*``, one 512-bit word per advance.
``fec_h2c_in_*`` feeds cable lanes 4 to 7 and ``fec_c2h_in_*`` feeds host
lanes 0 to 3.

Each ``fec_port`` output side has a buffer of ``FEC_OUT_ENTRIES`` (6) words,
of which the output register is one. ``fec_*_out_ready`` has a latency of
one cycle (interface specification, section 2). The port presents a word
only in a cycle that follows one with ready at 1, and the codec takes every
word presented, so the valid register marks the transfer itself and the
word's entry is freed at the edge that ends that cycle. Ready reaches
nothing in the port but the input of the valid register beside the pins, so
no clock gate and no 512-bit register waits on it. A word that cannot be
presented waits in the output register.

The port's credit is the buffer's free entries less the advances issued and
not yet written, and every advance needs one credit, in either path, so the
buffer can take the advances still in flight at a change to FEC. Because the
credit already counts every word on its way, ready falling needs no margin
in the buffer. The buffer fills to its 6 entries, and no word is lost inside
the block while the codec holds ready low.

An entry is held for 7 cycles, from the cycle in which ``deskew_ctl``
decides an advance to the edge at which the codec takes the word, which
passes six registers first: the advance register, four registers in the
lane and ``relay_path``, and the output register. At 0.74 words a cycle a
group keeps 5.2 entries busy over that loop, so 6 entries let the advances
keep up with the lanes, and a group that catches up after a stall advances
6 words in 7 cycles. The ready latency moves the edge at which a given ready
takes effect but does not lengthen the loop, so ``FEC_OUT_ENTRIES`` stays
at 6.

Each input side registers ``fec_*_in_*``. Its ready is a register: in the
FEC path it is 1 from 16 cycles after the codec first offers a word, or
next offers one after the group starts over (section 5), while every lane
of the receiving group reports ``sts_tx_ready`` and every lane's level
(section 13.3) is below ``TX_READY_MARK`` (13); while any lane of the
group is in reset it is 0.

7. Switchover
=============

A speed or path change leaves the switch register in ``switch_seq``. Its
outputs go to every lane's ``ctl_speed`` and ``ctl_path``, and the path also
to ``relay_path``, on routes with no register, so that every lane's ``ctl_``
input register and the matching input register in ``relay_path`` take the
value one edge after the switch register, and every apply register one edge
after that. ``relay_path`` uses no speed: its backlog pacing follows the
transmit FIFOs' read rate (section 4). From that edge every word that any lane or ``relay_path``
handles uses the new setting, whether or not it has a word in that cycle.
The change therefore lands on one core edge in all eight lanes and
``relay_path``, two cycles after the switch register.

A change from the transparent path to FEC stops the transparent route at the
apply edge. The transmit groups get idle words by insertion (section 5)
until 16 cycles after the codec first offers a word.

A change from FEC to transparent starts the transparent route at the apply
edge. The words still inside the codec cannot be sent as well, so the input
sides keep ``fec_*_in_ready`` at 1 and discard what the codec returns, as
whole 512-bit words, and the output buffers are emptied at the apply edge.
``CODEC_WORDS`` counts words sent to the codec less words returned, per
direction. The far end loses the words that were inside the codec, in its
output buffer or on their way to the buffer at the apply edge, no more than
``CODEC_WORDS`` + ``FEC_OUT_ENTRIES``, because the credit holds the buffer's
words and the advances in flight to ``FEC_OUT_ENTRIES``. Idle words that
reach ``relay_path`` after the apply edge take the transparent path, where
they can be deleted (section 5), and are not counted as lost. Words that
a codec ready-low left in the deskew FIFOs take the transparent path as
well, paced against the transmit FIFOs (section 4). A return to FEC is held until both counts
are 0 and every apply register holds the switch register's value.

The response to a write of ``SWITCH`` leaves only once the new value is in
every apply register, so a host that retrains after the response trains at
the new speed. A write that changes the path to FEC is answered first and
loaded after its response has left, because no response can leave in the
FEC path.

8. Configuration
================

Configuration requests arrive on host lane 0 (interface specification,
section 5), only while lane 0's training state is active, so that the idle
word that takes a request's place never falls inside a training exchange.
In the transparent path ``relay_path`` replaces every
configuration word of lane 0's receive stream by ``IDLE_WORD`` in the stream
forwarded to lane 4, and hands it to ``cfg_decoder``. The decoder takes one
request at a time; a request that arrives while a response is still to be
sent is dropped and counted. Responses replace idle words of the stream
bound for lane 0's transmitter, one response per idle word, so the stream
keeps its length. The idle word is either one forwarded from lane 4 or,
while the cable group sends nothing, one that ``relay_path`` inserts. A
log read reads the exchange log one entry per response.

9. FEC path and configuration
=============================

The codec corrects the received stream and encodes it again, so the stream
that the relay sees in the FEC path carries the codec's parity. Replacing a
word on either side of the codec would either be corrected away or damage
the codeword. The relay therefore neither removes requests nor substitutes
responses in the FEC path: lane 0's words go to the codec unchanged, and a
request there also reaches the cable partner, which ignores configuration
words. No response can leave until the path is transparent again, so while
the switch register selects FEC only a write of ``SWITCH`` with bit 1 at 0
is carried out. Its response leaves once the path is transparent. Every
other request in that time is dropped and counted in ``CFG_DROPS``, so the
decoder is always free for the write that returns the relay to the
transparent path. A held change to FEC is loaded only while the decoder has
no request in progress and no response to send (section 7). A substitution point
between the codec's decoder and encoder would let the FEC path answer at
once; the codec's interface does not offer one, and this stays open.

10. Clocking and resets
=======================

The clock roots of the lane (rx_clk, tx_clk, core_clk) and of the top
(core_clk) each pass a ``clock_mux`` that selects scan_clk when
``test_mode`` is 1. The top's core clock mux is the only load of the
``scan_clk`` port. Its output drives the top's core_clk trunk. Every
lane's ``core_clk`` pin is connected to that trunk, and its ``scan_clk`` pin
to the same trunk through a ``clock_mux`` of its own, which passes the
clock when ``test_mode`` is 1 and holds the pin low otherwise. The lanes'
core trees therefore take the same clock as the top's registers in either
mode. The lane keeps its three muxes, because it is also signed
off alone with a ``scan_clk`` pin of its own. In the top they pass the
trunk's clock in either mode. Flip-flop arrays of the elastic buffers and
the deskew FIFO are written through ``clock_gate`` cells.

Each domain has its own active-low reset. A reset is asserted
asynchronously at its ``reset_sync`` and released on the domain's clock.
Where a reset enters logic that keeps running, the ``reset_sync`` output
passes two more plain flip-flops on that clock before any logic uses it, so
both of its edges are synchronous there. Logic resets synchronously,
because ASAP7 has no scan flip-flop with an asynchronous reset.

The effect of each reset alone is listed below.

============== ===================================================================================
Reset          Effect
============== ===================================================================================
core_rst_n     Every core-clock register of the top and the lanes returns to its reset value; both
               halves of both elastic buffers of every lane are reset; the switch and
               configuration registers return to their reset values; log write pointers return to
               0, and the SRAM contents are kept.
rx_rst_nN      Lane N's aligner and ``rx_fifo`` (both halves) are reset; ``rx_capture`` and the
               aligner's search registers have none, but the aligner takes no hit until its
               search window holds only words captured after the reset ended (section 3.1); the
               lane drops ``sts_rx_ready`` and ``rx_word_valid``; its group's release is
               cancelled. This holds with rx_clk stopped.
tx_rst_nN      Lane N's ``tx_fifo`` (both halves) and ``tx_drive`` are reset and send
               ``IDLE_WORD``; the lane drops ``sts_tx_ready`` and ignores ``tx_word_*``; the top holds
               that group's ``fec_*_in_ready`` at 0.
============== ===================================================================================

An elastic buffer is reset as one unit. Each of its two resets reaches the
other half through a ``reset_sync`` on that half's clock, both pointers
return to 0, and neither half uses the other's pointer until a synchronized
flag shows that the other half is out of reset. The flag reaches the other
half's logic through no more flops than the pointer does, so a half stops
using the pointer no later than the edge at which the reset pointer
arrives. The flag of a half is
cleared asynchronously with its reset, so a half whose clock has stopped is
seen as in reset by the other.

A core reset must see core_clk running while ``core_rst_n`` is low. If the
reset both starts and ends with core_clk stopped, each elastic buffer's core
half keeps waiting for the other half's copy of the reset to fall, and the
lanes stay not ready until the next core reset with the clock running. The
bench applies a core reset with core_clk stopped and then repeats it with
the clock running. Removing this condition needs a change to the lane.

11. Modes and scan
==================

There are two modes. In ``func`` ``test_mode`` and ``scan_en`` are 0 by case
analysis. In ``shift`` ``test_mode`` is 1 by case analysis, every register
is on scan_clk, and ``scan_en`` is a timed input. In ``shift`` ``test_mode``
forces every synchronized reset inactive.

In ``shift`` scan_clk enters at the top's ``scan_clk`` port and passes the
top's core clock mux. From the mux output the core_clk trunk carries it to
the top's registers and to the ``core_clk`` pin and, through its own clock
mux, the ``scan_clk`` pin of every lane. Inside a lane the core mux passes
it to the core tree, and the rx and tx muxes take it from the same
``scan_clk`` pin. Every register of both
levels is therefore clocked through one trunk, and no lane sees scan_clk
ahead of the top's registers. The layout delays each lane's feed to its rx
and tx muxes to match the lane's core tree. That delay is set in the
physical flow, not in the RTL.

Scan is full. Flip-flops are swapped to SDFH after synthesis, except the
stages of every ``sync_bit`` and ``reset_sync``, which stay plain flops on
no chain; where more stages follow a ``reset_sync``, they are ``sync_bit``
stages too. ``test_mode`` forces each reset inactive at the
``reset_sync``'s output, ahead of those stages. A chain stays inside one
clock domain of one level and holds at most about 600 flops. Every clock
gate's test enable is ``scan_en``, so the storage behind the gates shifts
whatever its functional enable. Each lane has 16 chains, brought out on the
top's ``scan_in`` and ``scan_out``, and the top has 24 of its own.

The lane's chains are shared among its domains in proportion to their scan
flops, as the table shows. Chain C runs from ``scan_in[C]`` to
``scan_out[C]``. The chains are stitched on the built clock trees, with the
flops of one clock leaf kept together, so that few links join flops of
different clock arrival. SDFH has only an inverted output, so every stage
inverts the shifted data.

========== ============ ======== ====================
Domain     Scan flops   Chains   Longest chain
========== ============ ======== ====================
core_clk   6,485        11       590
rx_clk     1,846        4        462
tx_clk     161          1        161
========== ============ ======== ====================

12. Floorplan
=============

The lane outline has a 1.7 to 1 aspect and holds the lane's netlist at 58%
utilization as placement starts, with every flip-flop counted at the size of
the scan flop that replaces it: a die of 117.936 x 69.120 um and a core of
115.776 x 66.960 um, which the synthesized cells fill to 50.3%. An outline sized from the synthesized cells alone
(109.728 x 64.800 um) left the south regions 87 to 90% full once the clock
trees and hold buffers were in, and global routing on M2 to M5 did not
converge over the deskew storage (run L3).

In its own orientation the lane's PHY edge is west and its core-side edge
east. Each half of the lane carries one direction in data-flow order, so
that no bus crosses another unit's storage. The north band holds the
receive path from west to east: ``rx_capture`` at the receive pins,
``os_aligner``, ``rx_fifo``, ``ts_parser``, and ``deskew_fifo`` against the
``rx_word_*`` pins. The south band holds the transmit path from east to
west: the ``tx_word_*`` pins, ``tx_fifo``, and ``tx_drive`` at the transmit
pins. The south band's west end (10.75 um in run L8) holds ``tx_drive``
and the tx_clk side of ``tx_fifo``, so that the tx_clk tree stays within
that end, and the rest of the band holds the storage and its core_clk
side. The line between the bands follows the two paths' cell areas (3,357
and 1,127 um2 with scan flops, so the north band takes 75% of the core's
height). ``lane_ctl`` and the clock muxes and reset synchronizers join the
band of their clock, ``lane_ctl`` at the north band's east end beside the
``ctl_*`` and ``sts_*`` pins, which end at the band line. The bands are
placement guides: each keeps its units inside it, but lets them spread
within it and lets clock and repair buffers in. Each of the three clock
muxes is placed beside its clock pins and held there while the trees are
built, since the tree builder otherwise moves a root's driver towards its
sinks (53 um for the core mux in run L8).

The earlier floorplan put ``deskew_fifo`` in the south half beside
``tx_fifo``, so the 130-bit transmit bus from the east pins crossed the
deskew storage on M2 and M4, the only east-west layers, and the detailed
router left 5,000 to 7,000 violations there after two passes (runs L4 and
L6).

The pins are placed as follows, each group in bit order from the north or
west end of its span.

========= ===== =========================================================== ==================================
Edge      Layer Pins                                                        Span
========= ===== =========================================================== ==================================
west      M4    ``phy_rx_data``, ``rx_clk`` at their middle, ``rx_rst_n``    north end to the band line
west      M4    ``phy_tx_data``, ``tx_clk`` at their middle, ``tx_rst_n``    band line to south end
east      M4    ``rx_word_*``, ``sts_*``, ``ctl_*``, ``core_rst_n``,         north end to the band line
                ``scan_clk``, ``core_clk``
east      M4    ``tx_word_*``                                               band line to south end
north     M5    ``test_mode``, ``scan_en``, ``scan_in``                     8 to 30% of the width
north     M5    ``log_valid``, ``log_entry``                                36 to 58% of the width
south     M5    ``scan_out``                                                25 to 75% of the width
========= ===== =========================================================== ==================================

The log port leaves over the north edge above ``ts_parser``, so that its 41
nets never cross the deskew storage. ``scan_clk`` sits beside ``core_clk``
because the top drives both from one clock net (section 10).

The lane routes on M1 to M5 and has its supply pins on its M5 straps. Its
grid has follow-pin rails on M1 and M2 and pairs of M5 straps 7.68 um
(160 M5 tracks) apart, joined to the rails by M2-to-M5 via stacks. At a
5.4 um pitch the drop was 0.19% (run L6) against the lane's 0.4% share,
while every stack took M3 and M4 tracks at each rail it crossed. The drop
between straps grows at most with the square of their pitch, so the wider
pitch keeps it within 0.39%.

The lane's global routing is judged with layer adjustments of 0.30 on M2,
0.25 on M3, 0.35 on M4 and 0.25 on M5. Of the sets measured against an
earlier layout's router markers (run L7), that set put its overflow where
the router failed most often; it is a weak predictor, so a layout is
routed in full once global routing is clear at it. The floorplan above
routes with no overflow at these adjustments and to no violation in the
router's seventh pass (run L8).

The top is roughly square. Lanes 0 to 3 stand in a column on the west edge,
lane 0 at the north, and lanes 4 to 7 are mirrored about the vertical axis
on the east edge, so every PHY edge faces out. Channels between lanes are at
most 12 um. The north band holds the h2c FEC port under its pins and the
south band the c2h port. The middle band holds the eight SRAMs back to back
in two columns of four, host logs facing west and cable logs east, with the
path stages and log logic on either side and ``deskew_ctl``,
``switch_seq`` and ``cfg_decoder`` at the centre. The top routes signals on
M1 to M7, over the lanes on M6 and M7 only, and M8 and M9 carry the power
mesh.

13. Sizes and margins
=====================

13.1 Deskew
-----------

A word at NDR lasts 1.2047 ns, so ``DESKEW_DEPTH`` words absorb
``DESKEW_DEPTH`` x 1.2047 ns of lane-to-lane skew: 16.9 ns at the chosen
depth of 14. The depth may lie between 8 and 14 and is set to 14, the top
of the range, which absorbs the most skew. It was first raised from 12 to
bring the lane nearer its planned size. That size is no longer a target
(section 13.4), and the depth stays at 14 for the skew that it absorbs.
The physical FIFO holds more, because the earliest lane must
also keep the words that arrive while the release and advance loop runs:

================================================== ======== ==========================
Term                                               Words    Reason
================================================== ======== ==========================
skew                                               14       ``DESKEW_DEPTH``
marker word and advance threshold                  2        first entry, one word held
arrivals during the release loop (4 cycles)        3        0.74 words a cycle
arrivals during the advance loop (4 cycles)        3        0.74 words a cycle
pointer jitter                                     1
codec pause                                        3        section 13.2
total ``DESKEW_ENTRIES``                           26
================================================== ======== ==========================

For lane 0's rejoin (section 4) ``relay_path`` keeps 5 words of 130 bits:
the marker, and one word for each of the 4 lone advances that can be in
flight while the marker passes from the FIFO to ``relay_path``'s entry
register. Lane 0 then holds those words fewer in its FIFO than the other
host lanes hold in theirs, so the kept words take no FIFO entry.

13.2 Codec ready-low
--------------------

While the codec holds ready low, the ``fec_port`` buffer takes the advances
that its credit allows (6 words) and the deskew FIFOs then fill at 0.74
words a cycle. At the largest stated skew the earliest lane has 3 entries
left, so a ready-low of up to 11 cycles is absorbed without loss.

Ready takes effect one cycle after the codec drives it (section 6). A
ready-low of N cycles stops N transfers, one cycle later than the codec's
ready, so the buffer and the deskew FIFOs fill for N cycles, and the 11
cycles are counted on the ready that the codec drives.

13.3 Transmit FIFO marks
------------------------

The marks are judged on ``sts_tx_level``, the fill seen from the core side,
which reads 2 to 3 words above the transmit side's own fill because of the
read pointer's synchronizer. At a transmit-side fill of 8 after prefill the
core side reads about 10.5, and the marks sit around that.

================== ====== ===========================================================================
Mark               Words  Use
================== ====== ===========================================================================
``TX_PREFILL``     8      reading starts at half full (transmit side)
``TX_LOW_MARK``    11     ``relay_path`` inserts idle words below it
``TX_READY_MARK``  13     codec input ready is 0 at or above it
``TX_HIGH_MARK``   14     ``relay_path`` deletes idle words above it
``TX_START_MARK``  16     FEC path: ``relay_path`` inserts idle words below it at the start
================== ====== ===========================================================================

Every mark but the prefill counts the lane's own writes that
``sts_tx_level`` does not show yet (4 cycles). The low mark leaves about 8
words at the transmit side, which covers the 7 or 8 cycles from a level
report to an inserted word's arrival, during which about 6 words leave. The
ready mark leaves 3 entries for the words already on their way when ready
falls.

The start mark is the highest that cannot overflow a FIFO, since the core
side reads 2 to 3 words above the transmit side. In the FEC path the codec
input ready also counts every write, inserted idle words included, and is
held at 0 for 16 cycles after the codec first offers a word, or next
offers one after the group starts over (section 5). The codec
then keeps about 12 words at NDR beyond its latency, and the FIFOs are
full. A codec ready-low of 11 cycles stops 8.1 words at 0.74 words a
cycle, which the words held in the codec cover before the FIFOs draw on
their own fill, with margin for a transmit clock that wanders by 2 words
(interface specification, section 1).

13.4 Cell counts
----------------

The counts are those of synthesis with ``DESKEW_DEPTH`` at 14, before
scan, buffering for placement and the clock trees: run L6 for the lane
and run R4 for the top. The lane's counts per unit are listed below with
the plan's estimates.

================= ======== ======== =======================================
Unit              Planned  Counted  Reason for the difference
================= ======== ======== =======================================
``rx_capture``    300      256
``os_aligner``    7,000    6,282
``rx_fifo``       3,000    2,325
``ts_parser``     5,000    1,271    the check field is one XOR tree a bit
``deskew_fifo``   6,000    7,079    26 entries of 130 bits
``lane_ctl``      800      125      registers only
``tx_fifo``       5,000    4,334
``tx_drive``      300      403
wrappers          \-       88
lane              28,000   22,163
================= ======== ======== =======================================

The plan's unit estimates add up to 27,400 and its estimate for the lane
was about 28,000. The lane is 5,837 cells (21%) under it, mostly because
the parser and the control registers need far less logic than planned.

The top's own cells are listed below. The plan estimated about 16,000
cells for them as a whole.

================= ======== =================================================
Unit              Counted  Content
================= ======== =================================================
``fec_port`` x 2  15,888   output buffers of 6 words of 512 bits, 6,144 of
                           its 7,232 flops
``relay_path``    6,985    routes, idle insertion and deletion
``cfg_decoder``   2,501
``exch_log`` x 8  1,840    besides the eight SRAMs
``deskew_ctl``    689
``switch_seq``    56
wrappers, top     534
relay             28,493
================= ======== =================================================

The top is 12,493 cells (78%) over the estimate, mostly because of the
two FEC ports' output buffers. Both levels are built at the size that
synthesis gives: no logic is added to reach a size, and none is removed
to meet one. After placement, the clock trees and repair the lane holds
26,403 cells (run S2) and the top 51,364 without its well taps, 13,018 of
them hold buffers (run R4).

13.5 Outline
------------

The lane outline holds the lane's netlist at 58% utilization as placement
starts, with each flip-flop counted at the size of the scan flop that
replaces it, and is 1.7 times as wide as tall. Its derivation is listed
below.

=================================== ======================= ==========================
Term                                Value                   Reason
=================================== ======================= ==========================
synthesized cell area               3,900.0 um2             run L6
core                                115.776 x 66.960 um     58% as placement starts,
                                    (7,752.4 um2)           1.7 to 1
core margin                         1.08 um                 four rows
die                                 117.936 x 69.120 um     8,151.7 um2
die-area goal                       at most 8,200 um2
=================================== ======================= ==========================

The synthesized cells fill 50.3% of that core. As placement starts in run
L6, with the scan flops in, the cells fill 58.3%.

The top's die follows from the lane outline: two columns of four lanes,
the SRAM column between them in a middle band, and a codec band at the
north and at the south. Its derivation is listed below, in um.

=================================== ======================= ==========================
Term                                Value                   Reason
=================================== ======================= ==========================
lane pitch                          81.000                  69.120 + 12, down to
                                                            whole rows
channel between lanes               11.880                  at most 12
port strip at each lane column      3.780                   port buffers and the 2 um
                                                            row cut beside the lanes
middle band                         82                      two SRAMs 16.72 wide back
                                                            to back, the path stages,
                                                            log logic and control
north and south bands               22 each                 codec ports
core width                          325.458                 2 x (117.936 + 3.780)
                                                            + 82, on the site grid
core height                         356.130                 4 x 81.000 - 11.880
                                                            + 2 x 22, on the rows
margin                              1.08                    four rows
die                                 327.618 x 358.290       117,382 um2
die-area goal                       at most 117,400 um2
=================================== ======================= ==========================

Run R4 built this outline, and the top's own cells fill 17.4% of the core
that the lanes and SRAMs leave free, so the lanes and not the top's logic
set its area. Both dies meet their goals with little room, 48 um2 in the
lane and 18 um2 in the top. A larger lane outline therefore breaks both
goals, and a change of the lane's height moves the top's by four times
as much.

14. Timing budgets
==================

The main budgets at SS with 5% OCV are listed below.

====================================== ===========================================================
Path                                   Budget
====================================== ===========================================================
core register to register              888.8 - 25 - 36 (SDFH setup) - 10 (clock OCV) = 818 ps, /1.05
                                       and less 97 ps of SDFH clock-to-output: about 680 ps of logic
PHY receive                            input 783 ps max, 60 ps min against rx_clk at the port:
                                       1204.7 - 783 - 35 leaves about 390 ps plus the capture
                                       clock's insertion; capture flops on a short branch
PHY transmit                           output 783 ps max, -40 ps min against tx_clk at the port:
                                       387 ps for insertion, clock-to-output and wire
FEC ports                              400 ps input and output against the mean clock arrival at
                                       the port registers: 463.8 ps for clock-to-output and wire
Gray pointer buses                     500 ps from launch flop to first synchronizer flop, 150 ps
                                       spread between bits
core_clk tree                          595 ps insertion and 100 ps skew over all lanes
rx_clk and tx_clk trees                250 ps insertion from the lane port, 80 ps skew
====================================== ===========================================================

The lane's own port budgets follow from the top's: the PHY ports are the
top's PHY ports with no logic between, and the ``ctl_``, ``sts_``,
``rx_word_``, ``tx_word_`` and log ports are registered at both ends, so the
lane gives each of them half of the core period less the top's wire.

15. RTL freeze
==============

The RTL of both levels is frozen at commit e234de9, the last change that
the first routed runs called for (a bench check in ``relay`` that waits for
the reset after test mode). From that commit on, an RTL change is made only
for a reason from a report, a review item or a failing test, and the
reason is recorded with the change.

The changes made after the freeze are listed below. Changes 1 to 3 answer
misses of sign-off record S2 (commit afa2bbd, routed layouts L6 and R4) and
the records that followed it; change 4 answers sign-off record S9. Changes
5 to 9 answer faults that directed inputs showed at the top-level ports,
each with a bench test that fails without the change.

==== =============================== ============================================================== ==============================================
No.  Change                          Reason                                                         RTL
==== =============================== ============================================================== ==============================================
1    Codec output ready with a       func setup at SS missed by 83.0 ps on 71 endpoints of R4, all  ``fec_port``: ready enters only the valid
     latency of one cycle            from ``fec_h2c_out_ready`` to the enables of the entry clock   register, and every clock gate and the 512-bit
                                     gates of ``u_fec_north``'s queue and their clones. The ready   select run from registers
                                     arrives at 0.933 ns (400 ps after the port registers' mean
                                     clock arrival of 0.514 ns) and passed the output register's
                                     load, the bypass and the push to gates clocked at 0.373 ns
                                     with 80 ps of library setup.
2    Both clock pins of every lane   shift hold missed from the lanes' flops to the top's           ``relay``: the lanes' ``core_clk`` and
     on the top's muxed core clock   registers, by 422.4 ps at SS (4,782 endpoints) and 274.0 ps    ``scan_clk`` pins on the output of
                                     at FF in the flat timing check. Each lane's core mux took      ``u_core_clock_mux``, the ``scan_clk`` port on
                                     scan_clk straight from the port and skipped the top's          that mux alone
                                     core_clk trunk, so the lanes' flops saw scan_clk ahead of the
                                     top's registers, which it reached at 1,013 ps at SS in R4.
3    Each lane's scan_clk pin        the lane's power and IR checks could not run on the routed     ``relay``: one ``clock_mux`` per lane
     through a clock mux on          lane L8 (record S4): with change 2 the pin carried the core    (``g_lane_scan[N].u_scan_mux``) passes the
     test_mode                       clock in func mode too, so the workload ran it at 0.889 ns     muxed core clock to that lane's ``scan_clk``
                                     against scan_clk's 10 ns, and the feed toggled the scan        pin when ``test_mode`` is 1 and a constant 0
                                     inputs of the lane's clock muxes with no use                   otherwise
4    The lanes' chain outputs held   func output setup at SS missed by 185.3 ps on 89 of the        ``relay``: ``scan_out[127:0]`` is each lane's
     low while test_mode is 0        scan_out ports against their 500 ps bound (record S9, layout   chain output ANDed with ``test_mode``; the
                                     R13). The bound ignores clock latency, but the lane's timing   top's own chains, ``scan_out[151:128]``, are
                                     view folds the lane's own clock insertion into its             stitched in the layout as before
                                     clock-to-``scan_out`` arcs (505.0 ps at 1.44 fF for
                                     ``scan_out[14]`` in the SS view of L16), so no top layout
                                     could meet it. Inside the lane the same path takes 224.1 ps
                                     from the flop's clock pin. A false path instead was refused
                                     by the sign-off command (record S9).
5    No idle word inserted in the    In the FEC path an idle word inserted between codec words      ``relay_path``: FEC insertion only at the
     FEC path after its start        stayed in the stream for good, so after every codec ready-low  start, up to ``TX_START_MARK``, with the
                                     that the buffers absorb the codec kept one more word per       codec's first words held 16 cycles;
                                     inserted one. Its backlog grew without bound, and the FEC      ``fec_port``: input ready from ``relay_path``,
                                     lanes carried 103.9 to 105.1 Gb/s of received words against    all writes counted
                                     106.25 Gb/s.
6    Realignment of a transmit group A lane that restarts after its own transmit reset prefills     ``relay_path``: per-lane levels, and idle
     after a lane restarts           alone and came back about 3 words deeper than the other three. words to the lanes that did not restart inside
                                     Insertion needed room in all four lanes and deletion a level   a rejoin window
                                     above the high mark, so the spread stayed, and a later change
                                     to FEC underran the shallow lanes one at a time and left one 8
                                     words out of step.
7    Configuration while the switch  A request carried out in the FEC path held its response, and   ``cfg_decoder``: only a ``SWITCH`` write with
     register selects FEC            with it the decoder, until the path was transparent, so the    bit 1 at 0 is carried out while FEC is
                                     write of ``SWITCH`` that was to return the relay was dropped.  selected; ``switch_seq``: a held change to FEC
                                     A held change to FEC could also be loaded while another        waits for an idle decoder
                                     response waited. Only ``core_rst_n`` recovered.
8    Lane 0 released alone while the With a host lane in reset, requests on lane 0 were discarded   ``deskew_ctl``: lone release and advance of
     host group is not released      in its deskew FIFO and neither answered nor counted. Once      lane 0, which rejoins at a marker without a
                                     every host lane was ready again, lane 0 flushed to gather with flush; ``relay_path``: requests from its
                                     the others, and a request that arrived before the group's      words, the marker and the words behind it
                                     release was lost. With a cable lane in reset, a response       replayed at the rejoin, and responses also in
                                     waited for the cable group's release, because it could only    idle words inserted to lane 0
                                     replace an idle word forwarded from lane 4.
9    ``CODEC_WORDS`` counts up to    The 8-bit counts wrapped at 256 words. With a codec of 400     ``fec_port``, ``cfg_decoder``, ``switch_seq``:
     4,095 words                     cycles latency (296 words inside each way) the h2c count       12-bit counts, ``CODEC_WORDS`` bits 11:0 and
                                     reached 0 with 225 words still inside, a held change to FEC    27:16
                                     was loaded, and those words came back in the new FEC period.
==== =============================== ============================================================== ==============================================

Change 1 alters the codec's side of the interface: the codec must take a
word presented in the first cycle in which its ready is 0 (interface
specification, section 2). The bench's codec stand-in takes every word
presented and checks that rule (run B5). Changes 1 and 2 went through
synthesis, layout and sign-off in runs L8, R6 and record S4. Change 3
keeps the lane's own RTL as it is: in shift mode the mux passes the
top's muxed clock, which is then scan_clk, as change 2 did. A clock mux
is used rather than an integrated clock gate. With a gate there (trial
R7a), OpenSTA found no clock at the lanes' scan_clk pins in shift mode,
where case analysis holds the gate's enable at 1, so the project's own
flat timing would have left the lanes' registers unclocked.

Change 4 keeps the lane's RTL and its chains as they are, and changes
nothing in shift mode, where ``test_mode`` is 1 and the AND passes each
chain. In func mode the lanes' chain outputs are constant 0, so the test
port shows no lane state while the relay runs and no func path ends at
them; the 500 ps bound of the func constraints then holds the top's own
24 chain outputs, whose last flops are the top's. The bench checks on
every core_clk edge that ``scan_out[127:0]`` is 0 while ``test_mode`` is
0. The top's own chain outputs carry their last flops' state in func mode
and are left out of that check.
