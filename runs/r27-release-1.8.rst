Release run of release 1.8
==========================

Run r27 is ``make signoff`` once from a fresh clone of 96d6f1a beside the shared folders, with ``build/`` a link to
an empty folder, 2,100 s. For each revision, side by side: release 1.8's flow from synthesis at four threads
against ``runs/r18.md5``, its views and own checks, then ``signoff run --release`` at seven cores. Both MD5 checks
passed, so the sign-off judged the layouts of recording run r26.

Result lines::

    md5: PASS release 1.8 layout base: build/r18/base/final/lze.def has the recorded md5 ea127841b0296f954fef0ed2327f289e (runs/r18.md5)
    md5: PASS release 1.8 layout drop: build/r18/drop/final/lze.def has the recorded md5 5e18327be4e06bd79660860058d1a8fb (runs/r18.md5)
    SIGNOFF PASS lze-r18-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-r18-drop: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: 2100 s, PASS

Own checks, both layouts, all PASS: flow results (no unlisted miss), clocks (44.6 ps base, 36.8 ps drop), SLVT
(13.72%, 17.27%), the floorplan check with the spare figures and the pin contract, scan shift of 16 chains,
equivalence, the four-state reset check, the status wrap, the SRAM access check, the gate check (373 gates) and
the leveling's bad inputs (both refused in both revisions).

Sign-off figures equal r26's: setup +15.8 / +9.7 ps at SS (func, 0.800 ns) and hold +5.3 / +6.5 ps at FF, both
estimates through the SRAM's typical view, scan shift setup +521 / +549 ps, power 160.44 / 160.43 mW, IR drop
0.614% / 0.628%, base / drop. The sign-off's record check against r26's rows in ``runs/signoff.csv``
passed (16 of 16 items in each revision).

Releases 1.0 to 1.7 were not rebuilt in this run. Their layouts and release runs build to their records at commit
7b40c9f (run r25 for release 1.7), since release 1.8's constraints changed beneath them.
