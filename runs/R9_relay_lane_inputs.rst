=====================================
R9t: top repair to the lane's inputs
=====================================

Trial R9t reran the top's global routing stage from run R7's shift-hold
database at commit ae4e39f, on 4 threads in a build folder of its own,
with lane views that carry a 60 ps max_transition on every data input.
It answers two findings of record S5: the top's slew misses on the long
nets from ``relay_path`` to the far lanes' ``tx_word_data`` pins, and the
lane views' disagreement with flat timing, which grows with the
transition that the top gives a lane input, since the views' input checks
are single values taken at a BUFx2's transition.

The lane's Liberty view has no transition limit on its pins, so
electrical repair at the top never saw the lane inputs. With the limit,
repair at global routing found 585 slew violations and inserted 973
buffers on them. The table gives the transition at the 2,408 data inputs
of the eight lane copies, on placement parasitics of each database.

=============================== ============ ============
Lane data inputs                R7           R9t
=============================== ============ ============
over 60 ps                      591          15
over 150 ps                     325          0
over 320 ps                     208          0
worst                           1,422 ps     94.6 ps
slew violators of every limit   31           16
=============================== ============ ============

The 15 pins left over 60 ps are the lanes' ``scan_en`` and ``test_mode``
pins (up to 94.6 ps) and seven ``tx_word_data`` pins within 22 ps of the
limit. Global routing had no overflow, and the stage ended with func setup
+1.1 ps and hold +11.2 ps at SS and +10.0 ps at FF (R7: +1.5, +10.5 and +4.7 ps). The stage took 31
minutes on 4 threads.

Not done: detailed routing, extraction, sign-off and the view check of the
trial. The sign-off's electrical check will judge the lane inputs against
the new limit, so the pins left over it will count there.
