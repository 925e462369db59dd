Both revisions in the frozen outline
====================================

Run r05 built both revisions from synthesis to GDS in the frozen outline (flow of commit 0ae3bc0, RTL
frozen at 09bdc6f), with ``make VARIANT=base finish`` and ``make VARIANT=drop finish`` side by side at 7 threads
each. The whole flow takes about 5 minutes a revision, about 2 of them in routing.

The base came out identical to r04, which shows that freezing the outline at the computed core kept the
floorplan and that the flow repeats exactly at a pinned thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Drop
   * - Synthesized cells
     - 69,008
     - 70,703
   * - Placed instances N
     - 75,754
     - 77,833
   * - Utilization at placement start
     - 56.98%
     - 58.14%
   * - Setup WNS at SS, extracted
     - +40.7 ps
     - +19.3 ps
   * - Hold WNS at FF, extracted
     - +4.3 ps
     - +11.4 ps
   * - core_clk insertion, skew
     - 368.8 ps, 43.0 ps
     - 357.9 ps, 38.3 ps
   * - ring_clk insertion, skew
     - 82.4 ps, 1.9 ps
     - 82.5 ps, 2.1 ps
   * - SLVT share of the finished netlist
     - 9.8%
     - 9.6%
   * - Overflow, router violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0

``make pins`` found the 432 pins and the die of the two finished layouts the same::

    compare_pins: PASS (432 pins and the die are the same)

The drop places at 58.14%, not the 62% that the plan expected, because its rep1 to rep3 logic adds 2.5% of
cells rather than 8%.

The first try of the full sign-off on this layout stopped in the netlist checks. The tree's SRAM clock buffers
had the same names as their nets, which OpenROAD accepts and Yosys refuses::

    ERROR: Cannot add cell `\\clock_g_lane_0_u_lane_u_coded_ram' because a signal with the same name was
    already created

The buffers now carry a suffix of their own, and the layout was rebuilt with the same figures.
