// Load beats reach a lane in its load state only up to the chunk's last beat, in every lane after a core reset.
// The ring node, the packer and the lanes' coding units are cut by the proof script, so their outputs are free.
module lze_load_done_proof (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [127:0] raw_tdata,
  input  logic [15:0]  raw_tkeep,
  input  logic         raw_tlast,
  input  logic         raw_tuser,
  input  logic         raw_tvalid,
  input  logic [63:0]  tok_tdata,
  input  logic [3:0]   tok_tdest,
  input  logic         tok_tlast,
  input  logic         tok_tvalid,
  input  logic         out_tready,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  scan_in
);

  lze dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .raw_tdata     (raw_tdata),
    .raw_tkeep     (raw_tkeep),
    .raw_tlast     (raw_tlast),
    .raw_tuser     (raw_tuser),
    .raw_tvalid    (raw_tvalid),
    .raw_tready    (),
    .tok_tdata     (tok_tdata),
    .tok_tdest     (tok_tdest),
    .tok_tlast     (tok_tlast),
    .tok_tvalid    (tok_tvalid),
    .tok_tready    (),
    .tok_lane_ready(),
    .out_tdata     (),
    .out_tkeep     (),
    .out_tlast     (),
    .out_tvalid    (),
    .out_tready    (out_tready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (),
    .ring_out_valid(),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

endmodule

module lze_load_done_check (
  input logic       clk,
  input logic       rst,
  input logic       load_valid,
  input logic       load_done,
  input logic [2:0] state
);

  localparam logic [2:0] LANE_LOAD = 3'd1;

  // The states before the first reset are not claimed. The reset pin must be held low for four cycles, so
  // the claim starts after two cycles of reset, which also covers a unit that takes its reset a cycle late.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= rst;
    if (rst && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (!(load_valid && state == LANE_LOAD && load_done));
    end
  end

endmodule

bind lze_lane lze_load_done_check load_done_check (
  .clk       (clk),
  .rst       (rst),
  .load_valid(load_valid),
  .load_done (load_done),
  .state     (state)
);
