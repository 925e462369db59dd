// Ardara-LZE LZMA2 chunk encoder.
// The ingress at the west end of the central channel feeds the lanes over registered broadcast buses, and
// the packer at the east end collects their chunks in arrival order. Lanes 0 to 3 sit on the north tier
// and the rest on the south tier. The west pair of each tier is fed through one channel register and the
// east pair through two, and every pack port passes one channel register on its way to the packer.
module lze #(
  parameter int LANES = lze_pkg::LANES
) (
  input  logic             core_clk,
  input  logic             ring_clk,
  input  logic             core_rst_n,
  input  logic             ring_rst_n,

  input  logic [127:0]     raw_tdata,
  input  logic [15:0]      raw_tkeep,
  input  logic             raw_tlast,
  input  logic             raw_tuser,
  input  logic             raw_tvalid,
  output logic             raw_tready,

  input  logic [63:0]      tok_tdata,
  input  logic [3:0]       tok_tdest,
  input  logic             tok_tlast,
  input  logic             tok_tvalid,
  output logic             tok_tready,
  output logic [LANES-1:0] tok_lane_ready,

  output logic [127:0]     out_tdata,
  output logic [15:0]      out_tkeep,
  output logic             out_tlast,
  output logic             out_tvalid,
  input  logic             out_tready,

  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,

  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [15:0]      scan_in,
  output logic [15:0]      scan_out
);

  localparam int LW = $clog2(LANES);
  localparam int LOAD_WIDTH = 136;
  localparam int TOKEN_WIDTH = 65;
  localparam int STATUS_WIDTH = 29;

  // Lanes in the east half of their tier take one more channel register on the west buses
  function automatic bit lane_far(int index);
    int tier;
    int position;
    tier = (LANES + 1) / 2;
    position = (index < tier) ? index : index - tier;
    return position >= 2;
  endfunction

  assign scan_out = '0;

  // Resets
  logic core_rst;
  logic ring_rst;

  lze_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  lze_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .scan_mode(scan_mode),
    .rst      (ring_rst)
  );

  // Port hold-off while the control synchronizers refill
  logic [1:0] holdoff;
  logic       open;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      holdoff <= '0;
      open <= 1'b0;
    end else if (~open) begin
      holdoff <= holdoff + 2'd1;
      open <= (holdoff == 2'd2);
    end
  end

  // Ingress
  logic                   store_all;
  logic                   clear_errors;
  logic [LANES-1:0]       load_valid;
  logic [LOAD_WIDTH-1:0]  load_bus;
  logic [LANES-1:0]       token_valid;
  logic [TOKEN_WIDTH-1:0] token_bus;
  logic [LANES-1:0]       lane_free_west;
  logic [LANES-1:0]       token_pop_west;
  logic                   chunk_in;
  logic                   stream_start;
  logic                   raw_overrun;
  logic                   token_overrun;
  logic                   bad_dest;
  logic                   ingress_busy;

  lze_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk            (core_clk),
    .rst            (core_rst),
    .open           (open),
    .raw_tdata      (raw_tdata),
    .raw_tkeep      (raw_tkeep),
    .raw_tlast      (raw_tlast),
    .raw_tuser      (raw_tuser),
    .raw_tvalid     (raw_tvalid),
    .raw_tready     (raw_tready),
    .tok_tdata      (tok_tdata),
    .tok_tdest      (tok_tdest),
    .tok_tlast      (tok_tlast),
    .tok_tvalid     (tok_tvalid),
    .tok_tready     (tok_tready),
    .tok_lane_ready (tok_lane_ready),
    .store_all      (store_all),
    .load_valid     (load_valid),
    .load_data      (load_bus[127:0]),
    .load_last      (load_bus[128]),
    .load_bytes     (load_bus[133:129]),
    .load_end_stream(load_bus[134]),
    .load_store_all (load_bus[135]),
    .lane_free      (lane_free_west),
    .token_valid    (token_valid),
    .token_data     (token_bus[63:0]),
    .token_last     (token_bus[64]),
    .token_pop      (token_pop_west),
    .chunk_in       (chunk_in),
    .stream_start   (stream_start),
    .raw_overrun    (raw_overrun),
    .token_overrun  (token_overrun),
    .bad_dest       (bad_dest),
    .busy           (ingress_busy)
  );

  // West channel registers
  logic [LANES-1:0]       load_valid_near;
  logic [LANES-1:0]       load_valid_far;
  logic [LOAD_WIDTH-1:0]  load_bus_near;
  logic [LOAD_WIDTH-1:0]  load_bus_far;
  logic [LANES-1:0]       token_valid_near;
  logic [LANES-1:0]       token_valid_far;
  logic [TOKEN_WIDTH-1:0] token_bus_near;
  logic [TOKEN_WIDTH-1:0] token_bus_far;

  lze_pipe #(.WIDTH(2 * LANES), .DEPTH(1), .RESET(1'b1)) u_west_valid_near (
    .clk     (core_clk),
    .rst     (core_rst),
    .in_data ({token_valid, load_valid}),
    .out_data({token_valid_near, load_valid_near})
  );

  lze_pipe #(.WIDTH(2 * LANES), .DEPTH(1), .RESET(1'b1)) u_west_valid_far (
    .clk     (core_clk),
    .rst     (core_rst),
    .in_data ({token_valid_near, load_valid_near}),
    .out_data({token_valid_far, load_valid_far})
  );

  lze_pipe #(.WIDTH(LOAD_WIDTH + TOKEN_WIDTH), .DEPTH(1), .RESET(1'b0)) u_west_bus_near (
    .clk     (core_clk),
    .rst     (core_rst),
    .in_data ({token_bus, load_bus}),
    .out_data({token_bus_near, load_bus_near})
  );

  lze_pipe #(.WIDTH(LOAD_WIDTH + TOKEN_WIDTH), .DEPTH(1), .RESET(1'b0)) u_west_bus_far (
    .clk     (core_clk),
    .rst     (core_rst),
    .in_data ({token_bus_near, load_bus_near}),
    .out_data({token_bus_far, load_bus_far})
  );

  // Packer side
  logic [LW-1:0]             head;
  logic [LANES-1:0]          pack_read;
  logic [7:0]                pack_addr;
  logic                      pack_from_raw;
  logic [LANES-1:0]          pack_release;
  logic [LANES-1:0]          pack_read_lane;
  logic [7:0]                pack_addr_lane;
  logic                      pack_from_raw_lane;
  logic [LANES-1:0]          pack_release_lane;
  logic [LANES-1:0]          pack_ready_east;
  logic [STATUS_WIDTH-1:0]   status_east;
  logic                      data_valid_east;
  logic [127:0]              data_east;
  logic [LANES-1:0]          pack_ready;
  logic [STATUS_WIDTH-1:0]   lane_status [LANES];
  logic [LANES-1:0]          pack_data_valid;
  logic [127:0]              pack_data [LANES];
  logic                      data_valid_any;
  logic [127:0]              data_any;

  lze_pipe #(.WIDTH(2 * LANES), .DEPTH(1), .RESET(1'b1)) u_pack_control (
    .clk     (core_clk),
    .rst     (core_rst),
    .in_data ({pack_release, pack_read}),
    .out_data({pack_release_lane, pack_read_lane})
  );

  lze_pipe #(.WIDTH(9), .DEPTH(1), .RESET(1'b0)) u_pack_address (
    .clk     (core_clk),
    .rst     (core_rst),
    .in_data ({pack_from_raw, pack_addr}),
    .out_data({pack_from_raw_lane, pack_addr_lane})
  );

  always_comb begin
    data_valid_any = |pack_data_valid;
    data_any = '0;
    for (int i = 0; i < LANES; i++) begin
      data_any = data_any | pack_data[i];
    end
  end

  lze_pipe #(.WIDTH(1 + LANES), .DEPTH(1), .RESET(1'b1)) u_pack_return_control (
    .clk     (core_clk),
    .rst     (core_rst),
    .in_data ({data_valid_any, pack_ready}),
    .out_data({data_valid_east, pack_ready_east})
  );

  // Only the packer's head lane is passed east, so its status is valid once head has held for a cycle
  lze_pipe #(.WIDTH(128 + STATUS_WIDTH), .DEPTH(1), .RESET(1'b0)) u_pack_return_data (
    .clk     (core_clk),
    .rst     (core_rst),
    .in_data ({lane_status[head], data_any}),
    .out_data({status_east, data_east})
  );

  logic packer_busy;
  logic chunk_out;
  logic chunk_stored;
  logic chunk_bad;
  logic stream_end;

  lze_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .ready       (pack_ready_east),
    .head        (head),
    .stored      (status_east[0]),
    .bad         (status_east[1]),
    .end_stream  (status_east[2]),
    .raw_bytes   (status_east[15:3]),
    .coded_bytes (status_east[28:16]),
    .read        (pack_read),
    .addr        (pack_addr),
    .from_raw    (pack_from_raw),
    .release_lane(pack_release),
    .data_valid  (data_valid_east),
    .data        (data_east),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .chunk_out   (chunk_out),
    .chunk_stored(chunk_stored),
    .chunk_bad   (chunk_bad),
    .stream_end  (stream_end),
    .busy        (packer_busy)
  );

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam bit FAR = lane_far(i);
    localparam int DEPTH = FAR ? 2 : 1;

    logic lane_free;
    logic token_pop;

    lze_lane #(
      .INDEX(i)
    ) u_lane (
      .clk             (core_clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .load_valid      (FAR ? load_valid_far[i] : load_valid_near[i]),
      .load_data       (FAR ? load_bus_far[127:0] : load_bus_near[127:0]),
      .load_last       (FAR ? load_bus_far[128] : load_bus_near[128]),
      .load_bytes      (FAR ? load_bus_far[133:129] : load_bus_near[133:129]),
      .load_end_stream (FAR ? load_bus_far[134] : load_bus_near[134]),
      .load_store_all  (FAR ? load_bus_far[135] : load_bus_near[135]),
      .lane_free       (lane_free),
      .token_valid     (FAR ? token_valid_far[i] : token_valid_near[i]),
      .token_data      (FAR ? token_bus_far[63:0] : token_bus_near[63:0]),
      .token_last      (FAR ? token_bus_far[64] : token_bus_near[64]),
      .token_pop       (token_pop),
      .pack_ready      (pack_ready[i]),
      .pack_stored     (lane_status[i][0]),
      .pack_bad        (lane_status[i][1]),
      .pack_end_stream (lane_status[i][2]),
      .pack_raw_bytes  (lane_status[i][15:3]),
      .pack_coded_bytes(lane_status[i][28:16]),
      .pack_read       (pack_read_lane[i]),
      .pack_addr       (pack_addr_lane),
      .pack_from_raw   (pack_from_raw_lane),
      .pack_data_valid (pack_data_valid[i]),
      .pack_data       (pack_data[i]),
      .pack_release    (pack_release_lane[i])
    );

    // Return registers toward the ingress, as many as on the way out
    lze_pipe #(.WIDTH(2), .DEPTH(DEPTH), .RESET(1'b1)) u_west_return (
      .clk     (core_clk),
      .rst     (core_rst),
      .in_data ({token_pop, lane_free}),
      .out_data({token_pop_west[i], lane_free_west[i]})
    );
  end

  // Status and register ring
  logic        busy;
  logic        stream_open;
  logic [3:0]  errors;
  logic [15:0] chunks_in;
  logic [15:0] chunks_out;
  logic [15:0] chunks_stored;
  logic [15:0] chunks_bad;
  logic [15:0] protocol_errors;

  lze_status u_status (
    .clk            (core_clk),
    .rst            (core_rst),
    .clear_errors   (clear_errors),
    .chunk_in       (chunk_in),
    .chunk_out      (chunk_out),
    .chunk_stored   (chunk_stored),
    .chunk_bad      (chunk_bad),
    .stream_start   (stream_start),
    .stream_end     (stream_end),
    .raw_overrun    (raw_overrun),
    .token_overrun  (token_overrun),
    .bad_dest       (bad_dest),
    .ingress_busy   (ingress_busy),
    .packer_busy    (packer_busy),
    .busy           (busy),
    .stream_open    (stream_open),
    .errors         (errors),
    .chunks_in      (chunks_in),
    .chunks_out     (chunks_out),
    .chunks_stored  (chunks_stored),
    .chunks_bad     (chunks_bad),
    .protocol_errors(protocol_errors)
  );

  lze_ring #(
    .LANES(LANES)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .core_ready     (open),
    .busy           (busy),
    .stream_open    (stream_open),
    .errors         (errors),
    .chunks_in      (chunks_in),
    .chunks_out     (chunks_out),
    .chunks_stored  (chunks_stored),
    .chunks_bad     (chunks_bad),
    .protocol_errors(protocol_errors),
    .store_all      (store_all),
    .clear_errors   (clear_errors)
  );

endmodule
