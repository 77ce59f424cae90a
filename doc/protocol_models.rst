==================================================
Sandstone-RTM link-training relay: protocol models
==================================================

1. Models
=========

Two explicit-state models in Murphi check the parts of the relay where
requests and pipeline registers meet. They are checked with Rumur. The
message model covers the training and configuration exchange between the
host partner, the relay and the cable partner, in both paths. The pipeline
model is a cycle model of the switchover broadcast, the deskew release and
the group advance, down to the FEC port and the codec.

The two models are listed below.

============= ====================== ============================================================
Model         Source                 Scope
============= ====================== ============================================================
messages      ``model/messages.m``   TS1/TS2 exchange, speed rewrite, preset requests, SWITCH
                                     writes and reads on host lane 0, drops while busy, path
                                     changes, held change to FEC, requests in the FEC path
pipeline      ``model/pipeline.m``   switch register to apply registers, deskew FIFOs, release,
                                     cancel, hold-off, advance, FEC port credit, codec count
============= ====================== ============================================================

Every rule of section 5 is a constant or a size in one of the models. With
the constant set false, or the size one lower, the model checks the
behaviour as first specified and the checker returns the counterexample
listed in section 6.

2. Message model
================

2.1 Contents
------------

The model holds one lane pair: host lane 0 and its partner, cable lane 4.
Each of the four streams (lane 0 receive and transmit, lane 4 receive and
transmit) is an ordered queue holding one word. The relay takes a word from
a receive stream and writes it, rewritten or replaced, to the partner's
transmit stream in one step.

The words and the fields that the model keeps are listed below.

=============== =============================================================
Word            Fields kept
=============== =============================================================
TS1, TS2        speed bits 0 (HDR) and 1 (NDR), preset request, preset status
data, idle      none
request         tag (2 values), write or read, SWITCH speed and path bits
response        tag, value
=============== =============================================================

The switch register holds a speed bit and a path bit. The apply registers
take its value at the apply edge, a separate step that can fall between any
two words, which covers the two core cycles of the design and more.

In the transparent path the relay clears the NDR bit of every TS while the
applied speed is HDR, as in the design specification, section 3.3, and
relays the preset fields unchanged. A request is replaced by an idle word
and taken by the decoder, or dropped and counted if a response is pending.
A response replaces the next idle word of lane 4's receive stream once the
switch register is applied.

In the FEC path every word passes through the codec unchanged, and no
response is substituted. A request still reaches the decoder and passes on,
without its fields, to the cable partner, which ignores it. The codec is
kept only as empty or not. Any word in the FEC path leaves it not empty,
and it can empty at any step in the transparent path, where the relay
discards what the codec returns.

A write that changes the path to FEC is answered at once and held. The held
change is loaded at a step in which its response has left, the codec is
empty, the switch register is applied and the decoder is idle. The decoder
takes a request in the step that forwards it, so none arrives at the load.
A later write replaces a held change, or cancels it if its path bit is 0.
While the switch register selects FEC only a write with the path bit at 0
is carried out, and every other request is dropped and counted.

Each partner runs a reduced training sequence: poll (TS1), configuration
(TS2) and active (data and idle). A partner sends at least one TS1 before it
leaves poll, answers a TS1 received in active by training again, and counts
a TS2 only if its preset status acknowledges the partner's current preset
request. A partner changes its preset request at each retrain of its own,
so a TS2 left from an earlier exchange is ignored. On entering active a
partner takes NDR if the last TS received offered it. The host partner
sends requests while active, writes either path (a change to FEC always at
HDR), retrains after each SWITCH write response, and gives up on a request
only when no copy of it or of its response is left in the relay or the
streams.

2.2 Checks
----------

* Ownership: a response reaches only the host, matches an outstanding tag,
  and a write response holds the value written. No response reaches the
  cable partner, and no request reaches the host partner. A request that is
  never answered has been counted as dropped.
* Data: once both links are active in the transparent path with no TS in
  flight and no switchover pending, both partners run at the same speed,
  NDR only while the relay applies NDR. Once both links are active with no
  TS in flight, in either path, each partner holds the other's current
  preset request.
* Order: a partner in configuration that has not yet counted a TS2 receives
  no data or idle word. Any word a state does not expect stops the check.
* Return: while the switch register selects FEC the decoder holds no
  request or response, so it is free for the write that returns the relay
  to the transparent path.
* Progress (Rumur liveness): from every reachable state a state can be
  reached in which the switch register and the apply registers select the
  transparent path, so a write of ``SWITCH`` with the path bit at 0 can
  always be carried out. From every reachable state a state can be reached
  with no response in the decoder or on lane 0's transmit stream, so every
  request carried out is answered, and one with both links active, the
  decoder idle and the switch register applied. No state is without a
  successor.

2.3 Left out
------------

* Lanes 1 to 3 and 5 to 7, whose exchanges do not interact with lane 0's
  requests.
* More than one word in flight per stream. With two words per stream the
  state count grows about thirty times and the liveness check runs past
  the 5-minute limit.
* The codec's delay and contents. Words pass it in one step, none is lost
  at the change to transparent, and its count is kept only as 0 or more.
* The speed in the FEC path, where TS are relayed unchanged. A change to FEC
  is always written at HDR.
* Idle words that ``relay_path`` inserts while the cable group sends
  nothing, which a response can also replace.
* The width field, ``SUP_SPEED`` and ``SUP_WIDTH`` writes, log reads, the
  other registers, error responses, wrong check fields and loss of lock.

3. Pipeline model
=================

3.1 Register timing
-------------------

The model is clocked. One rule is one core_clk edge, and every register
takes its next value from the values before the edge. The rule's
parameters are the inputs of the cycle: a word from ``rx_fifo`` on each
lane, at most one event (a loss or regain of lock on lane 1, or a SWITCH
write of either path), and the codec taking or returning a word.

The register chains of the model are listed below, with the edge at which
each register takes its value.

=========== ===================================================================== ===========
Chain       Registers in order                                                    Edges
=========== ===================================================================== ===========
switchover  switch register, ``ctl_path`` input, apply register                   L to L+2
release     AM written, ``sts_marker``, release, ``ctl_release`` input            M to M+3
cancel      release low, ``ctl_release`` input low, flush, ``sts_marker`` low     C to C+3
advance     advance, ``ctl_advance`` input, FIFO read, ``sts_held``               E to E+3
word        read register, ``rx_word_*``, ``relay_path`` input, FEC port write    E+2 to E+5
=========== ===================================================================== ===========

The FIFO read at E+2 and the word on ``rx_word_*`` after E+3 follow the
interface specification, section 3. ``deskew_ctl`` counts each advance as
in flight at the three decisions after it is issued, and the FEC port
credit counts the five advances between ``deskew_ctl`` and the buffer write.

3.2 Contents
------------

The model holds one group of two lanes, the two that collide in the
release and the advance. Words carry only their index, kept modulo two AM
periods, so that a group released one period out of step is seen. The far
end sends an AM every ``PERIOD`` words, and each lane receives at most one
word per cycle with the lanes' word counts never more than ``SKEW`` apart.

The sizes of the model and of the design are listed below.

==================== ======= ========= ====================================================
Size                 Model   Design    Note
==================== ======= ========= ====================================================
lanes per group      2       4
deskew FIFO entries  3       26
AM period (words)    5       41 to 64  must exceed FIFO entries plus skew (R9)
lane skew (words)    1       14
hold-off (cycles)    3       8         3 is the least that the chains of section 3.1 allow
FEC port buffer      2       6         with a credit in both paths (R6)
codec words          1       \-
==================== ======= ========= ====================================================

3.3 Checks
----------

* Switchover: the apply registers of both lanes and of ``relay_path``
  change on one edge, and two edges after the switch register changed they
  hold its value.
* Advance: no advance reaches an empty deskew FIFO, and the words read on
  one advance have the same index in both lanes. An error in the group
  since its release (loss of lock, overflow) exempts the reads up to the
  cancel, which the design specification allows.
* FEC port: the output buffer never overflows, and at the apply edge of a
  change to FEC neither the buffer nor the codec holds a word from an
  earlier FEC period.
* Progress: two edges after both lanes hold a marker with no error and no
  hold-off, the group is released, and one edge after both lanes hold a
  word beyond the reads still to come with a credit free, an advance is
  issued. Both bounds are tight: one less fails.

3.4 Left out
------------

* Lanes 2 and 3 of the group, the cable group and the c2h direction.
* Loss of lock on lane 0, and two events in one cycle. With a skew of one
  word either way, lane 1 stands for either lane.
* The speed bit, which follows the same registers as the path.
* Word contents and tags. The partial-AM cancel in ``relay_path`` is not
  modelled, because alignment is checked directly.
* The transmit FIFOs, idle insertion and deletion, and the input side's
  ready and pacing.
* The sizes of the design specification, section 13. The model's FIFOs are
  small, so an overflow is allowed and handled as the specification states.

4. Results
==========

Both models are run with ``make model``, which writes a summary line per
model to ``build/model/RESULTS.txt``. The results with every rule of
section 5 in place are listed below (Rumur 2025.02.02).

========= ======= =========== ============ ======= =======
Model     Result  States      Rules fired  Time    Threads
========= ======= =========== ============ ======= =======
messages  pass    6 057 631   27 421 130   89 s    4
pipeline  pass    540 742     15 805 324   87 s    2
========= ======= =========== ============ ======= =======

Most of the message model's time goes to the liveness proof, which runs on
one thread. With 2 threads the same model passes in 107 s.

Each rule was checked by setting its constant false or its size one lower.
The outcomes are listed below.

================================ ======================================================= ========
Change                           Outcome                                                 Case
================================ ======================================================= ========
RESPONSE_AFTER_APPLY false       partners settle at different speeds                     6.1
REQUEST_WHEN_ACTIVE false        idle word inside the cable partner's TS2 exchange       6.2
DECODER_FREE_IN_FEC false        decoder busy while FEC is selected                      6.11
either half of R11 alone         decoder busy while FEC is selected                      6.11
FLUSH_ON_NOT_READY false         group read one AM period out of alignment               6.4
FLUSH_ON_HUNT_OVERFLOW false     group read one AM period out of alignment               6.5
HOLDOFF 2                        group released on stale markers, read out of alignment  6.6
IN_FLIGHT 2                      advance on an empty deskew FIFO                         6.7
CREDIT_IN_BOTH_PATHS false       FEC port output buffer (2 entries) overflow             6.8
FLUSH_FEC_ON_EXIT false          word of an earlier FEC period at the change to FEC      6.9
HOLD_FEC_WHILE_SWITCHING false   word of an earlier FEC period at the change to FEC      6.10
FEC port 6, credit in FEC only   pass, 1 278 804 states in 219 s                         6.8
PERIOD 3 (FIFO 3)                group read one AM period out of alignment               6.5
PERIOD 4 (FIFO 3, skew 1)        pass                                                    6.5
RELEASE_LIMIT 1, ADVANCE_LIMIT 0 progress bound exceeded (bounds are tight)              \-
================================ ======================================================= ========

With ``DECODER_FREE_IN_FEC`` false the return check fails at once, after
3 260 states and 7 810 rules fired in 0 s with 4 threads (the count at
which the threads stop varies from run to run). The busy decoder then holds
the relay in the FEC path for good. With the return check left out, all
three liveness checks fail after 7 107 239 states and 31 245 162 rules
fired, in 230 s with 4 threads and 274 s with 2, close to the 300 s limit.

Two rules that were tried are not needed. Holding a speed apply until lanes
0 and 4 are both active gives no counterexample once rule R1 holds, and
restarting the hold-off on an error while the release is low gives none
once rules R3 and R4 hold.

5. Rules for the specification
==============================

The models pass only with the rules below. Each is stated for the
specification, with the section it belongs to.

R1. The response to a write to ``SWITCH`` that changes the speed leaves
    the relay only after the written value is in every apply register
    (interface specification, section 6). A host changes the speed by
    writing ``SWITCH``, waiting for the response and then retraining the
    link, and does not retrain while such a write is outstanding. The speed
    is settled by the TS exchanged after the response. The response to a
    held change to FEC is still sent at once, so it does not show that the
    path has changed.

R2. The host sends configuration requests only while lane 0's training
    state is active (interface specification, section 5). A request in TS1
    or TS2 becomes an idle word inside the cable partner's TS exchange.

R3. The deskew FIFO holds no marker while its receive side is not ready: a
    lane that drops ``sts_rx_ready`` empties the FIFO and hunts for a new AM
    once ready again, whether or not the group is released (design
    specification, section 3.4).

R4. Before the release, a deskew FIFO that is full when a word arrives
    pulses error bit 1, empties and hunts for the next AM. It does not keep
    its marker and drop words behind it (design specification, section 3.4).

R5. The hold-off after a cancel covers the ``ctl_release`` input register,
    the flush and the ``sts_marker`` register: at least 3 cycles with the
    chains of section 3.1. The specified 8 cycles meet it (design
    specification, section 4).

R6. The FEC port buffer must take every advance that is in flight at the
    apply edge of a change to FEC (design specification, sections 4 and 6).
    An advance issued in the transparent path needs no credit, but its word
    can reach ``relay_path`` after that edge and is written to the buffer.
    Either ``FEC_OUT_ENTRIES`` is at least the number of advances between
    the ``deskew_ctl`` decision and the buffer write (5 in the chains of
    section 3.1) and the buffer is empty at the change (rules R7 and R8),
    or every advance takes a credit in both paths. The model passes both
    ways: with 2 entries and a credit in both paths, and with 6 entries and
    a credit in the FEC path only. The design's 6 entries meet the first
    condition only while ``relay_path`` adds no register beyond those of
    section 3.1.

R7. At the apply edge of a change to transparent the FEC port output buffer
    is emptied, and its words are lost with those inside the codec (design
    specification, section 7). Counting the buffer in ``CODEC_WORDS`` would
    serve as well.

R8. A change to FEC is loaded only in a cycle in which ``CODEC_WORDS`` is 0
    in both directions and every apply register already holds the switch
    register's value (interface specification, section 6). Otherwise a
    word written to the buffer in the last FEC cycles reaches the codec
    after the count was read.

R9. The far end's AM spacing must exceed ``DESKEW_ENTRIES`` plus the
    largest lane-to-lane skew, 26 + 14 = 40 words (interface specification,
    section 4). A lane that holds an AM which another lane missed must
    overflow and hunt again before the other lane takes the next AM.
    Otherwise the group is released one AM period out of step with an AM in
    every lane, which the partial-AM check cannot see. "At least every 64
    words" allows such spacings, so a spacing of 41 to 64 words is
    required. The model fails at a spacing equal to its FIFO size and passes
    at its FIFO size plus its skew.

R10. ``deskew_ctl`` counts an advance as not yet seen in ``sts_held`` for
     exactly as many decisions as the registers between its advance
     register and the ``sts_held`` it reads (three in the chains of section
     3.1, one more with a status register in the top). A shorter count lets
     an advance reach an empty FIFO.

R11. While the switch register selects FEC, from the cycle in which a
     change to FEC is loaded, only a write of ``SWITCH`` with bit 1 at 0 is
     carried out, and every other request is dropped and counted. A held
     change to FEC is loaded only in a cycle in which the decoder has no
     request in progress, no response to send and no request arriving
     (design specification, section 9, and interface specification,
     section 6). Otherwise a response can be held until the path is
     transparent again, either that of a read carried out in the FEC path
     or one that still waits for an idle word on lane 4 when the change is
     loaded. The write of ``SWITCH`` back to transparent is then dropped, as
     is every later request, and the relay stays in the FEC path. Each half
     of the rule is needed.

6. Cases for the testbench
==========================

Each case gives the stimuli and the outcome that the bench must check. The
host partner and cable partner are bench models. Cases 6.1 to 6.3 and 6.11
use lanes 0 and 4, and cases 6.4 to 6.10 use the host group unless stated.

6.1 SWITCH response against the apply edge
------------------------------------------

Stimuli: both links active at HDR, cable partner sending idle words. The
host writes ``SWITCH`` = 0x1 (NDR, transparent) and, on the response,
retrains. Repeat with a write of 0x0 sent as soon as the first response
arrives.

Outcome: each response leaves on lane 0 only after ``sts_speed`` of all
eight lanes shows the value written. Every TS that lane 4 transmits after
the host's retrain starts has the NDR bit as the host sent it, and both
partners settle at NDR (then HDR).

6.2 Request during training
---------------------------

Stimuli: host partner sends a configuration read between two TS2 on lane 0
while lane 4's partner is in its TS2 exchange.

Outcome: lane 4 transmits ``IDLE_WORD`` in place of the request, the
response is sent in place of an idle word on lane 0, and the bench's cable
partner reports the idle inside its TS2 exchange. This records the hazard
behind rule R2.

6.3 Two requests outstanding
----------------------------

Stimuli: links active, cable partner holding its idle words back so that no
response can leave. The host sends a write (tag 0) and then a read (tag 1).
The cable partner then resumes idle words.

Outcome: exactly one response (tag 0) reaches lane 0. Lane 4 transmits
``IDLE_WORD`` in place of both requests. ``CFG_DROPS`` reads 1.

6.4 Loss of lock before the release
-----------------------------------

Stimuli: all four lanes hold the marker of AM k, the release not yet
raised. Lane 1 loses lock (``LOSS_COUNT`` invalid words) and relocks after
AM k has passed it and before AM k + 1.

Outcome: lane 1's deskew FIFO is empty while it is not ready
(``sts_marker`` 0). Lanes 0, 2 and 3 overflow (error bit 1) before AM
k + 1, empty and hunt. The group is released on AM k + 1, and every
advance reads words of one index in all four lanes.

6.5 Missed AM and AM spacing
----------------------------

Stimuli: lane 2 held out of lock while AM k passes and relocked before AM
k + 1, with lane 2 the earliest lane at the full skew of 14 words. Run with
AM spacings of 64 and of 41 words.

Outcome: the lanes that hold AM k overflow, pulse error bit 1 and hunt
before lane 2 takes AM k + 1, and the group is released aligned at AM
k + 1. A run with a spacing of 26 words, which rule R9 excludes, shows
whether the group is released out of step.

6.6 Cancel and stale markers
----------------------------

Stimuli: group released. One lane pulses error bit 0 and relocks at once,
before the next AM.

Outcome: ``ctl_release`` stays low for at least 8 cycles, the release is
not raised again on the markers held before the cancel, and the next
release is at a new AM with the group aligned.

6.7 Advance at the threshold
----------------------------

Stimuli: group released, each lane receiving one word every other cycle so
that ``sts_held`` stays at 0 or 1 with advances in flight.

Outcome: error bit 1 never pulses and ``rx_word_valid`` has no idle word
from an empty FIFO. Every advance reads a word.

6.8 Change to FEC at full rate
------------------------------

Stimuli: transparent path, group advancing every cycle,
``fec_h2c_out_ready`` held low. Write ``SWITCH`` path = FEC.

Outcome: the words of the advances issued before the apply edge and routed
after it fit the FEC port buffer. No word is dropped. Advances stop when
the credit is used up and resume with ready.

6.9 Quick return to FEC
-----------------------

Stimuli: FEC path, ``fec_h2c_out_ready`` low so that the output buffer
holds words. Write ``SWITCH`` path = transparent, then path = FEC as soon as
its response arrives.

Outcome: the buffer is emptied at the apply edge of the change to
transparent. The change to FEC loads only when ``CODEC_WORDS`` is 0 and the
apply registers show transparent. No word advanced before the change to
transparent leaves on ``fec_h2c_out_data`` after the return to FEC.

6.10 SWITCH writes on consecutive requests
------------------------------------------

Stimuli: FEC path with words in flight from the deskew FIFOs. A write of
path = transparent and a write of path = FEC reach ``cfg_decoder``
back to back, the second one cycle after the first response leaves.

Outcome: the change to FEC is held until the transparent value is in every
apply register and ``CODEC_WORDS`` is 0. No word of the first FEC period is
returned by the codec into the second.

6.11 Return from FEC
--------------------

Stimuli: both links active, transparent path. The host writes ``SWITCH``
path = FEC and, once ``sts_path`` of all lanes shows FEC, sends a read and
then a write of path = transparent. Repeat with the read sent as soon as
the first response arrives and the cable partner sending data words, so
that the read's response waits for an idle word.

Outcome: the read in the FEC path is dropped, counted in ``CFG_DROPS`` and
reaches lane 4 unchanged. The write of path = transparent is carried out,
and its response leaves on lane 0 once ``sts_path`` of all lanes shows
transparent. In the repeat the change to FEC loads only after the read's
response has left.

7. Running the models
=====================

``make model`` builds both verifiers and runs them, and
``make model-messages`` or ``make model-pipeline`` runs one. Each verifier
is generated by Rumur (Debian package ``rumur``), compiled with
``cc -O2 -mcx16`` and run with 2 threads and a 300 s limit. Its log is kept in ``build/model`` beside the summary. A
time-out, a failed build or a log without the verifier's summary is
reported as a failure, and ``make model`` then exits non-zero.
