// Clock gates in a run of the top-level testbench: open cycles, passed edges and idle share of every gate
package lze_gate_pkg;

  string   names [$];
  longint  open_cycles [$];
  longint  edges [$];

  function automatic int register(input string name);
    names.push_back(name);
    open_cycles.push_back(0);
    edges.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic bit contains(input string name, input string part);
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string kind(input string name);
    if (contains(name, "u_bank_gate"))
      return "bank";
    if (contains(name, "u_raw_clock_gate") || contains(name, "u_coded_clock_gate"))
      return "sram";
    if (contains(name, "u_out_gate") || contains(name, "u_skid_gate"))
      return "skid";
    return "unit";
  endfunction

endpackage

// Bound into every clock gate wrapper
module lze_gate_monitor (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  int index;

  initial begin
    index = lze_gate_pkg::register($sformatf("%m"));
  end

  // The cell latches its enable while the clock is low, so the value before each rising edge decides that edge
  always @(posedge clk) begin
    if ((enable | scan_en) === 1'b1) begin
      lze_gate_pkg::open_cycles[index]++;
    end
  end

  // A gate whose enable is unknown before the first reset passes an unknown clock, which is no edge
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      lze_gate_pkg::edges[index]++;
    end
  end

endmodule

bind lze_clock_gate lze_gate_monitor u_gate_monitor (
  .clk       (clk),
  .enable    (enable),
  .scan_en   (scan_en),
  .gated_clk (gated_clk)
);

module lze_gate_tb;

  lze_tb bench ();

  // A unit gate must close between chunks. The lane gates are open in 96.5% to 98.8% of the workload's cycles.
  localparam real UNIT_IDLE_LIMIT = 0.005;

  longint cycles = 0;

  always @(posedge bench.core_clk) begin
    cycles <= cycles + 1;
  end

  // Verdict
  final begin
    int failures;
    int table_file;
    string table_name;
    string kinds [4];
    int count [string];
    real idle_sum [string];
    real idle_least [string];
    real idle;
    string kind;

    failures = 0;
    kinds = '{"unit", "sram", "skid", "bank"};
    foreach (kinds[k]) begin
      count[kinds[k]] = 0;
      idle_sum[kinds[k]] = 0.0;
      idle_least[kinds[k]] = 1.0;
    end
    table_file = 0;
    if ($value$plusargs("gate_table=%s", table_name)) begin
      table_file = $fopen(table_name, "w");
      if (table_file == 0) begin
        $display("GATES FAIL: cannot write %s", table_name);
        failures++;
      end else begin
        $fdisplay(table_file, "gate,kind,open_cycles,edges,cycles,idle_share");
      end
    end

    if (cycles == 0) begin
      $display("GATES FAIL: no core_clk cycles counted");
      failures++;
    end
    if (lze_gate_pkg::names.size() == 0) begin
      $display("GATES FAIL: no clock gate found");
      failures++;
    end
    if (bench.errors != 0) begin
      $display("GATES FAIL: the bench reports %0d errors", bench.errors);
      failures++;
    end

    foreach (lze_gate_pkg::names[i]) begin
      kind = lze_gate_pkg::kind(lze_gate_pkg::names[i]);
      idle = (cycles > 0) ? 1.0 - real'(lze_gate_pkg::open_cycles[i]) / real'(cycles) : 0.0;
      count[kind]++;
      idle_sum[kind] += idle;
      if (idle < idle_least[kind])
        idle_least[kind] = idle;
      if (table_file != 0)
        $fdisplay(table_file, "%s,%s,%0d,%0d,%0d,%.4f", lze_gate_pkg::names[i], kind,
                  lze_gate_pkg::open_cycles[i], lze_gate_pkg::edges[i], cycles, idle);
      if (lze_gate_pkg::edges[i] != lze_gate_pkg::open_cycles[i]) begin
        $display("GATES FAIL: %s passes %0d edges in %0d open cycles", lze_gate_pkg::names[i],
                 lze_gate_pkg::edges[i], lze_gate_pkg::open_cycles[i]);
        failures++;
      end
      if (kind == "unit" && idle < UNIT_IDLE_LIMIT) begin
        $display("GATES FAIL: %s is closed in %.4f of the cycles, under %.4f", lze_gate_pkg::names[i], idle,
                 UNIT_IDLE_LIMIT);
        failures++;
      end
    end
    if (table_file != 0)
      $fclose(table_file);

    foreach (kinds[k]) begin
      if (count[kinds[k]] > 0)
        $display("GATES %s gates: %0d, idle share mean %.4f, least %.4f", kinds[k], count[kinds[k]],
                 idle_sum[kinds[k]] / count[kinds[k]], idle_least[kinds[k]]);
    end
    if ($test$plusargs("bank_gates") && count["bank"] == 0) begin
      $display("GATES FAIL: no bank gate found");
      failures++;
    end

    if (failures == 0)
      $display("GATES PASS (%0d gates, %0d cycles)", lze_gate_pkg::names.size(), cycles);
    else
      $display("GATES FAIL: %0d findings", failures);
  end

endmodule
