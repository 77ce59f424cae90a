==========================================
B1 to B3: bench, coverage and mutants
==========================================

The bench ``relay_tb`` runs ten runs of the whole relay through ``signoff
run signoff/relay.toml --only design,bench``; the lane is tested where it
stands (``dut.u_lane0``). The three runs below decided what changed.

B1 (commit 6efde09). Eight runs failed on the first RTL. The faults were:
transmit FIFO underruns at the NDR drain rate, because idle insertion began
only at 4 words of core-side fill, which reads 2 to 3 words high and arrives
6 or 7 cycles late; skew beyond ``DESKEW_DEPTH`` released after a hold-off,
because the check ran only while markers were missing; and the switchover
assertion firing as the core reset fell, because the lanes take that reset
two edges after the top. The low mark went to 11 with a stop at the ready
mark, the skew check now judges the spread of held words until the release,
and the assertion stops with the reset pin. Eight of ten then passed.

B2 (commit e28be34). ``resets`` failed with a transmit FIFO error on lane 5
as tx_rst_n5 fell::

    BENCH FAIL at 1074.432 ns: after tx_rst_n5: ERRORS reads 00200000

The read pointer's reset reached the core side through its two
synchronizer flops one edge before the registered alive flag fell, so a
write pointer of 16 read as a full FIFO for one cycle. The synchronized flag
now stops the half too. ``switch_ndr`` and ``switch_hdr`` failed the loss
bound at a change to transparent because the bench counted idle words that
arrived after the apply edge; the bench was corrected and the specification
states the bound (section 7).

B3 (the commit named in the runs table). All ten runs pass at both levels:

================== ======== ================================================
Run                Time (s) Covers
================== ======== ================================================
workload           2.07     training, then full rate on eight lanes both ways
workload_fec       2.10     the same through the codec stand-in
training           1.46     capability rewrite, HDR speed, bad check field
config             2.30     every register, a full log read, drops
switch_ndr         2.72     path changes each way, CODEC_WORDS, core reset
switch_hdr         1.21     the same at HDR lane clocks
resets             1.60     each reset alone, rx reset with rx_clk stopped
errors             1.95     bit slips, marker misalignment, FIFO errors
skew_fec           6.66     largest skew for 10,000 cycles, codec stalls
skew_transparent   8.51     largest skew, and one to three words beyond
================== ======== ================================================

Figures: ``lane_gbps`` 106.25 Gb/s (transparent), 103.95 Gb/s in the FEC
path, the longest codec ready-low absorbed at the largest skew 12 cycles,
and a skew of 15 words the first to be reported (``DESKEW_DEPTH`` + 1, as
the clock phases allow). Coverage: 99.43% of lines and 99.23% of branches.
Mutants: 28 of 30 caught (93.3%) and 12 of 20 in control logic (60%,
against 70%), so the control bar is listed as pending.

What failed or went unchecked:

* ``switch_hdr`` fails with Verilator seeds 4 and 5 (not the seed that
  ``signoff`` uses): at the HDR drain rate the codec's burst after ready
  falls overfills a transmit FIFO, because the ready mark does not count the
  words on their way. Counting them was tried and took the FEC throughput
  down to 87.4 Gb/s, so it was withdrawn; the fault stays open.
* Surviving control mutants sit in the receive FIFO's full term (the FIFO
  never fills by design), the deskew FIFO's write-when-full term, reset and
  alive synchronizer stages, and one node of lane 4's hit tree.
* Two writes of ``SWITCH`` in one switchover, ``CFG_DROPS`` saturation and
  ``scan_out`` are not checked.

B4 (commit 10681ee). The HDR failure was in ``fec_port``: its ready mark
read ``sts_tx_level`` alone, which shows a write four edges late, so a
codec burst that arrived as ready fell took a transmit FIFO to 16 entries.
The port now adds the group's codec words of the last four edges, as
specification section 13.3 asks. The highest transmit level at HDR is now
13 to 14 words over seeds 1 to 8. Three bench phases were added: equal skew
on a group with codec ready held low for 26 to 40 cycles (``skew_fec``), a
sweep of 64 bit offsets per lane with the log counts checked (``errors``),
and a core reset with core_clk stopped while the transmit pointers stand
near 20 (``resets``).

================================ ============ ============
Figure                           B3           B4
================================ ============ ============
``lane_gbps`` (transparent)      106.25       106.25
FEC path (Gb/s)                  103.95       103.90
Lines covered                    99.43%       99.44%
Branches covered                 99.23%       99.24%
Mutants caught, all              28 of 30     28 of 30
Mutants caught, control          12 of 20     16 of 20
Runs passing at seeds 1 to 8     78 of 80     80 of 80
Total simulation (s)             31           19.9
================================ ============ ============

The four control mutants that survive cannot be told apart at the relay's
ports in any specified operation: lane 5's ``core_tx_reset_late`` first
stage stuck at 1 lets a lane accept ``tx_word_*`` one edge earlier after a
reset, which the specification does not fix; lane 2's ``rx_fifo``
``read_gray`` enable inverted only affects the full term of a FIFO that
never fills; ``deskew_ctl``'s ``recent`` without reset shifts out before any
release can use it; lane 7's underrun toggle without ``read_running`` is
masked by the read-alive flag that falls first.

The new reset phase found that a core reset that starts and ends with
core_clk stopped leaves the lanes not ready until a reset with the clock
running (specification, section 10). The bench repeats the reset with the
clock running, and the lane is unchanged. Not run: any netlist simulation of
the bench.

B5 (commit 6ed2b87). The codec's output ready now has a latency of one
core cycle (interface specification, section 2). The bench's codec takes
every word presented with valid and fails when valid follows a cycle with
ready low, at both codec output ports; a copy of the bench that forces
valid against the rule was seen to fail at each port (940 and 992 cycles
in). Before the codec was changed, four runs failed by one skipped word
each (``workload_fec``, ``switch_ndr``, ``switch_hdr``, ``skew_fec``). A
new check in ``back_to_transparent`` holds ready low across the apply edge
of a change to transparent, so that a word waits in the output register,
and fails if that word is presented; it kills mutant 101.

================================ ============
Figure                           B5
================================ ============
``lane_gbps`` (transparent)      106.25
FEC path (Gb/s)                  103.90
Codec stall absorbed (cycles)    12
Lines covered                    99.44%
Branches covered                 99.25%
Mutants caught, all              27 of 30
Mutants caught, control          17 of 20
================================ ============

Survivors: 7, 11 and 97 (the receive FIFO's full detection, which the
specification says is never reached and gives no outcome for), 18 (lane
7's rx clock mux with its functional clock inverted, which a zero-delay
simulation does not see), 95 (lane 5's transmit reset released one core
edge early, for which no latency is specified) and 105 (lane 7's underrun
term without ``read_running``; a transmit reset timed to the cycle the
FIFO runs empty was tried and both designs read the same ERRORS, because
the core half is already in reset when the event arrives).

B6 (commit d37901f). Each lane's scan_clk pin now takes the muxed core
clock through a clock mux of its own (specification, section 15, change
3). The bench passes all ten runs, coverage is unchanged, and the mutant
set, drawn again from the changed RTL, has new numbers.

================================ ============
Figure                           B6
================================ ============
``lane_gbps`` (transparent)      106.25
FEC path (Gb/s)                  103.90
Codec stall absorbed (cycles)    12
Lines covered                    99.44%
Branches covered                 99.25%
Mutants caught, all              27 of 30
Mutants caught, control          16 of 20
================================ ============

Survivors, none of them yet given a better test:

* 7 and 97: the receive FIFO's full detection and its read pointer, which
  the specification says is never full, as in B5.
* 12: bit 0 of lane 6's synchronized read pointer in the receive FIFO
  stuck at 0, which again only reaches the full detection. Not analysed
  further.
* 11: the clock input of lane 1's new scan clock mux stuck at 1, so the
  lane's registers get no clock in test mode. The bench runs test mode
  only to check the resets that follow it and never looks at a lane's
  registers there, so a test-mode run that expects a lane to move is
  needed.
* 95 and 105: as in B5 (lane 5's transmit reset, lane 7's underrun term).
* 98: the deskew controller's ``recent`` register held by its reset
  stage. Not analysed.

B7 (commit fb8eeff). The ``errors`` run gains a test-mode phase. After
200 cycles of data words on both groups, the functional clocks are held
low, as the tester holds them (integration notes, section 6), and
test_mode is raised with scan_en low. Every register then runs on
scan_clk (specification, sections 10 and 11), so each lane's transmit
register must step through the distinct words that its FIFO still holds.
The phase counts the new words at ``phy_tx_data`` of all eight lanes over
8 scan_clk cycles and fails a lane with fewer than 4. The sample after
the first scan edge is the reference, because a clock mux switching onto
a stuck pin gives one edge of its own.

The good design gives 8 new words on every lane at seeds 1 to 5. A copy
of the RTL with mutant 11 built in (lane 1's scan clock mux with its
scan_clk input tied to 1) failed with 0 new words on lane 1 and 8 on the
others. The phase adds about 280 ns of simulated time.

================================ ============
Figure                           B7
================================ ============
``lane_gbps`` (transparent)      106.25
FEC path (Gb/s)                  103.90
Codec stall absorbed (cycles)    12
Lines covered                    99.44%
Branches covered                 99.25%
Mutants caught, all              28 of 30
Mutants caught, control          16 of 20
================================ ============

The draw is B6's. Mutants 27, 92, 96, 99 and 102 count as caught
because their runs hung, which the command scores as a kill. Survivors,
each read again against the documents:

* 7, 12 and 97: the receive FIFO's synchronized read pointer feeds only
  the write half's full term, which can only drop words. The
  specification (section 3.2) says the FIFO never fills, and the
  interface gives it no level, status or error bit. It could fill only
  if core_clk stopped while rx_clk ran outside a reset, which the
  integration notes (section 5) do not allow, and even then no outcome is
  stated.
* 98: with the mutant, ``recent`` still shifts in zeros during a reset,
  because the release is low and no advance is issued, so it is empty
  after 5 core edges. A legal core reset lasts at least about 11 cycles
  with the clocks running (integration notes, section 5), so the two
  designs cannot differ at a later release.
* 95 and 105: as in B5 (no release latency is specified for the
  transmit reset; the underrun toggle is masked by the alive flag).

Not run: the new phase on a netlist (gate-level simulation).

B8 (the commit that adds this entry, on the RTL of commit ee07717). The
function check (``signoff run signoff/relay.toml --only
lock,design,bench,coverage,mutants -j 4``) on ee07717 with the bench of
that commit left survivor 107: ``rejoin`` stuck at 1 in ``relay_path``,
so that a transmit group is realigned whenever its levels differ by 3
words, not only in the window after a lane's restart. The bench's slot
check accepted a realignment at any time when the lanes that gained slots
were ahead in time, and no test spread the levels of a settled group by
3 words. Three changes:

* The slot check accepts a realignment only until ``rejoin_until`` of a
  transmit restart, and never one that gives slots to the lane that
  restarted (design specification, section 5).
* The phase wander is run in four rounds, in ``workload`` (transparent
  path) and ``workload_fec`` (FEC path, beside the codec stalls): one
  cable lane 2 words either way, two cable lanes 1 word each in opposite
  directions, the whole cable group 2 words together, and host lane 0 2
  words either way. The FEC path may take no idle word during the whole
  wander, as during the stalls before it.
* ``resets`` watches the host group's columns once lane 0 is back from
  its transmit reset.

Seen to fail: with the restarted lane marked as every lane of its group,
``resets`` fails at its first realignment (seed 1). With two cable lanes
wandering 2 words each in opposite directions in the FEC path (4 words
apart, beyond the interface specification, section 1), the slot check,
the spread check, the backlog check and the idle-word check all fail on
the RTL at seeds 1 to 3: the shallow lanes underrun during codec stalls.
That probe is not in the bench, since the input lies outside the stated
wander; it is listed as a weakness in the README.

================================ ============
Figure                           B8
================================ ============
``lane_gbps`` (transparent)      106.25
``fec_lane_gbps``                106.25
Codec stall absorbed (cycles)    12
Column skew, settled (words)     2.13
Lines covered                    99.48%
Branches covered                 99.30%
Mutants caught, all              28 of 30
Mutants caught, control          16 of 20
================================ ============

Mutant 107 is now caught by ``workload``. The survivors are 7, 12, 95,
97, 98 and 105, those of B7, each read there against the documents. The
30 runs take 43 s of simulation in all.

B9 (commits ee0942e and 31b7961, on the RTL of ee0942e). Three faults
seen at the top-level ports get a check each, on the RTL before the
mends (commit e8b7f38) and after them:

* ``resets`` reads ``LANE_STATUS`` on lane 0 2 ns after ``rx_rst_n1``,
  ``rx_rst_n2`` and ``rx_rst_n3`` fall, 35 ns behind one of lane 0's
  markers, and requires the response while the lane is down, with
  ``CFG_DROPS`` unchanged (interface specification, section 8). It then
  releases each host lane 20 words ahead of its marker and sends reads
  from 3 words before that marker to 2 after; a read no later than the
  marker, within half a word, must be answered.
* ``fec_realign`` holds one codec output's ready low for 92 cycles at the
  largest skew, six times in alternating directions, and twelve times
  for 12 cycles. The source group realigns, and the receiving group must
  take the same number of transmit slots on its four lanes between two
  markers, send a source word in every slot of a 1,200-cycle window
  afterwards, and set no transmit FIFO error bit.
* ``leave_fec_backlog`` writes ``SWITCH`` = 0x1 in the FEC path with an
  11-cycle ready-low of both codec outputs, moved one cycle a round from
  15 cycles before the apply edge to across it. Every word more than 6
  past the last word that the codec took must reach its partner lane,
  a word within those 6 on all four lanes of its group or on none, and
  ``ERRORS`` must read 0.

Seen to fail: on e8b7f38 all three fail at seeds 1 to 7 (no response
while the lane is down; marker columns 1 slot apart and ``ERRORS``
03ffff00 after the 92-cycle ready-lows; words lost and ``ERRORS``
00f00000 or 00ff0000 after the ready-low ahead of the apply edge). The
12-cycle ready-lows and the rounds across the apply edge passed on
e8b7f38 too. On ee0942e all three pass at seeds 1 to 7. A copy of
ee0942e whose lone advance waits for 5 held words (the surviving mutant
on ``lone_since`` of that commit's first mutant run) fails the reads
across the recovery at seeds 1 to 5, and ee0942e passes them at seeds 1
to 17.

================================ ============
Figure                           B9
================================ ============
``lane_gbps`` (transparent)      106.25
``fec_lane_gbps``                106.25
Codec stall absorbed (cycles)    12
Column skew, settled (words)     2.13
Lines covered                    99.49%
Branches covered                 99.31%
Mutants caught, all              28 of 30
Mutants caught, control          16 of 20
================================ ============

The tool allows 12 runs, so ``fec_realign`` and ``leave_fec_backlog`` are
runs of their own and the lane-down reads join ``resets``. The first
mutant run on ee0942e (with the bench of that commit) left survivor 28,
``lone_since[2]`` inverted in ``deskew_ctl``, which the reads across the
recovery catch. The survivors on 31b7961 are 7, 12, 95, 97, 98 and 105,
those of B8.

Commit a3595be moves repeated steps of the new checks into shared tasks
(the window of ``measure`` and ``check_full_rate``, the wait for a request
to leave the host PHY, the start-up of the two new runs) and changes no
check. The CI run on a3595be gave 32 of 32 bench items and the same six
survivors.

B10 (commits 7b4d7ea to 631e3c3, on the RTL of a8e0c74 and a3bfff4).
Lane 0 now rejoins the host group without a flush (record S16), and the
bench gets a check for it:

* ``resets`` runs six rounds of a receive reset of host lane 1, 2 or 3
  for 2.15 to 4.85 marker periods, from just behind one of its markers,
  then reads ``LANE_STATUS`` on lane 0 one at a time, each after the
  previous answer or 400 cycles, from the reset's release until three
  reads past the host group's release. The first read of each round
  waits 0 to 42 cycles, so that the rounds put a read about every 8
  cycles of the rejoin window. Every read must be answered, with the
  reset lane's bit free until the release, and ``CFG_DROPS`` must not
  change (interface specification, section 8).
* The recovery sweep of ``resets`` requires every read to be answered,
  not only those no later than the recovering lane's marker.
* ``leave_fec_backlog`` ends with a settled window. Both sources send
  idle columns for 150 cycles, which ends every backlog. The transmit
  phases of all lanes then move 2 words early and back with no idle
  column. For the next 300 cycles of idle columns, every transmit lane
  must send as many idle words between two of its source's words as the
  source did, because outside a backlog idle words are deleted only above
  ``TX_HIGH_MARK`` (design specification, sections 4 and 5).

Seen to fail: on commit 034d36a the rejoin reads lose one read in every
round at seeds 1 to 7 (six per run, none counted in ``CFG_DROPS``), and
the sweep loses the read 3.05 words after lane 2's marker at seed 1. On
a8e0c74 both pass at seeds 1 to 7. The settled window fails with a
backlog that never ends (``deskew_ctl``'s ``!shallow`` stuck at 1) at
seeds 1 to 4 and passes on the design at seeds 1 to 5.

================================ ============
Figure                           B10
================================ ============
``lane_gbps`` (transparent)      106.25
``fec_lane_gbps``                106.25
Codec stall absorbed (cycles)    12
Column skew, settled (words)     2.13
Lines covered                    99.53%
Branches covered                 99.37%
Mutants caught, all              28 of 30
Mutants caught, control          15 of 20
================================ ============

``make bench coverage mutants`` on 631e3c3 gives the figures above, with
32 of 32 bench items. The changed RTL moved the draw in ``deskew_ctl``.
A first mutant run on a3bfff4 left survivor 29, ``!shallow`` stuck at 1
in the backlog register, which the settled window of
``leave_fec_backlog`` now catches. The survivors on 631e3c3 are 6, 12,
95, 97, 98, 99 and 107. Mutants 6, 12 and 97 are the receive FIFO's
full term and read pointer (B7's 7, 12 and 97), 95 and 107 the transmit
reset and the masked underrun toggle (B7's 95 and 105), and 99 the lost
reset of the cable group's advance history (B7's 98), each as read in
B7. Survivor 98 is new: the host group's backlog loses its hysteresis
and ends once a lane holds fewer than 4 words beyond the advances in
flight, rather than at most one. The last words of the backlog then go out unpaced, and
idle columns at its tail are deleted only above ``TX_HIGH_MARK``. In a
bench copy with a monitor the levels peaked at 15 at seed 1 with no
transmit error and no word lost, and the documents fix neither the
latency nor the levels that differ, so no check that they support tells
it apart. A codec ready-low at a change to transparent at HDR, where the
pacing limit leaves less margin, is not in the bench and was not tried.

The 12 runs take 42.6 s of simulation in all on a3bfff4 (``resets``
8.7 s), over the 40 s that the command suggests for all runs together;
the settled window adds about 0.4 s. The ``errors`` run fails at
Verilator seed 5 on the RTL before and after the mend alike (after the
transmit FIFO overflow on lane 0, word 1855 left lane 0 18 slots after
word 1837 and lane 1 19 slots after it), and passes at seeds 1 to 4 and
6 to 12. A probe found it; its cause was not traced.

Commit 80eca19 moves the host group's return after the lane-0 reads into one
task, which the recovery sweep and the rejoin reads share. No assertion
was dropped, the rejoin reads gain a final ``CFG_DROPS`` read, and
``make bench`` gives 32 of 32 items. Coverage and mutants were not run
again on it.

B11 (commit 9302a55, on the RTL of a691804). The transparent backlog's
pacing follows the partner's read rate, and the aligner's hunt waits for
a window captured after its reset (record S17). The bench gets three
checks:

* ``switch_ndr`` (``backlogs_at_hdr``): with 30% idle columns both ways
  and HDR applied while the lane clocks stay at the NDR rate, two rounds
  of a cable lane's transmit reset followed by a bit slip on lane 0, then
  lane 0 placed 2 words behind the latest other host lane, then four
  rounds of a transmit reset of lanes 4 to 7 in turn (12 to 55 ns) and a
  receive reset of lane 1 (166 to 374 ns) from 5 to 47 cycles behind one
  of its markers. No cable word may be lost, and ``ERRORS`` must read 0
  600 cycles after each realignment.
* ``leave_fec_backlog`` (``fec_return_at_hdr``): transmit resets of lanes
  0 and 4, then of 2 and 6, each followed by a change to FEC and back at
  HDR with an 11-cycle codec ready-low at the change back, then idle
  columns; ``ERRORS`` must read 0 at the change and 600 cycles later, and
  the kept-word check and the scoreboard apply. ``leave_after_stall``
  takes the speed of the change.
* ``resets`` (``releases_behind_marker``): five receive resets of lane 1,
  about 200 ns each, released 0.15 to 2.5 rx_clk cycles after the edge
  that captures the word where one of its markers begins. A
  ``LANE_STATUS`` read on lane 0 sent 15 ns after the release must show
  lane 1 not ready, and a read once the host group is back must show it
  ready.

Seen to fail: on ecbf5d1 the rejoin rounds fail at seeds 1 to 8, one to
three of four rounds a seed (repeated realignments, lost words, ``ERRORS``
0x01000a00 and similar), the bit slips at seeds 1 and 5 only, the FEC
return at seeds 1 to 8 (``ERRORS`` 0x00002000, lost host words), and the
three releases within one cycle of the marker's capture read 0x0002FFFF
at every seed; the releases 1.5 and 2.5 cycles after it pass on both
RTLs. On a691804 the twelve runs pass at seeds 1 to 6, and the three
touched runs at 7 and 8, except ``errors`` at seed 5 as before.

The runs simulate 153.2 us, against 135.6 us before (``switch_ndr`` 17.3
us, was 8.4; ``leave_fec_backlog`` 15.2, was 9.7; ``resets`` 27.8, was
24.8), 42 s together in the top's sign-off S17 (41.9 s of RTL simulation),
over the 40 s that the command suggests.

================================ ============
Figure                           B11
================================ ============
``lane_gbps`` (transparent)      106.25
``fec_lane_gbps``                106.25
Codec stall absorbed (cycles)    12
Column skew, settled (words)     2.01
Lines covered                    99.54%
Branches covered                 99.38%
Mutants caught, all              26 of 30
Mutants caught, control          14 of 20
================================ ============

The figures are those of the top's sign-off S17 on 7bf7533, whose RTL
is a691804's. The changed RTL moved the draw. The survivors are 6, 12,
21, 22, 95, 97, 98, 99, 107 and 108. Three are in the new read-rate
count of ``relay_path``: 21 inverts the block boundary for the block's
first level, 22 inverts the block counter's low bit, and 107 clears
destination 0's write count in every cycle. Each leaves a group counted as read
at one rate or the other while the backlog still drains, and no check
tells the limits apart; no better test was written in this round. 6, 12,
95, 97, 98 and 99 are B10's or read as there; 108 holds the transmit
FIFO's running flag at 1 in its underrun term and was not read against
the documents.

