==================================================
R7: top rebuilt on the routed lane's views
==================================================

Run R7 built the top from synthesis to GDS at commit d37901f (6 threads),
with three changes to the top and one to its RTL:

* each lane's ``scan_clk`` pin takes the muxed core clock through a clock
  mux of its own, which holds it low in func mode (specification, section
  15, change 3), and the tree stage hangs each of these muxes on the trunk
  leaf beside the lane's ``core_clk`` pin;
* the tree stage delays the free flops by half the latest gated branch's
  lead, so that the late gates sit in the middle of the registers' window;
* a new stage, ``shift_hold``, repairs hold with the shift constraints
  loaded before global routing;
* electrical repair after the tree and at global routing lifts the case
  analysis on ``test_mode`` and ``scan_en``.

Its trees were balanced to the routed lane of run L9, whose views were
written from L9's final database one corner a session. The top was
placed before L9 had ended, on the abstract of run L8, which L9's is
identical to.

Trials
------

Four trials on copies of R7's placed database decided the changes above
and the one after it:

* R7a, with an integrated clock gate (``clock_gate``) in place of each
  lane's scan clock mux, ran to global routing on L8's views. OpenSTA found
  no clock at the lanes' scan_clk pins in shift mode, where case analysis
  holds the gate's enable at 1, so the project's own flat timing would
  have left the lanes' registers unclocked; the RTL takes a ``clock_mux``
  instead. The trial's shift-hold stage took -116.7 ps on 403 endpoints to
  +10.0 ps with 2,767 buffers, and its global routing had no overflow
  (+0.8 ps setup, +10.1 ps hold at SS).
* R7b stopped after the tree stage with the clock mux. 1% of the top's
  registers (about 100, at x 125 to 135 um, y 195 to 200 um) came 60 ps
  after the rest. Their leaf hung from a branch buffer 135 um away through
  a long-wire repeater: the builder's branch points fall inside the lanes
  and are pushed out into the channels between them.
* The same tree with ``-balance_levels`` (R7c) or ``-obstruction_aware``
  (R7d) came out identical.
* R7c again, with each leaf whose branch buffer stands over 60 um away
  moved to the nearest buffer of the same level: 108 leaves moved, and the
  registers' spread at SS fell from 128.4 to 88.0 ps (SRAMs 47.4 to 40.4
  ps) with the mean unchanged. This is in the flow since commit 99f1537,
  after R7.

Stages
------

=================== ============ ==================================================
Stage               Time         Result
=================== ============ ==================================================
synthesis           \-           28,418 cells (R6 28,394), the eight scan clock
                                 muxes included
global placement    7.5 min      \-
clock trees         4.9 min      lane pins 263.2 to 263.9 ps at SS; lanes' flops
                                 564.4 ps and top registers 565.6 ps on average
tree repair         5.3 min      setup -8.5 ps (2), hold +8.9 ps at SS, -9.1 ps (4)
                                 at FF; 14,821 hold buffers
shift hold          2.4 min      -98.8 ps on 444 endpoints to +15.0 ps at SS and
                                 +9.7 ps at FF; 2,681 hold buffers
global routing      19.6 min     no overflow; setup +1.5 ps, hold +10.5 ps at SS,
                                 +4.7 ps at FF; 665 hold buffers
detailed routing    80.9 min     12,459, 1,632, 836, 8, 1, 1 and 0 violations
                                 (10.7 GB at the router's peak)
final               9.3 min      66,425 cells with taps, 68.2% with the macros
=================== ============ ==================================================

The detailed router shared the machine with a lane router for most of its
run, so its time is not comparable with R6's 85 minutes.

Timing and clocks
-----------------

The top's own final report, on extracted parasitics in func mode against
the routed lane's views: setup -24.3 ps at SS on one endpoint, hold
+7.4 ps at SS and -6.9 ps at FF on 45 endpoints (R6: -53.4 ps at FF on
487 in sign-off). The scan outputs miss their 500 ps bound by up to
115.7 ps (R6: 160.9). The sign-off figures are in record S5.

============================ ===================== ==========
Sinks                        Arrival at SS (ps)    Spread
============================ ===================== ==========
core_clk at the lane pins    258.8 to 263.5        4.6
lane flops (view)            517.5 to 606.4        88.9
top registers                511.9 to 643.3        131.4
log SRAMs                    550.7 to 596.5        45.8
============================ ===================== ==========

The lane pins now arrive within 4.6 ps of each other at about the 260 ps
that the plan budgets, and the top's registers share the lanes' mean. The
top's spread is set by the far leaves of trial R7b, which R7 still has.

Hold buffers
------------

The top holds 18,167 hold buffers (R6: 14,111). ``scripts/hold_breakdown.tcl``
follows each chain of them to the pins that it delays:

============================ ========== ========== =========
Endpoint group               R6         R7         Share R7
============================ ========== ========== =========
scan inputs of top flops     7,857      8,235      45.3%
into logic                   3,941      6,503      35.8%
SRAM pins                    1,397      1,417      7.8%
codec port flops             898        1,440      7.9%
other top flops              18         572        3.1%
============================ ========== ========== =========

Almost half are on the chain hops between the top's own flops, which hold
is checked on in func mode too. The top's chains are stitched by location
before the trees are built, so a hop often crosses from one gated branch
to another; stitching them leaf by leaf after the trees, as the lane does,
is the next step. The chains that follow a group into logic were not
followed further.

What was not done
-----------------

The far-leaf move, the top's chain stitching after the trees and a grid
change for the IR drop were not run through layout. The ECO stage stays
outside the chain.
