Release run of release 1.6
==========================

Run r22 is ``make signoff`` once from a fresh clone of d075ddb beside the project's lock, with ``build/``
empty, 3,875 s: for each revision, side by side, releases 1.0 to 1.5 rebuilt and compared with their records,
the 1.25 GHz layout's flow at four threads against ``runs/g125.md5``, its views and own checks, and
``signoff run --release`` at seven cores.

Result lines::

    md5: PASS 1.25 GHz layout base: build/g125/base/final/lze.def has the recorded md5 168e9676c25a025bfe562e31eed6876a (runs/g125.md5)
    md5: PASS 1.25 GHz layout drop: build/g125/drop/final/lze.def has the recorded md5 90279627d69098bdfc8287f1e02d2d7d (runs/g125.md5)
    SIGNOFF PASS lze-g125-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-g125-drop: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: 3875 s, PASS

All twenty MD5 checks of the run passed (the fourteen DEFs of releases 1.0 to 1.5, counted once a revision for
each record, and the two 1.25 GHz DEFs). The layouts are r21's, so the figures of r21 stand for this run: setup
+14.1 and +20.2 ps at SS, hold +5.0 and +6.6 ps at FF, power 157.59 and 158.87 mW, IR drop 0.497% and 0.613%.
Every own check passed on both layouts; the base's clock check passed as its listed miss
(``g125-base-clock-skew``, 66.9 ps).

CI ran from a fresh clone of the same commit with an empty HOME beside this run: 125 passed, 0 failed, in
1,359 s, the 1.25 GHz base's flow, MD5, checks and floorplan check, the lane power-up bench and its fault among
them.
