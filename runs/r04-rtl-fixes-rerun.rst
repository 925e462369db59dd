Base after the last RTL fixes
=============================

Run r04 rebuilt the base from synthesis after the byte writer and clock gate fixes (RTL of commit 8b35f34,
flow of commit 96b0a86).

The first attempt stopped itself before detailed routing. After repair at global route the slow corner
showed -42.5 ps, and the route stage refuses to detail-route beyond 2% of the period::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_ring.address[4]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
    Path Group: path delay
        946.6 ^ u_ring.address[4]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_R)
                             -42.5   slack (VIOLATED)

The layout stages leave scan_en free, so that repair sees the scan enable tree and the chains' hold paths. That
also made its paths into the ring node's scan enables count as core-to-ring crossings, held to 952 ps on top of
the 380 ps input delay. In functional mode scan_en is held at 0, and in shift both clocks run at 10 ns, so the
path never exists as a crossing. The functional constraints now give the layout stages a false path from scan_en
to ring_clk, in the branch that only they read. Sign-off reads the branch with scan_en held by case analysis.

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS
     - Slow hold
     - Fast setup
     - Fast hold
   * - Global route, before repair (first try)
     - -42.5
     - +37.2
     - +165.5
     - +10.4
   * - Global route, before repair
     - -9.5 (TNS -21.2)
     - +5.1
     - +175.0
     - -8.5 (TNS -24.8)
   * - Global route, after repair
     - +37.2
     - +35.0
     - +213.9
     - +12.5
   * - Finished, extracted
     - +40.7
     - +36.7
     - +243.8
     - +4.3

On the extracted layout core_clk reached its registers and SRAM pins between 325.8 and 368.8 ps (skew 43.0 ps),
and ring_clk between 80.4 and 82.4 ps. The outline of this run, a core of 282.366 x 188.46 um (die 286.686 x
192.78 um), was frozen at RTL freeze. The fast-corner hold margin of 4.3 ps, into the raw SRAM's write data, is
the thinnest figure.
