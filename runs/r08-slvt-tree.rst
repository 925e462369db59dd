SLVT clock tree and SRAM hold margin
====================================

Run r08 is the full ``signoff run signoff/lze.toml -D variant=VARIANT -j 6 --record`` of both revisions on the
layouts that ``make VARIANT=base THREADS=4 finish`` and the same for the drop built from commit b8536df. Each
took about 60 minutes, side by side. Both ended in SIGNOFF PASS, and the run wrote runs/signoff.csv::

    SIGNOFF PASS lze-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS lze-drop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Two margins of r06 were thin. core_clk's latest arrival on the base was 377.2 ps against the limit of 380 ps,
and the worst hold at FF was +6.2 ps at sign-off (+6.9 ps in the flow) on the write data of lane 0's raw SRAM::

    u_west_bus_near.g_regs.stage[0][3]$_DFF_P_/CLK   192.0 ps   launch, free-running branch of tap pair 2
    g_lane[0].u_lane.u_raw_ram.u_macro/wd_in[3]      297.2 ps   data, one inverter from setup repair
    g_lane[0].u_lane.u_raw_ram.u_macro/clk           240.7 ps   capture, SRAM buffer below lane 0's gate
    library hold time 50.0 ps, uncertainty 10 ps, slack 6.9 ps

The SRAM's clock comes from a buffer on the leaf level of its lane's gated tree, so it arrives about 49 ps after
the bus register that launches its write data, and the SRAM takes 50 ps of hold. Hold repair had worked to its
15 ps margin on placement estimates and put no delay cell on the path.

The clock path to the latest register showed that the leaf levels below the clock gates took about 120 ps in
LVT, and that the leveling buffers (BUFx4) raised every branch to the slowest gate's branch. Three changes went
into this run:

* All tree cells (leaf buffers, clock gates, tap and SRAM buffers) are SLVT. The trunk was SLVT already.
* Hold repair gives the SRAM inputs 20 ps more margin than other endpoints. The SRAM clock pins take a larger
  hold uncertainty for the repair command alone (``repair_hold`` in the flow's constraints).
* Setup repair works to 20 ps rather than 5 ps on estimated wires, because the base's range coder path lost
  16 ps with the new tree at 5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base r06
     - Base r08
     - Drop r06
     - Drop r08
   * - Setup slack, sign-off (ps)
     - +46.1
     - +39.3
     - +28.9
     - +43.0
   * - Hold slack, sign-off (ps)
     - +6.2
     - +12.2
     - +12.0
     - +12.7
   * - Hold slack at the SRAM inputs, FF, flow (ps)
     - +6.9
     - +30.8
     - 
     - +25.3
   * - core_clk latest arrival and skew, SS, flow (ps)
     - 377.2, 48.6
     - 331.1, 50.6
     - 369.8, 50.0
     - 332.4, 40.1
   * - core_clk mean arrival and skew, sign-off (ps)
     - 343.7, 45.5
     - 297.9, 47.4
     - 329.4, 39.9
     - 297.4, 38.3
   * - SLVT share of cells (flow)
     - 10.6%
     - 11.6%
     - 4.8%
     - 9.5%
   * - Cell area, sign-off (um2)
     - 12,374
     - 12,549
     - 12,586
     - 12,796
   * - Power of the workload at TT (mW)
     - 200.2
     - 200.7
     - 200.6
     - 202.0
   * - Static IR drop, worst rail
     - 0.37%
     - 0.42%
     - 0.39%
     - 0.39%

The worst hold at FF is now a scan link inside lane 4 (``u_seq.u_literal_fifo.entries[0][21]`` to
``u_seq.fetch_left[4]``, SI pin), where two leaf clusters of the same gate differ by 35 ps. The worst setup at
SS on the base is now the input out_tready into the output skid buffer (+39.3 ps), and on the drop the
sequencer's split of a probability index into its RAM row (+43.0 ps).

The layout repeats exactly. The base was built a second time from synthesis in another folder at four threads,
and every stage's DEF and the final netlist were byte for byte the same as those that were signed off here.

What was not fully checked is as in r06: the DRC deck ran on a fifth of the die's windows, LVS traced metal
without device extraction, and the SRAMs are black boxes with a typical-only view, so power and IR drop are
estimates. The same two mutants survive in both revisions (the probability-reset interlock and a FIFO entry's
reset value, as in r06).
