// Snapshot crossing on its own: handshake order, held data through resets, and the age of what a read returns
module lze_snapshot_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 16;
  localparam real CORE_PERIOD = 0.952;
  localparam real RING_PERIOD = 5.0;

  // A value that has stayed for 16 ring_clk periods is the one that a read returns, from 24 periods after a reset
  localparam real SETTLED = 16 * RING_PERIOD;
  localparam real RESET_SETTLED = 24 * RING_PERIOD;
  localparam int RESET_HOLD_CYCLES = 32;

  logic             core_clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             core_rst = 1'b1;
  logic             ring_rst = 1'b1;
  logic [WIDTH-1:0] core_data = '0;
  logic [WIDTH-1:0] ring_data;

  lze_snapshot #(
    .WIDTH(WIDTH)
  ) dut (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .core_data(core_data),
    .ring_clk (ring_clk),
    .ring_rst (ring_rst),
    .ring_data(ring_data)
  );

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // ring_clk starts at an odd offset so that its edges wander against core_clk
  initial begin
    #1.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // failures
  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
    $display("snapshot: %0t ns: %s", $realtime, message);
  endfunction

  // times of the last data change and of the ends of the resets
  realtime changed_at = 0.0;
  realtime core_reset_end = 0.0;
  realtime ring_reset_end = 0.0;

  always @(core_data) changed_at = $realtime;
  always @(negedge core_rst) core_reset_end = $realtime;
  always @(negedge ring_rst) ring_reset_end = $realtime;

  // Handshake: the request rises only while the acknowledge is low and falls only once it is high, and the held
  // data stay put while the request is high
  logic             last_request = 1'b0;
  logic [WIDTH-1:0] last_held;
  int               handshakes = 0;
  int               ring_reset_cycles = 0;

  always @(posedge core_clk) begin
    ring_reset_cycles <= ring_rst ? 0 : ring_reset_cycles + 1;
    if (!core_rst && ring_reset_cycles > 4) begin
      if (dut.request && !last_request) begin
        handshakes++;
        if (dut.acknowledge !== 1'b0) begin
          fail("request rose while the acknowledge was still high");
        end
      end
      if (!dut.request && last_request && dut.acknowledge !== 1'b1) begin
        fail("request fell before the acknowledge");
      end
      if (dut.request && last_request && dut.held !== last_held) begin
        fail("held data changed while the request was high");
      end
    end
    last_request <= dut.request;
    last_held <= dut.held;
  end

  // Core reset: the request stays low and the held data unchanged through the reset and for 32 cycles after it
  logic [WIDTH-1:0] held_at_reset;
  int               after_reset = RESET_HOLD_CYCLES + 1;

  always @(posedge core_clk) begin
    if (core_rst) begin
      after_reset <= 0;
    end else if (after_reset <= RESET_HOLD_CYCLES) begin
      after_reset <= after_reset + 1;
    end
    if (core_rst && after_reset != 0) begin
      held_at_reset <= dut.held;
    end else if (after_reset <= RESET_HOLD_CYCLES) begin
      if (dut.request !== 1'b0) begin
        fail($sformatf("request high %0d cycles into or after a core reset", after_reset));
      end
      if (dut.held !== held_at_reset) begin
        fail($sformatf("held data changed %0d cycles into or after a core reset", after_reset));
      end
    end
  end

  // Read age: ring_data follows a value that has settled
  int settled_reads = 0;

  always @(posedge ring_clk) begin
    if (!core_rst && !ring_rst && $realtime - changed_at >= SETTLED &&
        $realtime - core_reset_end >= RESET_SETTLED && $realtime - ring_reset_end >= RESET_SETTLED) begin
      settled_reads++;
      if (ring_data !== core_data) begin
        fail($sformatf("ring side holds %04x, while the core has held %04x for %.0f ns", ring_data, core_data,
                       $realtime - changed_at));
      end
    end
  end

  // stimulus
  task automatic hold_data(input int ring_periods);
    core_data = $urandom();
    repeat (ring_periods) @(posedge ring_clk);
    @(negedge core_clk);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst = 1'b1;
    repeat (cycles) @(negedge ring_clk);
    ring_rst = 1'b0;
    @(negedge core_clk);
  endtask

  initial begin
    void'($urandom(7));
    repeat (6) @(negedge ring_clk);
    ring_rst = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;

    // slow changes, each long enough to be read
    repeat (40) hold_data(20 + $urandom_range(0, 20));

    // bursts of fast changes, each ending on a value that settles
    repeat (20) begin
      repeat ($urandom_range(5, 60)) begin
        @(negedge core_clk);
        core_data = $urandom();
      end
      hold_data(20 + $urandom_range(0, 10));
    end

    // core resets at random points of the handshake
    repeat (20) begin
      repeat ($urandom_range(1, 200)) @(negedge core_clk);
      core_data = $urandom();
      pulse_core_reset($urandom_range(4, 12));
      hold_data(30 + $urandom_range(0, 10));
    end

    // ring resets, alone and inside a core reset
    repeat (20) begin
      repeat ($urandom_range(1, 200)) @(negedge core_clk);
      pulse_ring_reset($urandom_range(4, 8));
      hold_data(30 + $urandom_range(0, 10));
    end
    repeat (5) begin
      fork
        pulse_core_reset(40);
        begin
          repeat ($urandom_range(2, 10)) @(negedge core_clk);
          pulse_ring_reset(4);
        end
      join
      hold_data(30);
    end

    // verdict
    if (handshakes < 100) begin
      fail($sformatf("only %0d handshakes seen", handshakes));
    end
    if (settled_reads < 1000) begin
      fail($sformatf("only %0d settled reads checked", settled_reads));
    end
    $display("snapshot: %0d handshakes, %0d settled reads checked, %0d failures", handshakes, settled_reads, failures);
    if (failures == 0) begin
      $display("SNAPSHOT PASS");
    end else begin
      $display("SNAPSHOT FAIL: %s (%0d failures)", first_failure, failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
