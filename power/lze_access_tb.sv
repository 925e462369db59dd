// SRAM accesses and clock edges of each lane in a run of the top-level testbench
module lze_access_tb;

  lze_tb bench ();

  localparam int LANES = 8;

  // A gated RAM takes a clock edge in its access cycles only, and the raw RAM about one access in nine cycles
  // (a row write per beat at load, two reads per literal). The bounds leave room for the pack reads.
  localparam real RAW_RATE_LIMIT = 0.125;
  localparam real CODED_RATE_LIMIT = 0.0125;

  longint cycles;
  longint raw_accesses [LANES];
  longint raw_edges [LANES];
  longint coded_accesses [LANES];
  longint coded_edges [LANES];

  initial begin
    cycles = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      raw_accesses[lane] = 0;
      raw_edges[lane] = 0;
      coded_accesses[lane] = 0;
      coded_edges[lane] = 0;
    end
  end

  always @(posedge bench.core_clk) begin
    cycles <= cycles + 1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge bench.core_clk) begin
      if (bench.dut.g_lane[lane].u_lane.u_raw_ram.u_macro.ce_in === 1'b1) begin
        raw_accesses[lane] <= raw_accesses[lane] + 1;
      end
      if (bench.dut.g_lane[lane].u_lane.u_coded_ram.u_macro.ce_in === 1'b1) begin
        coded_accesses[lane] <= coded_accesses[lane] + 1;
      end
    end

    // A gate whose enable is unknown before the first reset passes an unknown clock, which is no edge
    always @(posedge bench.dut.g_lane[lane].u_lane.u_raw_ram.u_macro.clk) begin
      if (bench.dut.g_lane[lane].u_lane.u_raw_ram.u_macro.clk === 1'b1) begin
        raw_edges[lane] <= raw_edges[lane] + 1;
      end
    end

    always @(posedge bench.dut.g_lane[lane].u_lane.u_coded_ram.u_macro.clk) begin
      if (bench.dut.g_lane[lane].u_lane.u_coded_ram.u_macro.clk === 1'b1) begin
        coded_edges[lane] <= coded_edges[lane] + 1;
      end
    end
  end

  // Verdict
  final begin
    int failures;
    real raw_rate;
    real coded_rate;

    failures = 0;
    if (cycles == 0) begin
      $display("ACCESS FAIL: no core_clk cycles counted");
      failures++;
    end
    for (int lane = 0; lane < LANES && cycles > 0; lane++) begin
      raw_rate = real'(raw_edges[lane]) / real'(cycles);
      coded_rate = real'(coded_edges[lane]) / real'(cycles);
      $display("ACCESS lane %0d: raw %0d accesses, %0d clock edges, %.4f a cycle; coded %0d accesses, %0d clock edges, %.4f a cycle; %0d cycles",
               lane, raw_accesses[lane], raw_edges[lane], raw_rate, coded_accesses[lane], coded_edges[lane],
               coded_rate, cycles);
      if (raw_edges[lane] != raw_accesses[lane] || coded_edges[lane] != coded_accesses[lane]) begin
        $display("ACCESS FAIL: lane %0d takes SRAM clock edges outside its access cycles", lane);
        failures++;
      end
      if (raw_rate > RAW_RATE_LIMIT || coded_rate > CODED_RATE_LIMIT) begin
        $display("ACCESS FAIL: lane %0d accesses its SRAMs more often than %.4f (raw) or %.4f (coded) a cycle",
                 lane, RAW_RATE_LIMIT, CODED_RATE_LIMIT);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("ACCESS PASS");
    end
  end

endmodule
