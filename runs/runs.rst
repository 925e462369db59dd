Runs
====

One row for each run that decided something. WNS, TNS and hold are at the slow (setup) and fast (hold) corners
in functional mode, in ps; the fast grade's rows (r12 to r19) at core_clk 0.869 ns, the 1.25 GHz rows (r20 on) at 0.800 ns, the others at
0.952 ns.
Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Variant
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 907b985
     - base
     - synthesis
     - -543 (before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,784 with SRAMs
   * - r02
     - 4aaef0b
     - base
     - placement
     - +34.5
     - 0
     - not repaired
     - trial route 120% worst spot
     - n/a
     - 10,870 cells, 33,708 SRAMs
   * - r03
     - 96b0a86
     - base
     - finish, GDS
     - +17.1
     - 0
     - +11.1
     - 0
     - 0
     - 10,870 cells at placement start
   * - r04
     - 8b35f34
     - base
     - finish, GDS
     - +40.7
     - 0
     - +4.3
     - 0
     - 0
     - 10,880 cells at placement start
   * - r05
     - 0ae3bc0
     - base
     - finish, GDS
     - +40.7
     - 0
     - +4.3
     - 0
     - 0
     - 10,880 cells at placement start, 56.98%
   * - r05
     - 0ae3bc0
     - drop
     - finish, GDS
     - +19.3
     - 0
     - +11.4
     - 0
     - 0
     - 11,107 cells at placement start, 58.14%
   * - r06
     - 4cc42f2
     - base
     - sign-off, PASS
     - +46.1 (sign-off)
     - 0
     - +6.2
     - 0
     - 0
     - 12,374 cells, 55,267 die
   * - r06
     - 4cc42f2
     - drop
     - sign-off, PASS
     - +28.9 (sign-off)
     - 0
     - +12.0
     - 0
     - 0
     - 12,586 cells, 55,267 die
   * - r07
     - e522113
     - both
     - own checks on bad inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r08
     - b8536df
     - base
     - sign-off, PASS, recorded
     - +39.3 (sign-off)
     - 0
     - +12.2
     - 0
     - 0
     - 12,549 cells, 55,267 die
   * - r08
     - b8536df
     - drop
     - sign-off, PASS, recorded
     - +43.0 (sign-off)
     - 0
     - +12.7
     - 0
     - 0
     - 12,796 cells, 55,267 die
   * - r09
     - e4ac437
     - base
     - release sign-off, PASS
     - +39.3 (sign-off)
     - 0
     - +12.2
     - 0
     - 0
     - 12,549 cells, 55,267 die
   * - r09
     - e4ac437
     - drop
     - release sign-off, PASS
     - +43.0 (sign-off)
     - 0
     - +12.7
     - 0
     - 0
     - 12,796 cells, 55,267 die
   * - r10
     - 9bc53b0
     - ECO base
     - ECO stage, recording sign-off (faults failed on the recipe echo)
     - +32.3 (sign-off)
     - 0
     - +12.8
     - 0
     - 0
     - 12,615 cells, 55,267 die
   * - r10
     - 9bc53b0
     - ECO drop
     - ECO stage, recording sign-off (faults failed on the recipe echo)
     - +43.0 (sign-off)
     - 0
     - +12.7
     - 0
     - 0
     - 12,858 cells, 55,267 die
   * - r11
     - bf23453
     - ECO base
     - release sign-off, PASS
     - +32.3 (sign-off)
     - 0
     - +12.8
     - 0
     - 0
     - 12,615 cells, 55,267 die
   * - r11
     - bf23453
     - ECO drop
     - release sign-off, PASS
     - +43.0 (sign-off)
     - 0
     - +12.7
     - 0
     - 0
     - 12,858 cells, 55,267 die
   * - r12
     - be45d18
     - fast base
     - recording sign-off, PASS (first try on a4402a6 failed on six open scan inputs)
     - +18.8 (sign-off)
     - 0
     - +13.7
     - 0
     - 0
     - 12,553 cells, 55,267 die
   * - r12
     - be45d18
     - fast drop
     - recording sign-off, PASS (first try on a4402a6 failed on six open scan inputs)
     - +40.1 (sign-off)
     - 0
     - +10.0
     - 0
     - 0
     - 12,750 cells, 55,267 die
   * - r13
     - 77cb205
     - fast base
     - release sign-off, PASS
     - +18.8 (sign-off)
     - 0
     - +13.7
     - 0
     - 0
     - 12,553 cells, 55,267 die
   * - r13
     - 77cb205
     - fast drop
     - release sign-off, PASS
     - +40.1 (sign-off)
     - 0
     - +10.0
     - 0
     - 0
     - 12,750 cells, 55,267 die
   * - r14
     - 0f18980
     - spare base
     - recording sign-off, PASS (first start on 4974574 stopped: out of memory, bench fault)
     - +33.0 (sign-off)
     - 0
     - +9.3
     - 0
     - 0
     - 12,593 cells, 55,267 die
   * - r14
     - 0f18980
     - spare drop
     - recording sign-off, PASS (first start on 4974574 stopped: out of memory, bench fault)
     - +30.2 (sign-off)
     - 0
     - +14.5
     - 0
     - 0
     - 12,930 cells, 55,267 die
   * - r14
     - 0f18980
     - ECO 2 base
     - recording sign-off, PASS (first start on 4974574 stopped: out of memory, bench fault)
     - +27.2 (sign-off)
     - 0
     - +9.3
     - 0
     - 0
     - 12,593 cells, 55,267 die
   * - r14
     - 0f18980
     - ECO 2 drop
     - recording sign-off, PASS (first start on 4974574 stopped: out of memory, bench fault)
     - +21.3 (sign-off)
     - 0
     - +14.5
     - 0
     - 0
     - 12,930 cells, 55,267 die
   * - r15
     - 1fb8a23
     - spare base
     - release sign-off, PASS
     - +33.0 (sign-off)
     - 0
     - +9.3
     - 0
     - 0
     - 12,593 cells, 55,267 die
   * - r15
     - 1fb8a23
     - spare drop
     - release sign-off, PASS
     - +30.2 (sign-off)
     - 0
     - +14.5
     - 0
     - 0
     - 12,930 cells, 55,267 die
   * - r15
     - 1fb8a23
     - ECO 2 base
     - release sign-off, PASS
     - +27.2 (sign-off)
     - 0
     - +9.3
     - 0
     - 0
     - 12,593 cells, 55,267 die
   * - r15
     - 1fb8a23
     - ECO 2 drop
     - release sign-off, PASS
     - +21.3 (sign-off)
     - 0
     - +14.5
     - 0
     - 0
     - 12,930 cells, 55,267 die
   * - r16
     - 486a818
     - low-power base
     - recording sign-off, PASS
     - +40.2 (sign-off)
     - 0
     - +13.9
     - 0
     - 0
     - 12,693 cells, 55,267 die
   * - r16
     - 486a818
     - low-power drop
     - recording sign-off, PASS
     - +37.6 (sign-off)
     - 0
     - +11.2
     - 0
     - 0
     - 12,855 cells, 55,267 die
   * - r17
     - 4d1f6ec
     - low-power base
     - release sign-off, PASS (a start on b39619c passed with the lock check not applicable)
     - +40.2 (sign-off)
     - 0
     - +13.9
     - 0
     - 0
     - 12,693 cells, 55,267 die
   * - r17
     - 4d1f6ec
     - low-power drop
     - release sign-off, PASS (a start on b39619c passed with the lock check not applicable)
     - +37.6 (sign-off)
     - 0
     - +11.2
     - 0
     - 0
     - 12,855 cells, 55,267 die
   * - r18
     - 4c25027
     - narrow base
     - recording sign-off, PASS (the floorplan check ran before its reference, run again by hand)
     - +46.0 (sign-off)
     - 0
     - +9.6
     - 0
     - 0
     - 12,133 cells, 53,789 die
   * - r18
     - 4c25027
     - narrow drop
     - recording sign-off, PASS (the floorplan check ran before its reference, run again by hand)
     - +26.9 (sign-off)
     - 0
     - +13.9
     - 0
     - 0
     - 12,309 cells, 53,789 die
   * - r19
     - fb1d3c0
     - narrow base
     - release sign-off, PASS
     - +46.0 (sign-off)
     - 0
     - +9.6
     - 0
     - 0
     - 12,133 cells, 53,789 die
   * - r19
     - fb1d3c0
     - narrow drop
     - release sign-off, PASS
     - +26.9 (sign-off)
     - 0
     - +13.9
     - 0
     - 0
     - 12,309 cells, 53,789 die
   * - r20
     - da8d728
     - 1.25 GHz base
     - attempts, sign-off timing of attempt 3
     - +15.8 (sign-off)
     - 0
     - +4.1
     - 0
     - 0
     - 12,264 cells, 53,789 die
   * - r20
     - da8d728
     - 1.25 GHz drop
     - attempts, whole sign-off of attempt 3 (all but record)
     - +20.2 (sign-off)
     - 0
     - +6.6
     - 0
     - 0
     - 12,303 cells, 53,789 die
   * - r21
     - da8d728
     - 1.25 GHz base
     - recording sign-off, PASS
     - +14.1 (sign-off)
     - 0
     - +5.0
     - 0
     - 0
     - 12,045 cells, 53,789 die
   * - r21
     - da8d728
     - 1.25 GHz drop
     - recording sign-off, PASS
     - +20.2 (sign-off)
     - 0
     - +6.6
     - 0
     - 0
     - 12,303 cells, 53,789 die
   * - r22
     - d075ddb
     - 1.25 GHz base
     - release sign-off, PASS
     - +14.1 (sign-off)
     - 0
     - +5.0
     - 0
     - 0
     - 12,045 cells, 53,789 die
   * - r22
     - d075ddb
     - 1.25 GHz drop
     - release sign-off, PASS
     - +20.2 (sign-off)
     - 0
     - +6.6
     - 0
     - 0
     - 12,303 cells, 53,789 die
   * - r23
     - bf71f77
     - release 1.7 base
     - recording sign-off, FAIL (a net and a cell of one name, see record)
     - +22.8 (sign-off)
     - 0
     - +6.4
     - 0
     - 0
     - 12,001 cells, 53,789 die
   * - r23
     - bf71f77
     - release 1.7 drop
     - recording sign-off, PASS
     - +28.5 (sign-off)
     - 0
     - +4.4
     - 0
     - 0
     - 12,266 cells, 53,789 die
   * - r24
     - e98b007
     - release 1.7 base
     - recording sign-off, PASS
     - +21.5 (sign-off)
     - 0
     - +5.7
     - 0
     - 0
     - 12,001 cells, 53,789 die
   * - r24
     - e98b007
     - release 1.7 drop
     - recording sign-off, PASS
     - +28.5 (sign-off)
     - 0
     - +4.4
     - 0
     - 0
     - 12,266 cells, 53,789 die
   * - r25
     - d015f65
     - release 1.7 base
     - release sign-off, PASS
     - +21.5 (sign-off)
     - 0
     - +5.7
     - 0
     - 0
     - 12,001 cells, 53,789 die
   * - r25
     - d015f65
     - release 1.7 drop
     - release sign-off, PASS
     - +28.5 (sign-off)
     - 0
     - +4.4
     - 0
     - 0
     - 12,266 cells, 53,789 die
   * - r26
     - de5178c
     - release 1.8 base
     - recording sign-off, PASS
     - +15.8 (sign-off, estimate)
     - 0
     - +5.3
     - 0
     - 0
     - 12,130 cells, 53,789 die
   * - r26
     - de5178c
     - release 1.8 drop
     - recording sign-off, PASS
     - +9.7 (sign-off, estimate)
     - 0
     - +6.5
     - 0
     - 0
     - 12,591 cells, 53,789 die
   * - r27
     - 96d6f1a
     - release 1.8 base
     - release sign-off, PASS
     - +15.8 (sign-off, estimate)
     - 0
     - +5.3
     - 0
     - 0
     - 12,130 cells, 53,789 die
   * - r27
     - 96d6f1a
     - release 1.8 drop
     - release sign-off, PASS
     - +9.7 (sign-off, estimate)
     - 0
     - +6.5
     - 0
     - 0
     - 12,591 cells, 53,789 die
   * - r28
     - 7e3a7b5
     - release 1.9 base
     - recording sign-off, PASS
     - +22.7 (sign-off, estimate)
     - 0
     - +5.3
     - 0
     - 0
     - 12,175 cells, 53,789 die
   * - r28
     - 7e3a7b5
     - release 1.9 drop
     - recording sign-off, PASS
     - +14.6 (sign-off, estimate)
     - 0
     - +5.3
     - 0
     - 0
     - 12,548 cells, 53,789 die
   * - r29
     - bf1649a
     - release 1.9 base
     - release sign-off, PASS
     - +22.7 (sign-off, estimate)
     - 0
     - +5.3
     - 0
     - 0
     - 12,175 cells, 53,789 die
   * - r29
     - bf1649a
     - release 1.9 drop
     - release sign-off, PASS
     - +14.6 (sign-off, estimate)
     - 0
     - +5.3
     - 0
     - 0
     - 12,548 cells, 53,789 die
