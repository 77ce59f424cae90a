====
Runs
====

Each run below decided something; its record is in the file named. Timing
is the worst setup slack (WNS) and total negative slack (TNS) at SS in ps,
with ideal clocks before the tree, and hold the worst slack at FF once the
tree is built. A dash marks a figure that the stage does not give.

===== ========= ========================= ============= ============ ========== ============ ========== ====== ========= ======================================
Run   Commit    Stage reached             Level         WNS (ps)     TNS (ps)   Hold (ps)    Overflow   DRC    Area      Record
===== ========= ========================= ============= ============ ========== ============ ========== ====== ========= ======================================
L1    fd16fa5   synthesis                 lane          \-           \-         \-           \-         \-     3,789     ``L1_lane_synthesis.rst``
L2    e28be34   detailed placement        lane          +157.6       0          \-           \-         \-     6,738     ``L2_lane_placement.rst``
R1    e28be34   detailed placement        relay         -477.1       -331,730   \-           \-         \-     102,157   ``R1_relay_placement.rst``
B1    6efde09   bench, 10 runs            relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
B2    e28be34   bench, 10 runs            relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
B3    99debca   bench, coverage, mutants  relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
L3    5c9f3ae   global routing, stopped   lane          \-           \-         \-           no end     \-     6,738     ``L3_lane_congestion.rst``
L4    fbee5d7   GDS, 2 router passes      lane          +29.5        0          +6.1         0          7,198  7,752     ``L4_lane_routing.rst``
B4    10681ee   bench, coverage, mutants  relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
R2    1e9d7eb   GDS                       relay         -74.1        -1,673     -20.9        0          0      115,905   ``R2_relay_routing.rst``
L5    67cd23e   detailed routing, stopped lane          +1.3         0          +8.4         0          \-     7,752     ``L5_lane_trees.rst``
S1    1e9d7eb   sign-off, both levels     lane, relay   see record   \-         -144.7       \-         869    \-        ``S1_signoff.rst``
R3    6650b36   ECO trials, stopped       relay         -13.0        \-         -1.1         \-         \-     115,905   ``R3_relay_eco_trials.rst``
L6    afa2bbd   GDS, 2 router passes      lane          +1.7         0          +7.5         0          6,382  7,752     ``L6_lane_rebuild.rst``
R4    afa2bbd   GDS                       relay         -81.9        -2,594     -16.8        0          0      115,905   ``R4_relay_rebuild.rst``
S2    afa2bbd   sign-off, both levels     lane, relay   see record   \-         -141.3       \-         737    \-        ``S2_signoff.rst``
R5    0f170d2   grid estimate, R4 placed  relay         \-           \-         \-           \-         \-     115,905   ``R5_relay_grid.rst``
S3    987316a   n-well check, LVS cases   relay         \-           \-         \-           \-         \-     \-        ``S3_nwell_taps.rst``
L7    e94cdb1   global routing, 4 sets    lane          \-           \-         \-           0 to 233   \-     7,752     ``L7_lane_grt_calibration.rst``
B5    6ed2b87   bench, coverage, mutants  relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
L8    1fbd715   GDS, 7 router passes      lane          +28.9        0          +2.4         0          0      7,752     ``L8_lane_floorplan.rst``
R6    f09b77d   GDS                       relay         -6.6         -11.3      -7.7         0          0      115,905   ``R6_relay_rebuild.rst``
S4    9b13d79   sign-off, both levels     lane, relay   see record   \-         -3.2         \-         0      \-        ``S4_signoff.rst``
L9    998b522   GDS, 7 router passes      lane          +40.4        0          -14.1        0          0      7,752     ``L9_lane_trees.rst``
B6    d37901f   bench, coverage, mutants  relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
R7    d37901f   GDS                       relay         -24.3        -24.3      -6.9         0          0      115,905   ``R7_relay_rebuild.rst``
L10   886f3ba   GDS, trial from the tree  lane          +23.4        0          +7.2         0          0      7,752     ``L9_lane_trees.rst``
S5    487efb3   sign-off, both levels     lane, relay   see record   \-         -51.3        \-         0      \-        ``S5_signoff.rst``
B7    fb8eeff   bench, coverage, mutants  relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
L12t  ae4e39f   global routing, trial     lane          +0.4         0          +15.0        0          \-     7,752     ``L12_lane_feed.rst``
R9t   ae4e39f   global routing, trial     relay         +1.1         0          +10.0        0          \-     115,905   ``R9_relay_lane_inputs.rst``
L13   c6006c2   GDS, release attempt      lane          -22.0        -82.9      +1.5         0          0      7,752     ``S6_release.rst``
R10   c6006c2   GDS, release attempt      relay         -14.5        -18.8      -2.6         0          0      115,905   ``S6_release.rst``
L14   c4cec1d   GDS, release 1.0          lane          -21.9        -83.4      +1.5         0          0      7,752     ``S6_release.rst``
R11   c4cec1d   GDS, release 1.0          relay         -17.4        -256.2     -5.9         0          0      115,905   ``S6_release.rst``
S6    c4cec1d   sign-off, release run     lane, relay   see record   \-         \-           \-         0      \-        ``S6_release.rst``
L15t  f54d5ee   global routing, trials    lane          +16.3        0          \-           0          \-     7,752     ``S7_shift_repair.rst``
L15   f54d5ee   GDS                       lane          +6.8         0          +1.6         0          0      7,752     ``S7_shift_repair.rst``
R12   f54d5ee   GDS                       relay         -11.6        -52.6      -12.9        0          0      115,905   ``S7_shift_repair.rst``
S7    5e0d236   sign-off, both levels     lane, relay   see record   \-         \-           \-         0      \-        ``S7_shift_repair.rst``
L16   a81175d   GDS, ECO stage            lane          +5.9         0          +13.0        0          0      7,752     ``S8_eco.rst``
R12e  a81175d   ECO trial, stopped        relay         \-           \-         \-           \-         \-     115,905   ``S8_eco.rst``
S8    0dd8e65   sign-off, both levels     lane, relay   see record   \-         \-           \-         0      \-        ``S8_eco.rst``
R13   b625187   GDS                       relay         -1.0         -1.0       +3.6         0          0      115,905   ``S9_relay_margins.rst``
R12e2 7c2f10a   ECO trial, stopped        relay         \-           \-         \-           \-         \-     115,905   ``S9_relay_margins.rst``
R13e  7c2f10a   ECO trial, routed         relay         +17.2        0          +4.7         \-         0      115,905   ``S9_relay_margins.rst``
S9    1c2870a   sign-off, top             relay         see record   \-         +3.2         \-         0      \-        ``S9_relay_margins.rst``
S10e  7c2f10a   sign-off trial, timing    relay         met          0          +4.3         \-         \-     \-        ``S10_relay_eco_bumps.rst``
R14   ec561b8   GDS, ECO stage            relay         +17.9        0          +5.4         0          0      115,905   ``S10_relay_eco_bumps.rst``
R14e2 ec561b8   ECO trial, stopped        relay         \-           \-         \-           \-         \-     115,905   ``S10_relay_eco_bumps.rst``
R15gp fbe9621   global placement trial    relay         -310.6       \-         \-           \-         \-     115,905   ``S10_relay_eco_bumps.rst``
S10   7640a84   sign-off, cut off         relay         \-           \-         \-           \-         \-     \-        ``S10_relay_eco_bumps.rst``
L17   b2eef02   GDS, rebuilt              lane          +5.9         0          +13.0        0          0      7,752     ``S11_rebuild.rst``
R15   23f6ec9   GDS, ECO stage            relay         +15.6        0          +3.6         0          0      115,905   ``S11_rebuild.rst``
S11   23f6ec9   sign-off, both levels     lane, relay   see record   \-         +4.0         \-         0      \-        ``S11_rebuild.rst``
R16   680873f   ECO from R15's route      relay         +15.7        0          +1.8         0          0      115,905   ``S12_relay_eco_views.rst``
R17   680873f   ECO from R15's route      relay         +15.6        0          +1.8         0          0      115,905   ``S12_relay_eco_views.rst``
S12a  680873f   sign-off of R17           relay         see record   \-         +4.4         \-         0      \-        ``S12_relay_eco_views.rst``
R18   680873f   ECO from R15's route      relay         +15.6        0          +1.8         0          0      115,905   ``S12_relay_eco_views.rst``
S12   512144f   sign-off of R18           relay         see record   \-         +4.4         \-         0      \-        ``S12_relay_eco_views.rst``
B8    7191c69   bench, coverage, mutants  relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
L18   7191c69   GDS, rebuilt              lane          +5.9         0          +13.0        0          0      7,752     ``S13_port_faults.rst``
S13a  7191c69   sign-off of L18           lane          +5.9         0          +11.7        \-         0      \-        ``S13_port_faults.rst``
R19   7191c69   GDS, ECO stage            relay         +15.8        0          +1.5         0          0      115,905   ``S13_port_faults.rst``
L19   3db26a7   GDS, rebuilt              lane          +5.9         0          +13.0        0          0      7,752     ``S14_rebuild_signoff.rst``
S14a  3db26a7   sign-off of L19           lane          +5.9         0          +11.7        \-         0      \-        ``S14_rebuild_signoff.rst``
R20   3db26a7   GDS, ECO stage            relay         +23.5        0          +3.4         0          0      115,905   ``S14_rebuild_signoff.rst``
S14b  3db26a7   sign-off of R20           relay         see record   \-         +4.3         \-         0      \-        ``S14_rebuild_signoff.rst``
R21   ce48561   GDS, ECO stage            relay         +15.9        0          +3.1         0          0      115,905   ``S14_rebuild_signoff.rst``
S14   8f67fec   sign-off of R21           relay         see record   \-         +3.9         \-         0      \-        ``S14_rebuild_signoff.rst``
B9    31b7961   bench, coverage, mutants  relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
S15a  31b7961   sign-off of L19           lane          +5.9         0          +11.7        \-         0      \-        ``S15_port_faults.rst``
R22   1df35c0   GDS, patch stage          relay         +19.8        0          +1.4         0          0      115,905   ``S15_port_faults.rst``
S15   9859321   sign-off of R22           relay         see record   \-         +3.8         \-         0      \-        ``S15_port_faults.rst``
R23   a8e0c74   global routing, stopped   relay         -2.1         -5.5       \-           \-         \-     115,905   ``S16_rejoin.rst``
B10   631e3c3   bench, coverage, mutants  relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
S16a  a3bfff4   sign-off of L19           lane          +5.9         0          +11.7        \-         0      \-        ``S16_rejoin.rst``
S16b  631e3c3   sign-off of L19           lane          +5.9         0          +11.7        \-         0      \-        ``S16_rejoin.rst``
R24   826b4c2   GDS, patch stage          relay         +16.6        0          +2.6         0          0      115,905   ``S16_rejoin.rst``
S16   826b4c2   sign-off of R24           relay         see record   \-         +3.0         \-         0      \-        ``S16_rejoin.rst``
B11   9302a55   bench, coverage, mutants  relay         \-           \-         \-           \-         \-     \-        ``B_bench.rst``
L20   adb5a42   GDS, rebuilt              lane          +10.8        0          +2.4         219        0      7,752     ``S17_backlog_clock.rst``
S17a  adb5a42   sign-off of L20           lane          +10.8        0          +2.4         \-         0      \-        ``S17_backlog_clock.rst``
R25   7bf7533   GDS, patch stage          relay         +16.2        0          +0.2         0          0      115,905   ``S17_backlog_clock.rst``
S17   7bf7533   sign-off of R25           relay         see record   \-         +0.4         \-         0      \-        ``S17_backlog_clock.rst``
R26e  02c979e   tree and shift hold       relay         \-           \-         \-           \-         \-     115,905   ``S18_grid_threads.rst``
L21   04359d9   GDS, rebuilt              lane          +10.8        0          +2.4         219        0      7,752     ``S18_grid_threads.rst``
S18a  04359d9   sign-off of L21           lane          +10.8        0          +2.4         \-         0      \-        ``S18_grid_threads.rst``
R26   9133598   GDS, resize stage         relay         +4.6         0          0.0          0          0      115,905   ``S18_grid_threads.rst``
S18   9133598   sign-off of R26           relay         see record   \-         \-           \-         0      \-        ``S18_grid_threads.rst``
S19a  948bc16   sign-off of L21           lane          +10.8        0          +2.4         \-         0      \-        ``S19_trunk_views.rst``
R27   aad2727   GDS, resize stage         relay         +4.1         0          +3.0         0          0      115,905   ``S19_trunk_views.rst``
S19   aad2727   sign-off of R27           relay         see record   \-         +3.0         \-         8      \-        ``S19_trunk_views.rst``
R27b  78b776f   trunk nets rerouted       relay         \-           \-         \-           \-         0      115,905   ``S19_trunk_views.rst``
L22   ca970d8   GDS and views             lane          +10.8        0          +2.4         0          0      7,752     ``S20_views_layout.rst``
S20a  ca970d8   sign-off of L22           lane          +10.8        \-         +2.4         \-         0      7,752     ``S20_views_layout.rst``
R29   ca970d8   GDS, not signed off       relay         +12.9        0          +0.7         0          0      115,905   ``S20_views_layout.rst``
===== ========= ========================= ============= ============ ========== ============ ========== ====== ========= ======================================

Area is in um2: the cell area at synthesis for L1, the core area otherwise. R1's WNS and TNS are those of paths at the
lane pins against the pre-tree lane view; the top's own paths meet setup by
+11.6 ps (record R1). L4's timing is on the extracted parasitics of a
layout that still has the router's 7,198 violations after its second pass
(record L4). R2's timing is func mode on extracted parasitics; its hold
misses at FF. L5's is on global routes. S1's and S2's hold is the lane's
shift-mode miss at SS and their DRC count the lane's; the top's figures
are in the records. R3's figures are those of its ECO stage before
routing. L6's timing is the worst over SS and FF on its extracted
parasitics, and R4's is func mode on extracted parasitics, hold at FF.
L7's overflow is over its four sets and run L6's layout. L8's timing is
the worst over SS and FF on extracted parasitics, in func mode. R6's is
the top's own final report against an early view of the lane (record
R6). S4's and S5's hold and DRC count are the lane's; the top's figures
are in the records. L9's and L10's timing is the worst over SS and FF on
extracted parasitics in func mode, and R7's the top's own final report in
func mode against the routed lane's views (hold at FF). L10 is a trial
from L9's chained database in a build folder of its own; no top was built
on it. L15t's timing is func mode at global routing (setup at SS) after
the kept trial of the shift_hold stage. L13, R10, L14, R11, L15, R12, L16 and L17
give the command's figures in func mode on extracted parasitics (setup at SS,
hold at FF), the top's without the scan outputs' bound; R10's come from
a run of the command on the first attempt's files without the lane's
pass (record S6). R12e is the top's ECO stage on R12 in a trial folder; its route
stopped (record S8), and R12 is signed off as routed. R14's and R15's
timing is the ECO stage's own table after its route, hold the worst of
shift mode at FF; S11's hold is the top's worst at sign-off. L17 is
L16's files rebuilt on a new machine. R16, R17 and R18 are R15's
detailed route with the ECO stage of their commit (R16 and R17 with
parts of it, record S12); their timing is the ECO stage's own table,
hold the worst of shift mode at FF on the lanes' merged views.
L18 is the lane rebuilt at commit 7191c69, whose lane files differ from
L17's only in package parameters that the lane does not use; its ECO
stage's table equals L17's. R19 is the first
top of the RTL mends (record S13); its timing is the ECO stage's own
table after its route, hold the worst of shift mode at FF on the lanes'
merged views. S13a's hold is the lane's worst at sign-off (shift mode at
FF).
L19 and R20 are the same commit's levels built again from an empty build
folder on a new machine, and R21 is R20 from its grid stage on with the
mended grid (record S14): L19's ECO stage's table equals
L18's; R20's timing is the ECO stage's own table after its route, hold
the worst of shift mode at FF on the lanes' merged views. S14a's hold is
the lane's worst at sign-off (shift mode at FF), S14b's the top's worst
at sign-off (func and shift mode at FF) and S14's the top's worst at
sign-off (shift mode at FF); R21's timing is its ECO stage's own table.
R22 is the top of the RTL of commit ee0942e built from synthesis, with
the patch stage of commit 1df35c0 after its ECO stage (record S15); its
timing is the patch stage's own table, hold the worst of shift mode at
FF on the lanes' merged views. S15a is L19's sign-off again with the
bench of 31b7961; its hold is the lane's worst at sign-off (shift mode
at FF), and S15's the top's worst at sign-off (shift mode at FF).
R23 is the top of commit a8e0c74, stopped in its global routing stage
once setup repair ended at -2.1 ps (record S16); its timing is that
repair's own figure. R24 is the top of the RTL of commit a3bfff4 built
from synthesis, with the patch stage of commit 826b4c2; its timing is
the patch stage's own table, hold the worst of shift mode at FF on the
lanes' merged views. S16a and S16b are L19's sign-off again with the
benches of a3bfff4 and 631e3c3; their hold is the lane's worst at
sign-off (shift mode at FF), and S16's the top's worst at sign-off.
L20 is the lane of commit a691804's RTL built from synthesis with the
lane flow of adb5a42, and R25 the top of the same RTL built from
synthesis with the flow of 7bf7533 (record S17). L20's timing is its
ECO stage's own table, hold the worst of shift mode at FF; R25's is the
patch stage's own table, hold the worst of shift mode at FF on the
lanes' merged views. S17a's hold is the lane's worst at sign-off (shift
mode at FF) and S17's the top's worst at sign-off.
R26e is the top of commit 02c979e's flow at 6 threads with the lane
views of L21's chained database, built to its shift-hold stage for the
grid estimates of record S18; its timing was not used. L21 is the lane
built from synthesis at commit 04359d9 with 12 threads, and R26 the top
built from synthesis with the flow of 04359d9 through its patch stage and
the resize stage of 9133598, on L21's views (record S18). L21's timing is
its ECO stage's own table, hold the worst of shift mode at FF; R26's is
the resize stage's own table, hold the worst of shift mode at FF on the
lanes' merged views. S18a's hold is the lane's worst at sign-off (shift
mode at FF) and S18's the top's worst at sign-off.
S19a is L21's sign-off again, with its views written at commit 948bc16.
R27 is the top built from synthesis by one run of make at 12 threads
with the flow of aad2727, on L21's views of 948bc16 (record S19). Its
timing is the resize stage's own table, hold the worst of either mode
at FF on the lanes' merged views, and its DRC the router's count. S19's
hold is the top's worst at sign-off (both modes at FF), and its DRC the
markers outside the rules that stock blocks break too; S19 also failed
its routing check on 40 findings at the trunk's M4 wires. S18 did not
end: the run was stopped before its IR, routing and levels checks
ended. R27b is a trial on R27's resize database: only the trunk's nets
routed again with the rule that the flow now holds; its DRC is the
router's count (record S19, section 6).
L22 is the lane built from synthesis at commit ca970d8 by one run of make
at 12 threads, and S20a its sign-off; R29 the top built from synthesis
by one run of make at 12 threads with the flow of ca970d8 on L22's views.
R29's timing is the resize stage's own table, hold the worst of shift
mode at FF on the lanes' merged views; it has no sign-off (record S20).
