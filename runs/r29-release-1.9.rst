Release run of release 1.9
==========================

Run r29 is ``make signoff`` once from a fresh clone of bf1649a beside the shared folders, with ``build/`` a link to
an empty folder, 2,530 s. For each revision, side by side: release 1.9's flow from synthesis at four threads
against ``runs/r19.md5``, its views and own checks, then ``signoff run --release`` at seven cores. Both MD5 checks
passed, so the sign-off judged the layouts of recording run r28.

Result lines::

    md5: PASS release 1.9 layout base: build/r19/base/final/lze.def has the recorded md5 8528f1c23962e5dfa1b6812237408f6f (runs/r19.md5)
    md5: PASS release 1.9 layout drop: build/r19/drop/final/lze.def has the recorded md5 adb1addff113e7e426f565509368cfd9 (runs/r19.md5)
    SIGNOFF PASS lze-r19-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-r19-drop: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: 2530 s, PASS

Own checks, both layouts, all PASS: flow results (no unlisted miss), clocks (32.0 ps base, 39.2 ps drop), SLVT
(16.20%, 16.25%), the floorplan check with the spare figures and the pin contract, scan shift of 16 chains,
equivalence, the four-state reset check, the status wrap, the SRAM access check, the gate check (373 gates) and
the leveling's bad inputs (both refused in both revisions).

Sign-off figures equal r28's: setup +22.7 / +14.6 ps at SS (func, 0.800 ns) and hold +5.3 / +5.3 ps at FF, both
estimates through the SRAM's typical view, scan shift setup +507 / +537 ps, power 159.96 / 160.64 mW, IR drop
0.422% / 0.498%, coverage 97.97% / 99.90% of lines and 95.47% / 98.92% of branches, mutants 26 of 30 and 18 of
20 in both, base / drop. The sign-off's record check against r28's rows in ``runs/signoff.csv`` passed (16 of 16
items in each revision).

Release 1.8 was not rebuilt in this run; it builds as released at commit 4319e70 (``make signoff-1.8``, run r27).
Releases 1.0 to 1.7 build to their records at commit 7b40c9f.
