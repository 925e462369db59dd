First recording run of release 1.7 (base FAIL)
==============================================

Run r23 is ``make signoff SIGNOFF_FLAGS=--record`` on commit bf71f77 in the working checkout, 3,146 s. Release
1.6's finished layouts (``make G125=1``), the narrow base and release 1.7's layouts were already built there from
the same files, so those stages were reused; releases 1.0 to 1.5 were built in the run. Commits after bf71f77 made
during the run (``scripts/level_summary.py``) touch nothing the run read.

Result lines::

    RECORD base g125b DEF md5 9f79d1ca9d2d1d5aa05169ccce533e5f
    SIGNOFF FAIL lze-g125b-base (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings,
      frozen, power, ir, parasitics, goals; not applicable: antenna, rebuilt, levels, record
    RECORD drop g125b DEF md5 dee0829f5a43bf6d74f042830221e6b7
    SIGNOFF PASS lze-g125b-drop: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: 3146 s, FAIL

Every release DEF of releases 1.0 to 1.6 equalled its record (sixteen MD5 checks), and every own check passed on
both layouts, the leveling's bad inputs included (``make G125B=1 level-faults``).

Cause of the base's failure: the tree stage's rebuild of lane 0's three far bank branches named the new leaf
buffer and its output net alike (``clock_level_..._leaf``). Sign-off's netlist reader stopped on the written
netlist ("Cannot add cell ... because a signal with the same name was already created"), so every item that
reads the netlist failed, and its parasitics item found the three nets without parasitics. The drop rebuilds no
branch and passed. Fix in e98b007 (the net is ``clock_level_..._leaf_net``); the recording run is r24. The
figures of this run's base are not used; those of its drop equal r24's, since the drop's DEF is the same.

An earlier trial of the same base (commit f447555, where the rebuilt gate drove its registers itself) passed
sign-off's clock items except the clock pin slew at TT: 40 pins (the rebuilt branches' registers) at up to
102.17 ps against 60 ps. 2aa1aad put one BUFx12f at the registers' centre; ``signoff run --only clocks`` on the
base of that commit then passed all 16 clock items (1,580 s).

Figures of the drop (sign-off, r23)
-----------------------------------

Setup at SS +28.5 ps (func), hold at FF +4.4 ps (every mode; a sequencer register, class "sequencer"), scan
shift setup +551 ps, power 159.96 mW, IR drop 0.581%, clock skew on sign-off's own measure 31.0 ps. Slack
classes and port holds (``scripts/slack_classes.py --run build/signoff/lze-g125b-drop --target-ns 0.800``)::

    class         within  failing     worst  worst_at_target  worst_hold
    prob_ram         692        0     +32.2            +32.2       +40.0
    bound            162        0     +29.9            +29.9       +15.3
    out_tready       293        0     +28.5            +28.5       +10.2
    range_coder      477        0     +35.1            +35.1        +9.0
    sequencer        217        0     +36.0            +36.0        +4.4
    token_check      492        0     +41.8            +41.8        +6.4
    other            197        0     +47.2            +47.2        +6.3
    port hold func FF out_tready       +10.2 ps over 293 endpoints
    port hold func FF raw_tdata[*]     +16.6 ps over 252 endpoints
    port hold func FF tok_tdata[*]     +15.0 ps over 128 endpoints
    reference func SS: g_lane[5].u_lane.lane_free$_DFF_P_/CLK at 324.0 ps
    reference func FF: g_lane[6].u_lane.u_token_queue.g_entry[2].entry[42]$_DFF_P_/CLK at 215.7 ps
    (shift mode: the same holds and references)

Power by part (``scripts/power_table.py``), mW: SRAMs fixed 96.00, SRAMs dynamic 30.36, flops 11.24, clock
tree 10.70 (release 1.6's drop: 9.55), logic 8.31, leakage 3.34; total 159.96 (release 1.6: 158.87).
