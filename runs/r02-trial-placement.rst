Trial placement of the base
===========================

Run r02, ``make VARIANT=base place`` on the r01 netlist (RTL of commit 907b985, flow of commit 4aaef0b): floorplan
6 s, placement 46 s, 8 threads. Timing is at the slow corner in functional mode with ideal clocks and estimated
wires, with scan flops and clock gates in and the test inputs left free.

The outline came from the synthesized cell area. Cells with scan are 10,870 um2 and the 24 SRAMs 33,708 um2, so
57% utilization with taps gives a core of 282.69 x 188.19 um in two passes (die 287.01 x 192.51 um). The channel
between the tiers is about 20 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization at placement start
     - 56.97%
   * - Placed instances N (scan, no taps or fill)
     - 75,375, with 15,209 scan flops and 8,060 taps
   * - Setup WNS and TNS
     - +34.5 ps, 0 ps
   * - Threshold mix of cells
     - LVT 25.1%, RVT 60.5%, SLVT 14.4% (limit 25%)
   * - Lane columns and writer channels
     - 61.6% to 67.1%
   * - Central channel
     - 65.6%

Worst core_clk endpoints after repair, from ``build/base/place/timing.rpt``::

    g_lane[4].u_lane.u_rc.bound[26]$_DFFE_PP_/D            878.34  843.87   34.46 (MET)
    g_lane[4].u_lane.u_rc.bound[23]$_DFFE_PP_/D            880.94  846.40   34.54 (MET)
    g_lane[0].u_lane.u_token_check.distance[10]$_DFFE_PP_/D 883.11  847.53   35.58 (MET)

The multiplier stage of the range coder is the worst path, as the plan expected. Synthesis saw -543 ps before
repair on ideal wires and fan-out alone, so repair carried most of the closure. The trial global route of the
placement stage showed its worst spot at 120% of easy capacity, with 3% of the die over 100%. Hold was not
repaired here and the clock tree was not built.
