Release run of release 1.5
==========================

Run r19 is ``make signoff`` once, as one command, in a fresh clone of fb1d3c0 beside the locked files with
``build/`` empty. For each revision, side by side: releases 1.0 to 1.4 rebuilt and compared with their records
(twelve DEFs, all equal), the narrow layout's flow at four threads and its DEF against ``runs/narrow.md5`` (equal
to run r18's), its hand-off views and own checks, the floorplan check after release 1.4's base was built, and
``signoff run --release`` at seven cores. It took 2,643 s (44 minutes). The commits after fb1d3c0 change only
documents and run records.

Result lines::

    SIGNOFF PASS lze-narrow-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-narrow-drop: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: 2643 s, PASS
    base narrow-md5: md5: PASS narrow layout base: build/narrow/base/final/lze.def has the recorded md5
        ae976d3a3ed6710107d01871f79f111a (runs/narrow.md5)
    drop narrow-md5: md5: PASS narrow layout drop: build/narrow/drop/final/lze.def has the recorded md5
        7145b00d83a687a7558e7260e7284468 (runs/narrow.md5)

Every own check passed on both layouts: flow results, clocks (base 306.7 to 362.8 ps, skew 56.1 ps; drop 304.0
to 356.0 ps, skew 52.0 ps), SLVT share (13.27%, 13.47%), floorplan with the spare field (80 groups, 76.54 um2,
23.18 and 23.08 um) and the pin contract (0 faults, 227 west and 147 east pins), scan shift of 16 chains,
equivalence, the four-state reset check, the status wrap, the SRAM access check and the gate check (373 gates,
bank gates idle 98.27% of cycles on average). The drop's utilization is its listed miss, 58.02%.

The sign-off figures are run r18's, since the layouts are the same: power 153.54 and 154.67 mW against 160, die
53,789 um2 against 54,500, setup at SS +46.0 and +26.9 ps, hold at FF +9.6 and +13.9 ps. Sign-off's setup items
include the gates' enable checks, and none of them is the worst path; the worst bank gate is named from the
flow's extraction in run r18's record (+128.9 ps base, +119.8 ps drop).

Release 1.4's run stays as ``make signoff-1.4``; it was not run again here, and its layouts were rebuilt to
their records in this run.
