==========================================================
Sandstone-RTM link-training relay: interface specification
==========================================================

This document gives every port, word format and register of the relay and
of its partition ``lane``, and the outcome wherever two requests can meet on
one address or resource. Constants are those of the package ``relay_pkg``.
Times are core_clk cycles unless stated.

1. Levels and clocks
====================

The top level ``relay`` holds eight copies of ``lane``, ``u_lane0`` to
``u_lane7``. Lanes 0 to 3 are host lanes and form the host group. Lanes 4 to
7 are cable lanes and form the cable group. Host lane N and cable lane N+4
are partners: in the transparent path the words received on one are sent by
the other.

The clocks are listed below.

=========== ============================ ============ =======================
Clock       Ports (relay / lane)         Period (ps)  Relation
=========== ============================ ============ =======================
core_clk    ``core_clk`` / ``core_clk``  888.8        asynchronous to lanes
rx_clkN     ``rx_clkN`` / ``rx_clk``     1204.7       asynchronous to all
tx_clkN     ``tx_clkN`` / ``tx_clk``     1204.7       rate of partner rx_clk
scan_clk    ``scan_clk`` / ``scan_clk``  10000        shift only
=========== ============================ ============ =======================

At HDR the lane clocks run at half rate (2409.4 ps). tx_clkN has the
frequency of its partner's rx_clk and an unrelated phase, and its phase
wanders by at most 2 words, and by at most 2 words against each other
tx_clk of its group.

2. Top-level ports
==================

The ports of ``relay`` are listed below. N runs from 0 to 7.

========================= ====== ======== ========== =============================================
Port                      Dir    Width    Clock      Function
========================= ====== ======== ========== =============================================
``core_clk``              in     1        \-         core clock
``rx_clkN``               in     1        \-         receive PHY recovered clock of lane N
``tx_clkN``               in     1        \-         transmit PHY clock of lane N
``scan_clk``              in     1        \-         scan shift clock
``core_rst_n``            in     1        async      core reset, active low
``rx_rst_nN``             in     1        async      receive reset of lane N, active low
``tx_rst_nN``             in     1        async      transmit reset of lane N, active low
``test_mode``             in     1        static     1 selects scan_clk at every clock root
``scan_en``               in     1        scan_clk   1 shifts the scan chains
``scan_in``               in     152      scan_clk   chain inputs
``scan_out``              out    152      scan_clk   chain outputs; bits 127:0 are 0 while ``test_mode`` is 0
``phy_rx_dataN``          in     128      rx_clkN    receive PHY word, bit 0 earliest
``phy_tx_dataN``          out    128      tx_clkN    transmit PHY word, bit 0 earliest
``fec_h2c_out_data``      out    512      core_clk   host group to the codec
``fec_h2c_out_valid``     out    1        core_clk   a word that the codec must take
``fec_h2c_out_ready``     in     1        core_clk   the codec can take a word next cycle
``fec_h2c_in_data``       in     512      core_clk   codec to the cable group
``fec_h2c_in_valid``      in     1        core_clk
``fec_h2c_in_ready``      out    1        core_clk
``fec_c2h_out_data``      out    512      core_clk   cable group to the codec
``fec_c2h_out_valid``     out    1        core_clk   a word that the codec must take
``fec_c2h_out_ready``     in     1        core_clk   the codec can take a word next cycle
``fec_c2h_in_data``       in     512      core_clk   codec to the host group
``fec_c2h_in_valid``      in     1        core_clk
``fec_c2h_in_ready``      out    1        core_clk
========================= ====== ======== ========== =============================================

Scan chain C of lane N is ``scan_in[16 N + C]``; the top's own chains are
``scan_in[151:128]``. In RTL the scan outputs are tied low and the chains are
stitched in the layout.

A FEC word carries one 128-bit word of each lane of a group: bits
``128 K + 127`` to ``128 K`` hold lane K of the host group (h2c out, c2h in)
or lane K + 4 of the cable group (c2h out, h2c in). The FEC ports carry no
word tag.

On the input side (``fec_*_in_*``, from the codec) a transfer takes place at
a rising core_clk edge where valid and ready are both 1. Valid never waits
for ready, and the relay's ready comes from a register.

On the output side (``fec_*_out_*``, to the codec) ready has a latency of
one cycle. The relay drives ``fec_*_out_valid`` to 1 in a cycle only if
``fec_*_out_ready`` was 1 in the cycle before, and every word presented
with valid is transferred at the edge that ends that cycle, whatever ready
is then. Each word is presented once. Valid and data come from registers,
and ready reaches only the input of the valid register. The codec must:

* take every word presented with valid;
* keep room for one more word in every cycle in which it drives ready to 1,
  because the relay may present a word in the next cycle although ready has
  fallen by then;
* expect no word in a cycle that follows one with ready at 0.

The cycles around a ready-low of two cycles are shown below. The relay
holds word 3 until it may present it.

=================== ====== ====== ====== ====== ======
Cycle               n      n+1    n+2    n+3    n+4
=================== ====== ====== ====== ====== ======
``fec_*_out_ready`` 1      0      0      1      1
``fec_*_out_valid`` 1      1      0      0      1
word taken          1      2      \-     \-     3
=================== ====== ====== ====== ====== ======

Ready at 1 in cycle n - 1 is assumed. A ready-low of N cycles thus stops N
transfers, starting one cycle after ready falls.

3. Lane ports
=============

The partition's ports are listed below. Every port other than the clocks,
resets and test controls is registered inside the lane next to its pin.

========================= ====== ======== ========== =============================================
Port                      Dir    Width    Clock      Function
========================= ====== ======== ========== =============================================
``rx_clk``                in     1        \-         receive clock
``tx_clk``                in     1        \-         transmit clock
``core_clk``              in     1        \-         core clock
``scan_clk``              in     1        \-         scan clock
``rx_rst_n``              in     1        async      receive reset
``tx_rst_n``              in     1        async      transmit reset
``core_rst_n``            in     1        async      core reset
``test_mode``             in     1        static     scan clock select, resets inactive
``scan_en``               in     1        scan_clk   scan shift enable
``scan_in``               in     16       scan_clk   chain inputs
``scan_out``              out    16       scan_clk   chain outputs
``phy_rx_data``           in     128      rx_clk     receive PHY word
``phy_tx_data``           out    128      tx_clk     transmit PHY word
``rx_word_data``          out    128      core_clk   deskewed word
``rx_word_type``          out    2        core_clk   its tag
``rx_word_valid``         out    1        core_clk   one word, one cycle after an applied advance
``tx_word_data``          in     128      core_clk   word to transmit
``tx_word_valid``         in     1        core_clk   write into ``tx_fifo``
``ctl_speed``             in     1        core_clk   1 NDR, 0 HDR
``ctl_path``              in     1        core_clk   1 FEC path, 0 transparent
``ctl_release``           in     1        core_clk   deskew release of the group
``ctl_advance``           in     1        core_clk   group advance: read one deskewed word
``ctl_sup_speed``         in     8        core_clk   speed capabilities supported
``ctl_sup_width``         in     8        core_clk   width capabilities supported
``ctl_lane_id``           in     3        core_clk   lane number, for the log
``sts_marker``            out    1        core_clk   an alignment marker is held
``sts_held``              out    5        core_clk   words held in ``deskew_fifo``
``sts_tx_level``          out    5        core_clk   ``tx_fifo`` fill seen from the core side
``sts_rx_ready``          out    1        core_clk   receive side out of reset and locked
``sts_tx_ready``          out    1        core_clk   transmit side out of reset
``sts_state``             out    3        core_clk   training state
``sts_speed``             out    1        core_clk   applied speed, one edge after the apply register
``sts_path``              out    1        core_clk   applied path, one edge after the apply register
``sts_errors``            out    4        core_clk   one-cycle error pulses (table in section 7)
``log_valid``             out    1        core_clk   one log event
``log_entry``             out    40       core_clk   its fields (section 6)
========================= ====== ======== ========== =============================================

The ``ctl_`` inputs pass an input register and, for speed and path, an apply
register. A value on ``ctl_speed`` or ``ctl_path`` at edge E is in the apply
register at edge E + 1, and every word that the lane handles from then on
uses it. ``ctl_advance`` seen at edge E reads the deskew FIFO at edge E + 1
and the word is on ``rx_word_*`` after edge E + 2.

4. Word format
==============

A word is 128 bits, bit 0 first on the wire. The stream on a PHY lane is a
sequence of such words at any bit offset to the PHY's parallel words. Bits
7 to 0 of a word give its kind.

=============== ================================ =========== ========================================================================================
Kind            Bits 7 to 0 (31 to 0 for OS)     Tag         Content
=============== ================================ =========== ========================================================================================
data            ``8'h3C``                        0 data      payload in bits 127 to 8
idle            ``8'h7C``                        3 idle      idle words that the relay makes are ``IDLE_WORD``; received ones are forwarded unchanged
configuration   ``8'h5C``                        2 cfg       section 5
ordered set     ``32'hA55A_0FBC``                1 os        kind in bits 39 to 32
=============== ================================ =========== ========================================================================================

A word that matches none of these is an invalid word. It is forwarded with
the data tag.

The ordered sets are listed below. Bytes are numbered from bit 0.

====================== ========= =============================================================
Field                  Bits      Meaning
====================== ========= =============================================================
sync                   31:0      ``OS_SYNC``
kind                   39:32     ``8'h01`` TS1, ``8'h02`` TS2, ``8'h04`` alignment marker (AM)
lane number            47:40     sender's lane number
speed capability       55:48     bit 0 HDR, bit 1 NDR, bits 7 to 2 other rates
width capability       63:56     bit 0 1x, bit 1 2x, bit 2 4x, bit 3 8x, bit 4 12x
equalization request   71:64     transmitter preset requested of the far transmitter
equalization status    79:72     preset in use and acknowledgement
training flags         87:80     relayed unchanged
reserved               119:88    relayed unchanged
check                  127:120   CRC-8 of bytes 4 to 14 (``ts_crc`` in ``relay_pkg``)
====================== ========= =============================================================

The CRC-8 has polynomial x^8 + x^2 + x + 1 and initial value 0, and runs over
bytes 4 to 14, byte 4 first and each byte from its most significant bit.
An AM carries only sync and kind. The far end sends an AM on all four lanes
of a group at the same word index, every 41 to 64 words.

5. Configuration packets
========================

Requests arrive on host lane 0 as single configuration words. Responses
are single configuration words sent on lane 0's transmit stream. Their
fields are listed below.

============= ========= ========================================================
Field         Bits      Request / response
============= ========= ========================================================
header        7:0       ``8'h5C``
opcode        15:8      request: 1 write, 2 read, 3 log read; response: request | 8'h80, or 8'hFF
address       23:16     register address; for a log read, the lane in bits 18:16
tag           31:24     copied into every response
data          63:32     write data / read data, or the new value after a write
log start     71:64     log read: first RAM address
log count     79:72     log read: entries less one (0 to 255)
log entry     95:32     log response: one 64-bit entry (overlaps data)
log index     103:96    log response: its RAM address
rest          127:104   0
============= ========= ========================================================

A write is answered by one response holding the register's new value. A read
is answered by one response holding the value. A log read of count C is
answered by C + 1 responses, the entries at addresses start, start + 1 and so
on modulo 256, in that order. A request to an unmapped address, or with an
unknown opcode, is answered by one response with opcode ``8'hFF`` and data 0.
A response copies the request's address; every bit with no content for it
is 0.

6. Registers and log
====================

Registers are 32 bits wide. Unlisted bits read 0.

========= ================ ====== ============ =======================================================
Address   Name             Access Reset        Content
========= ================ ====== ============ =======================================================
0x00      ``ID``           RO     0x52544D01   identity
0x01      ``SWITCH``       RW     0x1          bit 0 speed (1 NDR), bit 1 path (1 FEC)
0x02      ``SUP_SPEED``    RW     0x03         bits 7:0, speed capabilities supported
0x03      ``SUP_WIDTH``    RW     0x05         bits 7:0, width capabilities supported
0x04      ``LANE_STATUS``  RO     0            bits 7:0 rx ready per lane, 15:8 tx ready, 16 host group released, 17 cable group released
0x05      ``ERRORS``       W1C    0            sticky: 7:0 lock lost, 15:8 deskew overflow or underflow, 23:16 transmit FIFO error, 25:24 group fault (host, cable): markers misaligned, or skew beyond ``DESKEW_DEPTH``
0x06      ``CFG_DROPS``    RO     0            bits 15:0, requests dropped while busy or while FEC is selected, saturating
0x07      ``CODEC_WORDS``  RO     0            bits 11:0 words inside the h2c codec, 27:16 inside the c2h codec
0x08+N    ``LANE_N``       RO     0            lane N: 2:0 training state, 15:8 log write pointer, 16 log has wrapped
========= ================ ====== ============ =======================================================

A write to ``SWITCH`` loads the switch register in ``switch_seq``, and its
response leaves once the value is in every apply register. A write that
changes the path to FEC is answered at once and is loaded after its response
has left, in the first cycle in which ``CODEC_WORDS`` is 0 in both
directions, every apply register holds the switch register's value and no
request is in progress or arriving. While the switch register selects FEC
only a write of ``SWITCH`` with bit 1 at 0 is carried out. The
response holds bits 1:0 of the value written.

A log event is a change of a lane's training state, or a TS1 or TS2 with a
correct check field whose lane, speed, width or equalization request field
differs from the lane's last logged TS. The lane sends it on ``log_valid``
and ``log_entry``:

============= ========= ==============================================================
Field         Bits      Content
============= ========= ==============================================================
state         2:0       training state after the event
event         4:3       1 state change, 2 TS fields changed, 3 both
lane          7:5       the lane's identity, from ``ctl_lane_id``
speed         15:8      speed field of the last TS with a correct check field
width         23:16     width field of the last TS with a correct check field
eq request    31:24     equalization request of the last TS with a correct check field
lane number   39:32     lane number field of the last TS with a correct check field
============= ========= ==============================================================

After a core reset the last TS fields are 0.

``exch_log`` writes ``{timestamp[23:0], log_entry[39:0]}`` to the lane's
SRAM at its write pointer, which starts at 0 after ``core_rst_n`` and
advances by one for each entry. The timestamp is a free-running 24-bit count
of core cycles, zero at the end of the core reset. Each entry carries the
timestamp of the cycle in which ``exch_log`` takes it from ``log_valid``. A
core reset does not clear the SRAM contents.

7. Status and errors
====================

``sts_errors`` bits are one-cycle pulses:

==== ================================================================
Bit  Event
==== ================================================================
0    loss of lock in ``os_aligner``
1    ``deskew_fifo`` overflow (a word dropped) or underflow (an advance with nothing held)
2    ``tx_fifo`` overflow (a word dropped) or underrun (the PHY got an inserted idle)
3    a TS1 or TS2 with a wrong check field
==== ================================================================

8. Requests that meet
=====================

The outcome where two requests meet on one address or resource is given
below.

================================================================ =======================================================================
Case                                                             Outcome
================================================================ =======================================================================
Log write and configuration read of one SRAM in one cycle        The write goes first; the read waits for a cycle with no write pending, so a read of the address being written returns the new entry
Write of ``ERRORS`` and a new error of the same bit in one cycle The bit stays set
Configuration write to ``SWITCH`` during a switchover            The switch register takes each write in order; each value reaches all apply registers two edges after it was loaded, so the last write wins
Change to FEC while words are inside the codec                   Held until ``CODEC_WORDS`` is 0 in both directions (section 6)
Request while a response is pending                              The request is dropped, replaced by an idle word as usual, and counted in ``CFG_DROPS``
Request while the switch register selects FEC                    A write of ``SWITCH`` with bit 1 at 0 is carried out and answered once the path is transparent; any other request is dropped and counted in ``CFG_DROPS``. In the FEC path the request word goes to the codec unchanged (specification, section 9)
Pending response when a held change to FEC is due                The change waits until the response has left and no request is in progress
Request while the host group is not released                     Lane 0 is released alone, and the request is carried out and answered, also while lane 0 rejoins the group (specification, section 4)
Core reset during a log read                                     The read and its remaining responses are abandoned
Reset of a lane during a transfer on ``tx_word_*``               The lane ignores ``tx_word_*`` from the first edge at which its transmit side is in reset; words are dropped, not queued
Reset of a lane of a released group                              The group's release is cancelled, and the other lanes flush and wait for the next marker. Host lane 0, while it is ready and reports no error, is released alone from the same edge and rejoins without a flush (specification, section 4)
Codec ready low at the release                                   The release stands; advances stop when the FEC port's credit runs out and resume with it
Codec ready low longer than the credit covers                    The deskew FIFOs fill; on overflow the group's release is cancelled and restarts at the next marker. The other group's transmit FIFOs get idle words, alike in all four lanes, until the codec's stream resumes (specification, section 5)
Codec output ready falls in a cycle with a word presented        The word is taken at the edge that ends the cycle; no word is presented in the next cycle
Codec output ready rises                                         A word held in the output buffer is presented from the next cycle on
Change to transparent while an output word is presented          The word presented in the cycle before the apply edge is taken and counted in ``CODEC_WORDS``; from the apply edge valid is 0, the output buffer is empty and ready is ignored until the path is FEC again
================================================================ =======================================================================
