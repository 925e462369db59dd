// Scan shift through every chain of the layout netlist
`timescale 1ns / 1ps

module lze_scan_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10;
  // Bits compared at scan_out after the first one arrives
  localparam int TAIL = 200;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // Shift mode, functional inputs idle, resets asserted
  lze dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (1'b0),
    .ring_rst_n    (1'b0),
    .raw_tdata     ('0),
    .raw_tkeep     ('0),
    .raw_tlast     (1'b0),
    .raw_tuser     (1'b0),
    .raw_tvalid    (1'b0),
    .raw_tready    (),
    .tok_tdata     ('0),
    .tok_tdest     ('0),
    .tok_tlast     (1'b0),
    .tok_tvalid    (1'b0),
    .tok_tready    (),
    .tok_lane_ready(),
    .out_tdata     (),
    .out_tkeep     (),
    .out_tlast     (),
    .out_tvalid    (),
    .out_tready    (1'b0),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0),
    .ring_out_data (),
    .ring_out_valid(),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int failures [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    int seed;
    int failed_chains;

    // Chain lengths and inversions as traced from the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $display("scan-check: FAIL: no length or inversion given for chain %0d", chain);
        $error("missing chain plusargs");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // One pattern bit a chain each cycle, applied on the falling edge and compared there, before the
    // next rising edge. Cycle n shows the state after n edges, so a chain of L registers shows
    // pattern bit n - L, inverted once for every register and inverter on the way.
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          // Registers start unknown, so nothing known may come out before the first bit arrives
          if (!$isunknown(scan_out[chain])) begin
            if (failures[chain] < 4)
              $display("scan-check: chain %0d: known value at cycle %0d, before its %0d registers are filled",
                       chain, cycle, length[chain]);
            failures[chain]++;
          end
        end else if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
          if (failures[chain] < 4)
            $display("scan-check: chain %0d: cycle %0d scan_out %b, expected %b (bit %0d)", chain, cycle,
                     scan_out[chain], pattern[chain][cycle - length[chain]] ^ invert[chain],
                     cycle - length[chain]);
          failures[chain]++;
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-check: chain %0d: %0d registers, %0d bits compared, %0d mismatches", chain,
               length[chain], longest + TAIL - length[chain], failures[chain]);
      if (failures[chain] != 0) failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("scan-check: FAIL (%0d of %0d chains)", failed_chains, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan-check: PASS (%0d chains, %0d cycles)", CHAINS, longest + TAIL);
    end
    $finish;
  end

endmodule
