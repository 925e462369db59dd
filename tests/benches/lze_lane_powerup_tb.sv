// One lane from power-up: an idle, free lane must still take the shortest core reset through its closed gate
module lze_lane_powerup_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lze_pkg::*;

  localparam int INDEX = 5;
  localparam real PERIOD = 0.952;

  // The pad reset must be held low for four core_clk cycles (Ardara-LZE interface, Resets), and the two-flop
  // synchronizer passes exactly that many cycles of core_rst on, since it may power up holding zeros.
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;

  logic         clk = 1'b0;
  logic         rst = 1'b0;
  logic         lane_free;
  logic         token_pop;
  logic         pack_ready;
  logic         pack_store_all;
  logic         pack_stored;
  logic         pack_bad;
  logic         pack_end_stream;
  logic [12:0]  pack_raw_bytes;
  logic [12:0]  pack_coded_bytes;
  logic         pack_data_valid;
  logic [127:0] pack_data;

  lze_lane #(
    .INDEX(INDEX)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .load_valid      (1'b0),
    .load_data       (128'd0),
    .load_last       (1'b0),
    .load_bytes      (5'd0),
    .load_end_stream (1'b0),
    .load_store_all  (1'b0),
    .lane_free       (lane_free),
    .token_valid     (1'b0),
    .token_data      (64'd0),
    .token_last      (1'b0),
    .token_pop       (token_pop),
    .pack_ready      (pack_ready),
    .pack_store_all  (pack_store_all),
    .pack_stored     (pack_stored),
    .pack_bad        (pack_bad),
    .pack_end_stream (pack_end_stream),
    .pack_raw_bytes  (pack_raw_bytes),
    .pack_coded_bytes(pack_coded_bytes),
    .pack_read       (1'b0),
    .pack_addr       (8'd0),
    .pack_from_raw   (1'b0),
    .pack_data_valid (pack_data_valid),
    .pack_data       (pack_data),
    .pack_release    (1'b0)
  );

  initial forever #(PERIOD / 2.0) clk = ~clk;

  // lane clock edges while the lane's reset register is set
  int reset_edges = 0;

  always @(posedge dut.lane_clk) begin
    if (dut.unit_rst === 1'b1) begin
      reset_edges++;
    end
  end

  // failures
  int failures = 0;
  string first_failure = "";

  task automatic expect_value(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      if (failures == 0) begin
        first_failure = $sformatf("%s is 0x%0h after reset, expected 0x%0h", name, actual, expected);
      end
      failures++;
      $display("lane-powerup: %s is 0x%0h after reset, expected 0x%0h", name, actual, expected);
    end
  endtask

  initial begin
    // Power-up state, written before the first edge and not forced, so that the reset can overwrite it. The
    // gate enable's own terms are set idle, which is the state that keeps the gate closed without the reset.
    // LANE_IDLE is named as the enum's first value, because Verilator faults on a hierarchical reference to it.
    dut.unit_rst = 1'b0;
    dut.lane_free = 1'b1;
    dut.state = dut.state.first();
    dut.token_pop = 1'b0;
    dut.pack_read_stage = 1'b0;
    dut.pack_data_stage = 1'b0;
    dut.pack_data_valid = 1'b0;
    dut.u_token_queue.count = 4'd0;

    // wrong values in the rest
    dut.lane_chunk = 16'h0403;
    dut.chunk_size = 13'd1234;
    dut.stopped = 1'b1;
    dut.store_all = 1'b1;
    dut.end_stream = 1'b1;
    dut.load_beat = 8'd77;
    dut.load_done = 1'b1;
    dut.shift_total = 13'd999;
    dut.pack_stored = 1'b1;
    dut.pack_bad = 1'b1;
    dut.pack_coded_bytes = 13'd321;
    dut.u_token_queue.write_pointer = 3'd6;
    dut.u_token_queue.read_pointer = 3'd6;
    dut.u_token_check.bad = 1'b1;
    dut.u_token_check.position = 13'd42;

    // shortest core reset, then idle
    @(negedge clk);
    rst = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);

    expect_value("lane_chunk", 32'(dut.lane_chunk), INDEX);
    expect_value("chunk_size", 32'(dut.chunk_size), 0);
    expect_value("stopped", 32'(dut.stopped), 0);
    expect_value("store_all", 32'(dut.store_all), 0);
    expect_value("end_stream", 32'(dut.end_stream), 0);
    expect_value("load_beat", 32'(dut.load_beat), 0);
    expect_value("load_done", 32'(dut.load_done), 0);
    expect_value("shift_total", 32'(dut.shift_total), 0);
    expect_value("pack_stored", 32'(dut.pack_stored), 0);
    expect_value("pack_bad", 32'(dut.pack_bad), 0);
    expect_value("pack_coded_bytes", 32'(dut.pack_coded_bytes), 0);
    expect_value("write_pointer", 32'(dut.u_token_queue.write_pointer), 0);
    expect_value("read_pointer", 32'(dut.u_token_queue.read_pointer), 0);
    expect_value("bad", 32'(dut.u_token_check.bad), 0);
    expect_value("position", 32'(dut.u_token_check.position), 0);
    expect_value("state", 32'(dut.state), 32'(dut.state.first()));
    expect_value("lane_free", 32'(lane_free), 1);

    if (reset_edges == 0) begin
      if (failures == 0) begin
        first_failure = "the lane gate passed no edge during reset";
      end
      failures++;
      $display("lane-powerup: the lane gate passed no edge during reset");
    end else begin
      $display("lane-powerup: %0d lane clock edges during reset", reset_edges);
    end

    // verdict
    if (failures == 0) begin
      $display("LANE-POWERUP PASS");
    end else begin
      $display("LANE-POWERUP FAIL: %s (%0d failures)", first_failure, failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
