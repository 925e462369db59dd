// Four-state check that no control output is unknown once each reset has acted
module lze_reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import lze_pkg::*;

  logic             core_clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             ring_rst_n = 1'b0;
  logic [127:0]     raw_tdata = '0;
  logic [15:0]      raw_tkeep = '1;
  logic             raw_tlast = 1'b0;
  logic             raw_tuser = 1'b0;
  logic             raw_tvalid = 1'b0;
  logic             raw_tready;
  logic [63:0]      tok_tdata = '0;
  logic [3:0]       tok_tdest = '0;
  logic             tok_tlast = 1'b0;
  logic             tok_tvalid = 1'b0;
  logic             tok_tready;
  logic [LANES-1:0] tok_lane_ready;
  logic [127:0]     out_tdata;
  logic [15:0]      out_tkeep;
  logic             out_tlast;
  logic             out_tvalid;
  logic             out_tready = 1'b1;
  logic [7:0]       ring_in_data = '0;
  logic             ring_in_valid = 1'b0;
  logic [7:0]       ring_out_data;
  logic             ring_out_valid;
  logic             scan_en = 1'b0;
  logic             scan_mode = 1'b0;
  logic [15:0]      scan_in = '0;
  logic [15:0]      scan_out;
  int               failures = 0;

  always #476ps core_clk = ~core_clk;
  always #2500ps ring_clk = ~ring_clk;

  lze dut (.*);

  // Handshake outputs and scan outputs; data, tkeep and tlast count only with their valid
  function automatic logic [LANES+4+16-1:0] control_outputs();
    return {raw_tready, tok_tready, tok_lane_ready, out_tvalid, ring_out_valid, scan_out};
  endfunction

  task automatic expect_known(string phase);
    if ($isunknown(control_outputs())) begin
      $error("%s: control output unknown: raw_tready=%b tok_tready=%b tok_lane_ready=%b out_tvalid=%b ring_out_valid=%b scan_out=%b",
             phase, raw_tready, tok_tready, tok_lane_ready, out_tvalid, ring_out_valid, scan_out);
      failures++;
    end
  endtask

  initial begin
    // both resets from power-up
    repeat (8) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (40) begin
      @(negedge core_clk);
      expect_known("after both resets");
    end

    // core reset alone
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    expect_known("during core reset");
    core_rst_n = 1'b1;
    repeat (40) begin
      @(negedge core_clk);
      expect_known("after core reset");
    end

    // ring reset alone
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) begin
      @(negedge ring_clk);
      expect_known("after ring reset");
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", failures);
    end
    $finish;
  end
endmodule
