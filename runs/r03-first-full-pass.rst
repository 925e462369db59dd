First full pass of the base: clock tree, routing and finish
===========================================================

Run r03, ``make VARIANT=base finish`` with the flow of commit 96b0a86 on the placement of r02. Stage times were
91 s for the clock tree, 85 s for routing (about 25 s of it detailed routing) and 25 s for the finish, plus about
60 s for the GDS stream, at 8 threads.

The core_clk tree is our own trunk and spine. The trunk runs from the pin at the south-west corner about 94 um up
the west column to the channel, and the spine runs 122 um along the channel to the middle. Each lane pair has a
tap that feeds its two clock gates and one buffer for the ungated registers nearby, and the tool builds the leaf
trees under them with LVT buffers. Each SRAM clock pin is taken off before tree synthesis and put back on its
own buffer at leaf depth afterwards. The kit allows no double width on M5 to M7, so the rule on the trunk and
spine nets has double spacing only.

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS
     - Slow hold
     - Fast setup
     - Fast hold
   * - After the clock tree
     - +5.7
     - +31.9
     - +213.6
     - +14.9
   * - Global route, before repair
     - -19.4 (TNS -30.6)
     - +17.1
     - +210.9
     - -5.8 (TNS -137.9)
   * - Global route, after repair
     - +19.5
     - +33.5
     - +218.0
     - +13.1
   * - Finished, extracted
     - +17.1
     - +31.2
     - +229.4
     - +11.1

Global routing ended with no overflow after six extra iterations, and detailed routing with no violation, no
antenna violation and no wiring fault. On the extracted layout core_clk reached its registers and SRAM clock
pins between 338.7 and 376.9 ps (skew 38.2 ps), and ring_clk between 122.4 and 127.2 ps.

The sign-off command's slack, clocks and electrical checks passed on this layout after one fix::

    PASS  electrical   13 of 13 items passed, 472 s
    PASS  slack        36 of 36 items passed, 474 s
    PASS  clocks       16 of 16 items passed, 1437 s
    figures: period_ns=0.952 setup_slack_ns=0.023121 hold_slack_ns=0.010833

The first try failed hold in shift mode on core_rst_n into the first stage of its synchronizer (-27 to -30 ps).
The functional constraints drop hold from the reset inputs, so repair never saw that path. The layout stages now
keep that hold check. The insertion delay had only 3 ps to spare.
