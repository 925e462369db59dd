The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on purpose, to see it fail. The bad
inputs were made in scratch folders and are not kept, apart from the planted fault that the sign-off
configuration repeats.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.py``
     - A placed DEF with raw_tdata[5] moved to the north edge, and one with an SRAM flipped
     - ``pin raw_tdata[5] is on the north edge, not west`` and ``pins on the east edge, which faces no logic
       column or writer channel``, exit 1
   * - ``scripts/clock_report.py``
     - A latency report with 80 ps added to one packer pin, and one without the ring_clk lines
     - ``insertion 442.9 ps ... over 380`` and ``skew 105.9 ps ... over 60``, then ``no clock pins``, exit 1
   * - ``scripts/vt_share.py``
     - The finished base netlist with every RVT cell renamed to its SLVT twin
     - ``vt_share: FAIL (SLVT 78.49% of 87102 cells, limit 25.0%)``
   * - ``scripts/check_flow.py``
     - A finish log with the fast-corner hold WNS set to -4.2 ps
     - ``flow-base-fast-hold-ps -4.2 FAIL`` and ``check_flow: FAIL (1 unlisted misses)``
   * - ``scripts/compare_pins.py``
     - Two layouts of different outlines (a floorplan of an earlier netlist against the placed base)
     - ``die differs`` and ``compare_pins: FAIL (432 differences)``, exit 1
   * - ``make xcheck``
     - The lane credits without their reset (``tests/faults/credit_reset_lost.patch``, also planted by the
       sign-off command's faults check)
     - ``XCHECK FAIL 81``, exit 1
   * - ``make scan-check``
     - A netlist in which one register's scan input was moved past its neighbour in chain 3
     - ``1 register on no chain``, ``scan-check: FAIL``, and 99 mismatches on chain 3 in simulation
   * - ``make equiv``
     - The finished netlist with one AND2 changed into an OR2 (``tests/change_gate.py``)
     - ``equiv: FAIL`` after 814 s, as exit 2 (no answer) rather than a counterexample

The equivalence check's failure came as a time-out of its budget, not as a proven difference, so a fault of
that kind costs a CI run its full budget before it shows.
