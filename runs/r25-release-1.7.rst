Release run of release 1.7
==========================

Run r25 is ``make signoff`` once from a fresh clone of d015f65 beside the shared folders, with ``build/`` a link to
an empty folder, 3,297 s. For each revision, side by side: releases 1.0 to 1.6 built and compared with
``eco/start.md5``, ``eco/finished.md5``, ``runs/fast.md5``, ``runs/spare.md5`` (twice: the spare layout and the
start of the ECO 2 stage), ``runs/eco2.md5``, ``runs/lp.md5``, ``runs/narrow.md5`` and ``runs/g125.md5``, with
the ECO 2 file derived again; release 1.7's layout at four threads against ``runs/g125b.md5``; its views and own
checks; then ``signoff run --release`` at seven cores. Every MD5 check passed (20), so the sign-off judged the
layouts of recording run r24.

Result lines::

    SIGNOFF PASS lze-g125b-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-g125b-drop: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: 3297 s, PASS

Own checks, both layouts, all PASS (64 steps): flow results (no unlisted miss), clocks (36.0 ps base, 34.1 ps
drop), SLVT (14.48%, 13.83%), scan shift of 16 chains, equivalence, the four-state reset check, the status wrap,
the SRAM access check, the gate check (373 gates), the leveling's bad inputs (both refused in both revisions),
and the floorplan check with the spare figures and the pin contract.

Sign-off figures equal r24's: setup +21.5 / +28.5 ps at SS (func, 0.800 ns), hold +5.7 / +4.4 ps at FF, scan
shift setup +484 / +551 ps, power 158.58 / 159.96 mW, IR drop 0.580% / 0.581%, base / drop.

CI (``.ci/run``, which runs ``make test``) passed from a fresh clone of dc7bac8 with an empty HOME after this
run ended, alone on the machine: 126 passed, 0 failed, in 949 s. It builds release 1.7's base (against
``runs/g125b.md5``) with its own checks and the leveling's bad inputs, in place of release 1.6's base.
