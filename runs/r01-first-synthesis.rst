First synthesis of the base and the lane count
==============================================

Run r01, synthesis of the base revision at LANES = 8 with RTL of commit 907b985 (``make VARIANT=base synth``,
8 threads, slow corner libraries of the three thresholds). It took 49 s.

Cells by unit, from ``build/base/synth/stats.rpt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Lanes (8)
     - 56,423
   * - per lane: sequencer, range coder, token queue, byte writer, probability store, token checks, lane control
     - 1,916, 1,164, 1,158, 795, 454, 266, 1,250
   * - Packer
     - 6,677
   * - Ingress
     - 2,286
   * - Ring node, crossings and status
     - 1,117
   * - Channel registers and the rest
     - 2,270
   * - Total
     - 68,773 (15,209 registers, 42,784 um2 with the SRAMs)

The packer came out at 1.7 times its estimate, mainly for its eight-deep return queue and the byte aligner.
The lanes are close to the estimate (7,050 cells each against 6,700).

Lane count
----------

The lane count minimizes ``|N / 80,000 - 1| + |3 x LANES / 24 - 1|``, with N the placed instance count after
placement and repair, with scan, without taps or fill. The trial placement r02 gave N = 75,375 at LANES = 8. The
lanes hold 82% of the synthesized cells, so each lane accounts for about 7,730 placed instances and the rest for
about 13,540. Scaling by that split gives:

.. list-table::
   :header-rows: 1

   * - LANES
     - N (scaled)
     - Instance term
     - SRAM term
     - Sum
   * - 4
     - 44,460
     - 0.444
     - 0.500
     - 0.944
   * - 5
     - 52,190
     - 0.348
     - 0.375
     - 0.723
   * - 6
     - 59,920
     - 0.251
     - 0.250
     - 0.501
   * - 7
     - 67,650
     - 0.154
     - 0.125
     - 0.279
   * - 8
     - 75,375 (measured)
     - 0.058
     - 0
     - 0.058
   * - 9
     - 83,110
     - 0.039
     - 0.125
     - 0.164

LANES stays at 8. Only the figure for 8 is measured; the others are scaled from it.
