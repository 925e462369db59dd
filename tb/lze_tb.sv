// Top-level testbench of the LZMA2 chunk encoder
module lze_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = lze_pkg::LANES;
  localparam logic [15:0] REVISION = lze_rev_pkg::REVISION;

  // vector store sizes
  localparam int RAW_DEPTH = 8192;
  localparam int TOKEN_DEPTH = 65536;
  localparam int OUT_DEPTH = 131072;
  localparam int CHUNK_DEPTH = 512;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_REVISION = 8'h01;
  localparam logic [7:0] REG_LANES = 8'h02;
  localparam logic [7:0] REG_CONTROL = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ERRORS = 8'h05;
  localparam logic [7:0] REG_CHUNKS_IN = 8'h08;
  localparam logic [7:0] REG_CHUNKS_OUT = 8'h09;
  localparam logic [7:0] REG_CHUNKS_STORED = 8'h0A;
  localparam logic [7:0] REG_CHUNKS_BAD = 8'h0B;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h0C;

  localparam logic [15:0] ID_VALUE = 16'h4C5A;

  localparam logic [15:0] ERROR_TOKEN_OVERRUN = 16'h0001;
  localparam logic [15:0] ERROR_BAD_CHUNK = 16'h0002;
  localparam logic [15:0] ERROR_BAD_DEST = 16'h0004;
  localparam logic [15:0] ERROR_RAW_OVERRUN = 16'h0008;

  // token order between a chunk's raw beats and its tokens
  localparam int ORDER_FREE = 0;
  localparam int ORDER_TOKENS_FIRST = 1;
  localparam int ORDER_RAW_FIRST = 2;

  // lane token queue depth, from the credit rule
  localparam int LANE_SLOTS = 8;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // west streams
  logic [127:0] raw_tdata = '0;
  logic [15:0] raw_tkeep = '0;
  logic raw_tlast = 1'b0;
  logic raw_tuser = 1'b0;
  logic raw_tvalid = 1'b0;
  logic raw_tready;
  logic [63:0] tok_tdata = '0;
  logic [3:0] tok_tdest = '0;
  logic tok_tlast = 1'b0;
  logic tok_tvalid = 1'b0;
  logic tok_tready;
  logic [LANES-1:0] tok_lane_ready;

  // east stream
  logic [127:0] out_tdata;
  logic [15:0] out_tkeep;
  logic out_tlast;
  logic out_tvalid;
  logic out_tready = 1'b0;

  // register ring and scan
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lze dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .raw_tdata(raw_tdata),
    .raw_tkeep(raw_tkeep),
    .raw_tlast(raw_tlast),
    .raw_tuser(raw_tuser),
    .raw_tvalid(raw_tvalid),
    .raw_tready(raw_tready),
    .tok_tdata(tok_tdata),
    .tok_tdest(tok_tdest),
    .tok_tlast(tok_tlast),
    .tok_tvalid(tok_tvalid),
    .tok_tready(tok_tready),
    .tok_lane_ready(tok_lane_ready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tlast(out_tlast),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real core_period = 0.952;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // ring_clk starts at an odd offset so that its edges wander against core_clk
  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // failures
  int errors = 0;
  string test_name = "basic";

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  initial begin
    wait (errors >= 10);
    finish_run();
  end

  // vectors of the case in use
  logic [159:0] raw_mem [RAW_DEPTH];
  logic [95:0] token_mem [TOKEN_DEPTH];
  logic [8:0] out_mem [OUT_DEPTH];
  logic [31:0] chunk_mem [CHUNK_DEPTH];
  logic [31:0] count_mem [16];

  string case_name = "";
  int raw_count = 0;
  int token_count = 0;
  int out_count = 0;
  int chunk_count = 0;
  int stored_count = 0;
  int bad_count = 0;
  int stream_count = 0;
  bit case_store_all = 1'b0;
  int case_revision = 0;
  int raw_overruns = 0;
  bit case_ends_open = 1'b0;
  int chunk_base = 0;

  int token_next [TOKEN_DEPTH];
  int lane_head [LANES];
  int chunk_tokens [CHUNK_DEPTH];
  int chunk_tokens_sent [CHUNK_DEPTH];
  int chunk_literals [CHUNK_DEPTH];
  int chunk_raw_bytes [CHUNK_DEPTH];
  int chunk_out_end [CHUNK_DEPTH];
  longint chunk_start_cycle [CHUNK_DEPTH];
  longint chunk_end_cycle [CHUNK_DEPTH];

  // stream starts seen in the expected output
  bit start_coded_seen = 1'b0;
  bit start_stored_then_coded_seen = 1'b0;

  // register expectations
  logic [15:0] control_shadow = '0;
  int expect_chunks_in = 0;
  int expect_chunks_out = 0;
  int expect_stored = 0;
  int expect_bad = 0;
  int expect_protocol = 0;
  logic [15:0] expect_errors = '0;
  bit expect_stream_open = 1'b0;

  // traffic settings of the run
  bit traffic_on = 1'b0;
  bit dma_on = 1'b0;
  int order_mode = ORDER_FREE;
  int raw_gap_percent = 0;
  int token_gap_percent = 0;
  int stall_percent = 0;
  int stall_max = 0;
  bit fill_invalid = 1'b0;
  bit zero_keep = 1'b0;
  bit overrun_allowed = 1'b0;
  bit case_finished = 1'b0;

  // traffic state, owned by the core_clk process once traffic is on
  longint core_cycle = 0;
  longint watchdog_cycle = 400000;
  int core_reset_request = 40;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  bit no_gap_once = 1'b0;
  int raw_next = 0;
  int raw_stop = 0;
  int raw_chunks_done = 0;
  int tokens_sent = 0;
  int token_chunk_limit = CHUNK_DEPTH;
  int token_blocked [LANES];
  bit token_is_vector = 1'b0;
  int token_chunk = 0;
  int overrun_burst = 0;
  int overrun_lane = 0;
  int bad_dest_request = 0;
  int bad_dest_sent = 0;
  int tok_ready_falls = 0;
  int first_raw_edge = -1;
  int first_token_edge = -1;
  bit tok_ready_before = 1'b0;
  int out_position = 0;
  int chunks_out_done = 0;
  int stall_left = 0;
  bit out_held = 1'b0;
  logic [127:0] held_tdata;
  logic [15:0] held_tkeep;
  logic held_tlast;

  // vector loading

  function automatic bit beat_ends_chunk(input int index);
    if (raw_mem[index][136])
      return 1'b1;
    if (index + 1 >= raw_count)
      return 1'b1;
    return raw_mem[index + 1][159:144] != raw_mem[index][159:144];
  endfunction

  function automatic bit beat_starts_chunk(input int index);
    if (index == 0)
      return 1'b1;
    return raw_mem[index - 1][159:144] != raw_mem[index][159:144];
  endfunction

  function automatic int token_lane(input int index);
    return (int'(token_mem[index][95:80]) + chunk_base) % LANES;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int handle;
    int previous;
    int beats;
    int tail [LANES];
    int position;
    int chunk;
    int streams;
    bit stream_fresh;
    bit stream_stored_start;

    folder = {"tests/cases/", name, "/"};
    handle = $fopen({folder, "counts.memh"}, "r");
    if (handle == 0) begin
      fail($sformatf("test vectors %s not found", folder));
      finish_run();
    end
    $fclose(handle);
    case_name = name;

    for (int i = 0; i < 16; i++)
      count_mem[i] = '1;
    $readmemh({folder, "counts.memh"}, count_mem);
    for (int i = 0; i < 9; i++)
      if (count_mem[i] == '1)
        fail($sformatf("%scounts.memh has no line %0d", folder, i));
    raw_count = int'(count_mem[0]);
    token_count = int'(count_mem[1]);
    out_count = int'(count_mem[2]);
    chunk_count = int'(count_mem[3]);
    stored_count = int'(count_mem[4]);
    bad_count = int'(count_mem[5]);
    stream_count = int'(count_mem[6]);
    case_store_all = count_mem[7][0];
    case_revision = int'(count_mem[8]);
    if (raw_count > RAW_DEPTH || token_count > TOKEN_DEPTH || out_count > OUT_DEPTH || chunk_count > CHUNK_DEPTH) begin
      fail($sformatf("case %s exceeds the testbench vector store", name));
      finish_run();
    end
    if (case_revision != 0 && case_revision != int'(REVISION))
      fail($sformatf("case %s is for revision %0d, the build is revision %0d", name, case_revision, REVISION));

    $readmemh({folder, "raw.memh"}, raw_mem);
    $readmemh({folder, "tok.memh"}, token_mem);
    $readmemh({folder, "out.memh"}, out_mem);
    $readmemh({folder, "chunks.memh"}, chunk_mem);

    // raw beats
    previous = -1;
    beats = 0;
    raw_overruns = 0;
    for (int c = 0; c < chunk_count; c++) begin
      chunk_raw_bytes[c] = 0;
      chunk_tokens[c] = 0;
      chunk_tokens_sent[c] = 0;
      chunk_literals[c] = 0;
      chunk_start_cycle[c] = 0;
      chunk_end_cycle[c] = 0;
      chunk_out_end[c] = -1;
    end
    for (int i = 0; i < raw_count; i++) begin
      chunk = int'(raw_mem[i][159:144]);
      if (chunk != previous) begin
        if (chunk != previous + 1 || chunk >= chunk_count)
          fail($sformatf("case %s raw beat %0d has chunk %0d after %0d", name, i, chunk, previous));
        if (i > 0 && !raw_mem[i - 1][136] && beats != 256)
          fail($sformatf("case %s chunk %0d ends without tlast", name, previous));
        beats = 0;
      end
      beats++;
      if (!raw_mem[i][136] && raw_mem[i][135:128] != 8'd16)
        fail($sformatf("case %s raw beat %0d is short without tlast", name, i));
      if (raw_mem[i][135:128] == 8'd0 || raw_mem[i][135:128] > 8'd16)
        fail($sformatf("case %s raw beat %0d has a bad byte count", name, i));
      if (beats == 256 && !raw_mem[i][136])
        raw_overruns++;
      chunk_raw_bytes[chunk] += int'(raw_mem[i][135:128]);
      previous = chunk;
    end
    if (previous + 1 != chunk_count)
      fail($sformatf("case %s has %0d chunks of raw beats, counts say %0d", name, previous + 1, chunk_count));
    case_ends_open = raw_count > 0 && !raw_mem[raw_count - 1][137];

    // tokens, linked per lane in file order
    for (int l = 0; l < LANES; l++) begin
      lane_head[l] = -1;
      tail[l] = -1;
    end
    for (int i = 0; i < token_count; i++) begin
      chunk = int'(token_mem[i][95:80]);
      if (chunk >= chunk_count) begin
        fail($sformatf("case %s token %0d names chunk %0d", name, i, chunk));
        continue;
      end
      token_next[i] = -1;
      if (tail[token_lane(i)] < 0)
        lane_head[token_lane(i)] = i;
      else
        token_next[tail[token_lane(i)]] = i;
      tail[token_lane(i)] = i;
      chunk_tokens[chunk]++;
      if (token_mem[i][3:0] == 4'd0)
        chunk_literals[chunk] += int'(token_mem[i][15:4]) + 1;
    end

    // chunk table against raw sizes
    for (int c = 0; c < chunk_count; c++)
      if (int'(chunk_mem[c][12:0]) != chunk_raw_bytes[c])
        fail($sformatf("case %s chunk %0d: table size %0d, raw beats hold %0d", name, c, chunk_mem[c][12:0], chunk_raw_bytes[c]));

    // walk the expected output to find where each chunk ends
    position = 0;
    chunk = 0;
    streams = 0;
    stream_fresh = 1'b1;
    stream_stored_start = 1'b0;
    while (position < out_count) begin
      logic [7:0] control;
      int length;
      control = out_mem[position][7:0];
      if (control == 8'h00) begin
        if (!out_mem[position][8] || chunk == 0)
          fail($sformatf("case %s output byte %0d: stray end marker", name, position));
        else
          chunk_out_end[chunk - 1] = position;
        streams++;
        stream_fresh = 1'b1;
        position++;
        continue;
      end
      if (chunk >= chunk_count) begin
        fail($sformatf("case %s output holds more chunks than its table", name));
        break;
      end
      if (control == 8'h01 || control == 8'h02) begin
        length = 3 + ({out_mem[position + 1][7:0], out_mem[position + 2][7:0]} + 1);
        if (!chunk_mem[chunk][30])
          fail($sformatf("case %s chunk %0d goes out stored, table says coded", name, chunk));
        if (stream_fresh)
          stream_stored_start = control == 8'h01;
      end else if (control[7]) begin
        length = (control >= 8'hC0 ? 6 : 5) + ({out_mem[position + 3][7:0], out_mem[position + 4][7:0]} + 1);
        if (chunk_mem[chunk][30] || chunk_mem[chunk][31])
          fail($sformatf("case %s chunk %0d goes out coded, table says stored", name, chunk));
        if (int'(chunk_mem[chunk][28:16]) + (control >= 8'hC0 ? 6 : 5) != length)
          fail($sformatf("case %s chunk %0d: coded size differs from its header", name, chunk));
        if (stream_fresh && control == 8'hE0)
          start_coded_seen = 1'b1;
        if (!stream_fresh && stream_stored_start && control == 8'hC0)
          start_stored_then_coded_seen = 1'b1;
        stream_stored_start = 1'b0;
      end else begin
        fail($sformatf("case %s output byte %0d: control byte %02x", name, position, control));
        break;
      end
      for (int i = position; i < position + length && i < out_count; i++)
        if (out_mem[i][8])
          fail($sformatf("case %s output byte %0d: marker flag inside a chunk", name, i));
      stream_fresh = 1'b0;
      position += length;
      chunk_out_end[chunk] = position - 1;
      chunk++;
    end
    if (position != out_count || chunk != chunk_count)
      fail($sformatf("case %s output walks to %0d chunks and %0d bytes", name, chunk, position));
    if (streams != stream_count)
      fail($sformatf("case %s output has %0d end markers, counts say %0d streams", name, streams, stream_count));
    $display("case %s: %0d beats, %0d tokens, %0d chunks (%0d stored, %0d bad), %0d streams, %0d output bytes",
             name, raw_count, token_count, chunk_count, stored_count, bad_count, stream_count, out_count);
  endtask

  // watchdog budget of a case in core cycles
  function automatic longint case_budget();
    longint lane_bytes [LANES];
    longint worst;
    worst = 0;
    for (int l = 0; l < LANES; l++)
      lane_bytes[l] = 0;
    for (int c = 0; c < chunk_count; c++)
      lane_bytes[(c + chunk_base) % LANES] += chunk_raw_bytes[c];
    for (int l = 0; l < LANES; l++)
      if (lane_bytes[l] > worst)
        worst = lane_bytes[l];
    return 40000 + 20 * worst + 400 * chunk_count + (out_count / 16) * (2 + stall_percent * stall_max / 100);
  endfunction

  // core domain: resets, match finder, DMA and port checks
  always @(posedge core_clk) begin
    bit raw_fire;
    bit token_fire;
    bit out_fire;
    bit reset_next;
    bit quiet;
    bit gap;
    logic [LANES-1:0] lane_ready_copy;
    logic [159:0] beat;
    logic [127:0] data;
    logic [15:0] keep;
    logic [95:0] token;
    logic [63:0] token_data;
    int bytes;
    int chunk;
    int start;
    int lane;
    int index;

    core_cycle++;
    if (core_cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: test %s stuck at beat %0d of %0d, token %0d of %0d, output byte %0d of %0d of case %s",
                     test_name, raw_next, raw_count, tokens_sent, token_count, out_position, out_count, case_name));
      finish_run();
    end

    raw_fire = raw_tvalid === 1'b1 && raw_tready === 1'b1;
    token_fire = tok_tvalid === 1'b1 && tok_tready === 1'b1;
    out_fire = out_tvalid === 1'b1 && out_tready === 1'b1;

    // reset tracking
    if (core_rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4)
        core_reset_seen = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges++;
    end

    // ports stay shut from reset until the control synchronizers have refilled
    quiet = core_low_edges >= 4 || (core_reset_seen && core_high_edges >= 1 && core_high_edges <= 5);
    if (core_reset_seen) begin
      if ($isunknown({raw_tready, tok_tready, tok_lane_ready, out_tvalid}))
        fail("core handshake output unknown after reset");
      if (out_tvalid === 1'b1 && $isunknown({out_tkeep, out_tlast}))
        fail("out_tkeep or out_tlast unknown on a valid beat");
    end
    if (quiet && (raw_tready !== 1'b0 || tok_tready !== 1'b0 || tok_lane_ready !== '0 || out_tvalid !== 1'b0))
      fail($sformatf("a core port is open in reset or hold-off (raw_tready %b tok_tready %b tok_lane_ready %b out_tvalid %b)",
                     raw_tready, tok_tready, tok_lane_ready, out_tvalid));

    // every lane takes transfers from the cycle after edge 6 at the latest
    if (core_reset_seen && core_high_edges == 7 && !(raw_tready === 1'b1 && tok_tready === 1'b1 && tok_lane_ready === '1))
      fail($sformatf("core ports still shut at edge 7 after reset (raw_tready %b tok_tready %b tok_lane_ready %b)",
                     raw_tready, tok_tready, tok_lane_ready));
    if (raw_fire && first_raw_edge < 0)
      first_raw_edge = core_high_edges;
    if (token_fire && first_token_edge < 0)
      first_token_edge = core_high_edges;

    // tok_tready never falls for a match finder that keeps the credit rule
    if (core_high_edges > 8 && tok_ready_before && tok_tready === 1'b0) begin
      tok_ready_falls++;
      if (!overrun_allowed)
        fail("tok_tready fell although every token kept the credit rule");
    end
    tok_ready_before = core_high_edges > 4 && tok_tready === 1'b1;

    if (core_reset_request > 0) begin
      core_reset_request--;
      reset_next = 1'b0;
    end else begin
      reset_next = 1'b1;
    end
    core_rst_n <= reset_next;

    // raw beats
    if (raw_fire) begin
      chunk = int'(raw_mem[raw_next][159:144]);
      if (beat_starts_chunk(raw_next))
        chunk_start_cycle[chunk] = core_cycle;
      if (beat_ends_chunk(raw_next))
        raw_chunks_done = chunk + 1;
      raw_next++;
    end
    if (!reset_next) begin
      raw_tvalid <= 1'b0;
    end else if (raw_tvalid !== 1'b1 || raw_fire) begin
      gap = !no_gap_once && $urandom_range(99) < raw_gap_percent;
      if (traffic_on && raw_next < raw_stop && raw_order_ok(raw_next) && !gap) begin
        beat = raw_mem[raw_next];
        bytes = int'(beat[135:128]);
        data = beat[127:0];
        if (fill_invalid)
          for (int b = bytes; b < 16; b++)
            data[b * 8 +: 8] = 8'($urandom);
        // tkeep below the highest valid byte, and tkeep and tuser before the last beat, are don't-care
        keep = 16'((32'd1 << bytes) - 1);
        if (fill_invalid)
          keep = beat[136] ? keep & (16'($urandom) | (16'h8000 >> (16 - bytes))) : 16'($urandom);
        if (beat[136] && bytes == 16 && zero_keep && $urandom_range(1) == 0)
          keep = 16'h0000;
        raw_tvalid <= 1'b1;
        raw_tdata <= data;
        raw_tkeep <= keep;
        raw_tlast <= beat[136];
        raw_tuser <= beat[136] ? beat[137] : fill_invalid && $urandom_range(1) == 0;
      end else begin
        raw_tvalid <= 1'b0;
      end
    end

    // tokens, sent for a lane only while the registered copy of its ready is high
    if (token_fire) begin
      tokens_sent += token_is_vector ? 1 : 0;
      if (token_is_vector)
        chunk_tokens_sent[token_chunk]++;
      else
        bad_dest_sent++;
    end
    lane_ready_copy = tok_lane_ready;
    for (int l = 0; l < LANES; l++) begin
      if (lane_head[l] >= 0 && lane_ready_copy[l] !== 1'b1)
        token_blocked[l]++;
      else
        token_blocked[l] = 0;
    end
    if (!reset_next) begin
      tok_tvalid <= 1'b0;
    end else if (tok_tvalid !== 1'b1 || token_fire) begin
      lane = -1;
      if (traffic_on && overrun_burst > 0) begin
        if (lane_head[overrun_lane] >= 0) begin
          lane = overrun_lane;
          overrun_burst--;
        end
      end else if (traffic_on && bad_dest_request > 0 && $urandom_range(3) == 0) begin
        bad_dest_request--;
        token_data = {$urandom, $urandom};
        tok_tdata <= token_data;
        tok_tdest <= bad_dest_request[0] ? 4'(LANES) : 4'hF;
        tok_tlast <= token_data[20];
        tok_tvalid <= 1'b1;
        token_is_vector = 1'b0;
        lane = -2;
      end else if (traffic_on && (no_gap_once || $urandom_range(99) >= token_gap_percent)) begin
        start = $urandom_range(LANES - 1);
        for (int j = 0; j < LANES; j++) begin
          index = lane_head[(start + j) % LANES];
          if (index >= 0 && (lane_ready_copy[(start + j) % LANES] === 1'b1 || no_gap_once) && token_order_ok(index)) begin
            lane = (start + j) % LANES;
            break;
          end
        end
      end
      if (lane >= 0) begin
        index = lane_head[lane];
        token = token_mem[index];
        token_data = token[63:0];
        token_data[63:48] = token[63:48] + 16'(chunk_base);
        tok_tdata <= token_data;
        tok_tdest <= 4'(lane);
        tok_tlast <= token[64];
        tok_tvalid <= 1'b1;
        token_is_vector = 1'b1;
        token_chunk = int'(token[95:80]);
        lane_head[lane] = token_next[index];
      end else if (lane == -1) begin
        tok_tvalid <= 1'b0;
      end
    end
    if (reset_next)
      no_gap_once = 1'b0;

    // DMA: AXI-Stream stability while stalled
    if (out_held && core_rst_n === 1'b1) begin
      if (out_tvalid !== 1'b1)
        fail("out_tvalid fell before out_tready");
      else if (out_tdata !== held_tdata || out_tkeep !== held_tkeep || out_tlast !== held_tlast)
        fail("out_tdata, out_tkeep or out_tlast changed while stalled");
    end
    out_held = out_tvalid === 1'b1 && out_tready !== 1'b1 && core_rst_n === 1'b1 && reset_next;
    held_tdata = out_tdata;
    held_tkeep = out_tkeep;
    held_tlast = out_tlast;
    if (out_fire)
      check_beat();

    // DMA back-pressure, none while the DMA is in reset with the block
    if (!reset_next) begin
      out_tready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      out_tready <= 1'b0;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(stall_max);
      out_tready <= 1'b0;
    end else begin
      out_tready <= 1'b1;
    end
  end

  function automatic bit raw_order_ok(input int index);
    int chunk;
    int lane;
    int head;
    if (order_mode != ORDER_TOKENS_FIRST || !beat_starts_chunk(index))
      return 1'b1;
    chunk = int'(raw_mem[index][159:144]);
    lane = (chunk + chunk_base) % LANES;
    head = lane_head[lane];
    if (chunk_tokens_sent[chunk] == chunk_tokens[chunk])
      return 1'b1;
    if (head >= 0 && int'(token_mem[head][95:80]) < chunk)
      return 1'b0;
    return token_blocked[lane] >= 32;
  endfunction

  function automatic bit token_order_ok(input int index);
    int chunk;
    chunk = int'(token_mem[index][95:80]);
    if (chunk >= token_chunk_limit)
      return 1'b0;
    if (order_mode == ORDER_RAW_FIRST)
      return raw_chunks_done > chunk;
    return 1'b1;
  endfunction

  // one accepted output beat against the expected stream
  task automatic check_beat();
    int bytes;
    logic [7:0] got;
    logic [8:0] expected;
    bit marker;

    if (!dma_on) begin
      fail("output beat while no output is expected");
      return;
    end
    bytes = 16;
    if (out_tlast === 1'b1) begin
      bytes = $countones(out_tkeep);
      if (bytes == 0 || out_tkeep !== 16'((32'd1 << bytes) - 1))
        fail($sformatf("out_tkeep %04x on an out_tlast beat is not a run from byte 0", out_tkeep));
    end else if (out_tkeep !== 16'hFFFF) begin
      fail($sformatf("out_tkeep %04x without out_tlast", out_tkeep));
    end
    for (int b = 0; b < bytes; b++) begin
      if (out_position >= out_count) begin
        fail($sformatf("case %s: output byte %0d beyond the expected %0d", case_name, out_position, out_count));
        return;
      end
      got = out_tdata[b * 8 +: 8];
      expected = out_mem[out_position];
      marker = out_tlast === 1'b1 && b == bytes - 1;
      if (got !== expected[7:0])
        fail($sformatf("case %s: output byte %0d is %02x, expected %02x", case_name, out_position, got, expected[7:0]));
      if (marker != expected[8])
        fail($sformatf("case %s: output byte %0d %s the last of an out_tlast beat", case_name, out_position,
                       marker ? "is wrongly" : "should be"));
      while (chunks_out_done < chunk_count && chunk_out_end[chunks_out_done] == out_position) begin
        chunk_end_cycle[chunks_out_done] = core_cycle;
        chunks_out_done++;
      end
      out_position++;
    end
  endtask

  // ring master and node checker

  // The node puts out each byte from the edge that samples it, so it is seen here RING_LATENCY edges later.
  localparam int RING_LATENCY = 1;

  bit ring_checks_on = 1'b0;
  bit ring_silent = 1'b0;
  bit ring_expect_valid [4];
  bit ring_expect_silent [4];
  bit ring_expect_capture [4];
  logic [7:0] ring_expect_data [4];
  int ring_expect_index [4];
  int ring_index = -1;
  bit ring_previous_valid = 1'b0;
  bit ring_executed_read = 1'b0;
  logic [15:0] ring_capture = '0;
  bit ring_capture_valid = 1'b0;
  int ring_low_edges = 0;

  initial begin
    for (int i = 0; i < 4; i++) begin
      ring_expect_valid[i] = 1'b0;
      ring_expect_silent[i] = 1'b1;
      ring_expect_capture[i] = 1'b0;
      ring_expect_data[i] = '0;
      ring_expect_index[i] = 0;
    end
  end

  always @(posedge ring_clk) begin
    logic [7:0] data;
    int stage;

    if (ring_rst_n === 1'b0)
      ring_low_edges++;
    else
      ring_low_edges = 0;
    if (ring_checks_on && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown after ring reset");
    if (ring_low_edges >= 4 && ring_out_valid !== 1'b0)
      fail("ring_out_valid high during ring reset");

    // output of the byte taken RING_LATENCY edges ago
    stage = RING_LATENCY - 1;
    if (ring_checks_on) begin
      if (ring_expect_silent[stage]) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring put out %02x where the node should drop its input", ring_out_data));
      end else if (ring_out_valid !== ring_expect_valid[stage]) begin
        fail($sformatf("ring_out_valid %b, expected %b one cycle after ring_in_valid", ring_out_valid, ring_expect_valid[stage]));
      end else if (ring_expect_valid[stage] && ring_expect_capture[stage]) begin
        if (ring_expect_index[stage] == 2) begin
          ring_capture[7:0] = ring_out_data;
        end else begin
          ring_capture[15:8] = ring_out_data;
          ring_capture_valid = 1'b1;
        end
      end else if (ring_expect_valid[stage] && ring_out_data !== ring_expect_data[stage]) begin
        fail($sformatf("ring frame byte %0d put out as %02x, expected %02x", ring_expect_index[stage], ring_out_data,
                       ring_expect_data[stage]));
      end
    end
    for (int i = 3; i > 0; i--) begin
      ring_expect_silent[i] = ring_expect_silent[i - 1];
      ring_expect_valid[i] = ring_expect_valid[i - 1];
      ring_expect_capture[i] = ring_expect_capture[i - 1];
      ring_expect_data[i] = ring_expect_data[i - 1];
      ring_expect_index[i] = ring_expect_index[i - 1];
    end

    // byte taken at this edge
    ring_expect_silent[0] = ring_silent || ring_rst_n !== 1'b1;
    ring_expect_valid[0] = ring_in_valid === 1'b1;
    ring_expect_capture[0] = 1'b0;
    data = ring_in_data;
    if (ring_in_valid === 1'b1) begin
      ring_index = ring_previous_valid ? ring_index + 1 : 0;
      if (ring_index == 0) begin
        ring_executed_read = !data[7] && !data[6] && data[5:0] == 6'd0;
        if (data[6])
          ring_expect_data[0] = data;
        else if (data[5:0] == 6'd0)
          ring_expect_data[0] = data | 8'h40;
        else
          ring_expect_data[0] = data - 8'd1;
      end else begin
        ring_expect_data[0] = data;
        ring_expect_capture[0] = ring_executed_read && (ring_index == 2 || ring_index == 3);
      end
      ring_expect_index[0] = ring_index;
    end
    ring_previous_valid = ring_in_valid === 1'b1;
  end

  // Frames go out through one process, so that the ring code exists once. Ring inputs change on the falling
  // edge, away from the edge where the node and the checker sample them.
  logic [7:0] ring_request_frame [8];
  int ring_request_length = 0;
  bit ring_request_wait = 1'b0;
  bit ring_request = 1'b0;

  initial begin
    forever begin
      wait (ring_request);
      ring_capture_valid = 1'b0;
      for (int i = 0; i < ring_request_length; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = ring_request_frame[i];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
      if (ring_request_wait)
        repeat (RING_LATENCY + 1) @(negedge ring_clk);
      ring_request = 1'b0;
    end
  end

  // Sends one frame. With wait_out the task returns once the frame has come back.
  task automatic ring_frame(input logic [7:0] frame [8], input int length, input bit wait_out);
    ring_request_frame = frame;
    ring_request_length = length;
    ring_request_wait = wait_out;
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value, input logic [5:0] hop = 6'd0);
    logic [7:0] frame [8];
    frame[0] = {2'b00, hop};
    frame[1] = address;
    frame[2] = 8'($urandom);
    frame[3] = 8'($urandom);
    ring_frame(frame, 4, 1'b1);
    if (hop == 6'd0 && !ring_capture_valid)
      fail($sformatf("ring read of register %02x came back without data", address));
    value = ring_capture;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value, input logic [5:0] hop = 6'd0);
    logic [7:0] frame [8];
    frame[0] = {2'b10, hop};
    frame[1] = address;
    frame[2] = value[7:0];
    frame[3] = value[15:8];
    ring_frame(frame, 4, 1'b1);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] expected, input string name, input int tries = 1);
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < tries; i++) begin
      ring_read(address, value);
      if (value === expected)
        return;
    end
    fail($sformatf("register %s reads %04x, expected %04x (after %0d reads)", name, value, expected, tries));
  endtask

  task automatic set_control(input logic [15:0] value);
    ring_write(REG_CONTROL, value);
    control_shadow = value;
    ring_expect(REG_CONTROL, value & 16'h0003, "CONTROL");
    control_shadow = value & 16'h0003;
    repeat (12) @(posedge core_clk);
  endtask

  // Every register once the core has been still for 16 ring_clk periods, when reads are exact
  task automatic check_registers();
    logic [7:0] address [11];
    logic [15:0] expected [11];
    string name [11];
    address = '{REG_ID, REG_REVISION, REG_LANES, REG_CONTROL, REG_CHUNKS_OUT, REG_STATUS, REG_CHUNKS_IN,
                REG_CHUNKS_STORED, REG_CHUNKS_BAD, REG_PROTOCOL_ERRORS, REG_ERRORS};
    name = '{"ID", "REVISION", "LANES", "CONTROL", "CHUNKS_OUT", "STATUS", "CHUNKS_IN", "CHUNKS_STORED", "CHUNKS_BAD",
             "PROTOCOL_ERRORS", "ERRORS"};
    expected = '{ID_VALUE, REVISION, 16'(LANES), control_shadow, 16'(expect_chunks_out),
                 {13'd0, expect_stream_open, 1'b0, 1'b1}, 16'(expect_chunks_in), 16'(expect_stored),
                 16'(expect_bad), 16'(expect_protocol), expect_errors};
    repeat (16) @(posedge ring_clk);
    for (int i = 0; i < 11; i++)
      ring_expect(address[i], expected[i], name[i]);
  endtask

  // case sequencing

  task automatic clear_expectations();
    expect_chunks_in = 0;
    expect_chunks_out = 0;
    expect_stored = 0;
    expect_bad = 0;
    expect_protocol = 0;
    expect_errors = '0;
    expect_stream_open = 1'b0;
    chunk_base = 0;
  endtask

  // Cases are opened by one process, so that the loader exists once.
  string case_request_name = "";
  int case_request_limit = -1;
  bit case_request = 1'b0;

  initial begin
    forever begin
      wait (case_request);
      if (chunk_base > 0 && expect_stream_open)
        fail($sformatf("case %s would continue the open stream of the case before it", case_request_name));
      load_case(case_request_name);
      if (case_store_all && !control_shadow[0])
        fail($sformatf("case %s expects STORE_ALL", case_request_name));
      if (!case_store_all && control_shadow[0])
        fail($sformatf("case %s expects STORE_ALL clear", case_request_name));
      expect_chunks_in += chunk_count;
      expect_chunks_out += chunk_count;
      expect_stored += stored_count;
      expect_bad += bad_count;
      expect_protocol += raw_overruns;
      if (bad_count > 0)
        expect_errors |= ERROR_BAD_CHUNK;
      if (raw_overruns > 0)
        expect_errors |= ERROR_RAW_OVERRUN;
      expect_stream_open = case_ends_open;
      raw_next = 0;
      raw_stop = case_request_limit < 0 ? raw_count : case_request_limit;
      raw_chunks_done = 0;
      tokens_sent = 0;
      out_position = 0;
      chunks_out_done = 0;
      for (int l = 0; l < LANES; l++)
        token_blocked[l] = 0;
      watchdog_cycle = core_cycle + case_budget();
      case_finished = 1'b0;
      dma_on = 1'b1;
      traffic_on = 1'b1;
      case_request = 1'b0;
    end
  end

  // Loads a case and opens traffic on it. Called away from the core_clk edge.
  task automatic open_case(input string name, input int raw_limit = -1);
    case_request_name = name;
    case_request_limit = raw_limit;
    case_request = 1'b1;
    wait (!case_request);
  endtask

  task automatic wait_case_done();
    wait (raw_next == raw_count && tokens_sent == token_count && out_position == out_count);
    @(negedge core_clk);
    traffic_on = 1'b0;
    repeat (200) @(negedge core_clk);
    dma_on = 1'b0;
    chunk_base += chunk_count;
    case_finished = 1'b1;
  endtask

  task automatic run_case(input string name);
    @(negedge core_clk);
    open_case(name);
    wait_case_done();
  endtask

  task automatic traffic_mix(input int gap_chance, input int stall_chance, input int stall_longest);
    raw_gap_percent = gap_chance;
    token_gap_percent = gap_chance;
    stall_percent = stall_chance;
    stall_max = stall_longest;
  endtask


  // Ring reads while a case runs, until it is done
  task automatic watch_traffic(output bit busy_seen, output bit open_seen);
    logic [15:0] value;
    logic [15:0] chunks_in;
    busy_seen = 1'b0;
    open_seen = 1'b0;
    chunks_in = '0;
    while (!case_finished) begin
      ring_read(REG_STATUS, value);
      if (value[0] !== 1'b1)
        fail("STATUS.CORE_READY low in traffic");
      busy_seen |= value[1];
      open_seen |= value[2];
      ring_read(REG_CHUNKS_IN, value);
      if (value < chunks_in)
        fail($sformatf("CHUNKS_IN went back from %0d to %0d", chunks_in, value));
      chunks_in = value;
      ring_read(REG_ID, value, 6'd2);
    end
  endtask

  task automatic run_case_watched(input string name);
    bit busy_seen;
    bit open_seen;
    @(negedge core_clk);
    open_case(name);
    fork
      wait_case_done();
      watch_traffic(busy_seen, open_seen);
    join
    if (!busy_seen || !open_seen)
      fail($sformatf("STATUS read in traffic never showed BUSY (%b) or STREAM_OPEN (%b)", busy_seen, open_seen));
  endtask

  // runs

  task automatic run_workload();
    longint worst;
    traffic_mix(0, 0, 0);
    run_case("workload");
    worst = 0;
    for (int c = 0; c < chunk_count; c++) begin
      if (chunk_mem[c][31:30] != 2'b00 || chunk_mem[c][28:16] == 13'd0 || chunk_mem[c][12:0] != 13'd4096)
        fail($sformatf("workload chunk %0d is not a coded 4096-byte chunk in the vectors", c));
      if (chunk_literals[c] != 4096 || chunk_tokens[c] == 0)
        fail($sformatf("workload chunk %0d has %0d literals", c, chunk_literals[c]));
      if (chunk_end_cycle[c] - chunk_start_cycle[c] > worst)
        worst = chunk_end_cycle[c] - chunk_start_cycle[c];
    end
    if (chunk_count != LANES)
      fail($sformatf("workload has %0d chunks for %0d lanes", chunk_count, LANES));
    $display("FIGURE lane_chunk_cycles %0d", worst);
    check_registers();
  endtask

  task automatic run_basic();
    traffic_mix(20, 25, 4);
    fill_invalid = 1'b1;
    zero_keep = 1'b1;
    run_case_watched("basic");
    check_registers();

    // four rounds through every lane
    // Tokens come slowly here, so the lanes run dry and start some literals with no decision queued.
    token_gap_percent = 75;
    run_case("rounds");
    check_registers();
  endtask

  task automatic run_stored();
    traffic_mix(10, 20, 6);
    zero_keep = 1'b1;
    start_coded_seen = 1'b0;
    start_stored_then_coded_seen = 1'b0;
    run_case("stored");
    check_registers();
    run_case("sizes");
    check_registers();
    if (!start_coded_seen || !start_stored_then_coded_seen)
      fail("the stored cases lack a stream that starts 0xE0 or one that starts 0x01 then 0xC0");
  endtask

  task automatic run_bad();
    traffic_mix(15, 20, 4);
    fill_invalid = 1'b1;
    @(negedge core_clk);
    open_case("bad");
    bad_dest_request = 2;
    expect_protocol += 2;
    expect_errors |= ERROR_BAD_DEST;
    wait_case_done();
    if (bad_dest_sent != 2)
      fail("bad destination tokens were not taken");
    check_registers();

    // CLEAR_ERRORS clears the sticky bits and leaves the counters
    set_control(16'h0002);
    expect_errors = '0;
    repeat (18) @(posedge ring_clk);
    ring_expect(REG_ERRORS, 16'h0000, "ERRORS with CLEAR_ERRORS set");
    set_control(16'h0000);
    check_registers();
  endtask

  task automatic run_overrun();
    traffic_mix(0, 10, 4);
    overrun_allowed = 1'b1;
    token_chunk_limit = 1;
    @(negedge core_clk);
    open_case("overrun", 0);
    if (chunk_tokens[0] < LANE_SLOTS + 1)
      fail("the overrun case has too few tokens in chunk 0");

    // nine tokens for lane 0 against its eight slots, while its raw is held back so that it pops nothing
    overrun_lane = 0;
    overrun_burst = LANE_SLOTS + 1;
    wait (overrun_burst == 0);
    repeat (4) @(negedge core_clk);
    if (tok_tready !== 1'b0)
      fail("tok_tready stayed high after a ninth token for a lane that pops nothing");
    repeat (40) @(negedge core_clk);
    if (tok_tready !== 1'b0)
      fail("tok_tready rose while the overrun lane could not pop");
    raw_stop = raw_count;
    token_chunk_limit = CHUNK_DEPTH;
    expect_protocol += 1;
    expect_errors |= ERROR_TOKEN_OVERRUN;
    wait_case_done();
    if (tok_ready_falls != 1)
      fail($sformatf("tok_tready fell %0d times for one overrun", tok_ready_falls));
    check_registers();
  endtask

  task automatic run_ring();
    logic [7:0] frame [8];
    logic [15:0] value;

    // identity and read-only registers
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_REVISION, REVISION, "REVISION");
    ring_expect(REG_LANES, 16'(LANES), "LANES");
    ring_expect(REG_CONTROL, 16'h0000, "CONTROL");
    ring_write(REG_ID, 16'h1234);
    ring_write(REG_LANES, 16'h00FF);
    ring_write(REG_CHUNKS_IN, 16'h5555);
    ring_write(8'h0D, 16'h5555);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_expect(REG_LANES, 16'(LANES), "LANES after a write");
    ring_expect(REG_CHUNKS_IN, 16'h0000, "CHUNKS_IN after a write");
    ring_expect(8'h06, 16'h0000, "unknown address 06");
    ring_expect(8'h0D, 16'h0000, "unknown address 0D");
    ring_expect(8'hFF, 16'h0000, "unknown address FF");
    set_control(16'hFFFF);
    set_control(16'h0000);

    // frames for other nodes are forwarded with HOP lowered and not executed
    ring_write(REG_CONTROL, 16'h0001, 6'd1);
    ring_write(REG_CONTROL, 16'h0001, 6'd63);
    ring_read(REG_ID, value, 6'd5);
    frame[0] = 8'hC0;
    frame[1] = REG_CONTROL;
    frame[2] = 8'h01;
    frame[3] = 8'h00;
    ring_frame(frame, 4, 1'b1);
    frame[0] = 8'h40;
    frame[1] = REG_ID;
    frame[2] = 8'hA5;
    frame[3] = 8'h5A;
    ring_frame(frame, 4, 1'b1);
    ring_expect(REG_CONTROL, 16'h0000, "CONTROL after frames for other nodes");

    // a short write does nothing, a long one writes at its fourth byte
    frame[0] = 8'h80;
    frame[1] = REG_CONTROL;
    frame[2] = 8'h01;
    ring_frame(frame, 3, 1'b1);
    ring_expect(REG_CONTROL, 16'h0000, "CONTROL after a three-byte write");
    frame[3] = 8'h00;
    frame[4] = 8'h81;
    frame[5] = 8'h7E;
    ring_frame(frame, 6, 1'b1);
    ring_expect(REG_CONTROL, 16'h0001, "CONTROL after a six-byte write");
    frame[0] = 8'h00;
    frame[1] = REG_REVISION;
    ring_frame(frame, 6, 1'b1);
    if (!ring_capture_valid || ring_capture !== REVISION)
      fail("a six-byte read returned the wrong REVISION");

    // frames one idle cycle apart
    frame[0] = 8'h80;
    frame[1] = REG_CONTROL;
    frame[2] = 8'h02;
    frame[3] = 8'h00;
    ring_frame(frame, 4, 1'b0);
    frame[0] = 8'h03;
    ring_frame(frame, 4, 1'b0);
    frame[0] = 8'h80;
    frame[2] = 8'h00;
    ring_frame(frame, 4, 1'b1);
    ring_expect(REG_CONTROL, 16'h0000, "CONTROL after close frames");

    // ring reset drops frames, and a frame whose B0 is sampled at edge 1 after it
    ring_write(REG_CONTROL, 16'h0002);
    @(negedge ring_clk);
    ring_silent = 1'b1;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    frame[0] = 8'h80;
    frame[1] = REG_CONTROL;
    frame[2] = 8'h01;
    frame[3] = 8'h00;
    ring_frame(frame, 4, 1'b0);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h80;
    @(negedge ring_clk);
    ring_in_data = REG_CONTROL;
    @(negedge ring_clk);
    ring_in_data = 8'h03;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_silent = 1'b0;
    control_shadow = '0;

    // the frame after the next idle cycle is executed, and sees CONTROL cleared by the reset
    ring_expect(REG_CONTROL, 16'h0000, "CONTROL right after ring reset and a dropped write");

    // register traffic beside data traffic
    traffic_mix(10, 15, 4);
    run_case_watched("ring");
    check_registers();

    // STORE_ALL sends every chunk stored
    set_control(16'h0001);
    run_case("store_all");
    set_control(16'h0000);
    check_registers();
  endtask

  task automatic run_core_reset();
    bit stop;
    bit ready_low_seen;
    logic [15:0] value;
    logic [15:0] held_count;
    bit held_valid;
    int first_chunk_end;
    int full_beats;

    traffic_mix(10, 15, 4);
    set_control(16'h0002);

    // first pass stops 8 beats into chunk 1, with chunk 0 out but for the bytes of its last beat
    @(negedge core_clk);
    token_chunk_limit = 2;
    open_case("core_reset", 0);
    first_chunk_end = 0;
    while (first_chunk_end < raw_count && int'(raw_mem[first_chunk_end][159:144]) == 0)
      first_chunk_end++;
    raw_stop = first_chunk_end + 8;
    full_beats = (chunk_out_end[0] + 1) / 16 * 16;
    wait (out_position >= full_beats && raw_next == raw_stop);
    repeat (30) @(negedge core_clk);

    // status over the ring while the core is in reset
    stop = 1'b0;
    ready_low_seen = 1'b0;
    held_valid = 1'b0;
    held_count = '0;
    fork
      while (!stop) begin
        ring_read(REG_ID, value);
        if (value !== ID_VALUE)
          fail("ID wrong across core reset");
        ring_read(REG_CONTROL, value);
        if (value !== 16'h0002)
          fail("CONTROL lost across core reset");
        ring_read(REG_STATUS, value);
        if (value[0] === 1'b0 && core_rst_n === 1'b0)
          ready_low_seen = 1'b1;
        ring_read(REG_CHUNKS_IN, value);
        if (ready_low_seen && core_rst_n === 1'b0) begin
          if (held_valid && value !== held_count)
            fail("CHUNKS_IN changed while the core was in reset");
          held_count = value;
          held_valid = 1'b1;
        end
      end
      begin
        @(negedge core_clk);
        core_reset_request = 220;
        wait (core_rst_n === 1'b0);
        @(negedge core_clk);
        traffic_on = 1'b0;
        dma_on = 1'b0;
        token_chunk_limit = CHUNK_DEPTH;
        clear_expectations();

        // a beat and a token wait from the first cycle after reset
        open_case("core_reset");
        no_gap_once = 1'b1;
        first_raw_edge = -1;
        first_token_edge = -1;
        wait (core_rst_n === 1'b1);
        wait_case_done();
        stop = 1'b1;
      end
    join
    if (!ready_low_seen)
      fail("STATUS.CORE_READY never read 0 during core reset");
    if (first_raw_edge < 6 || first_raw_edge > 7 || first_token_edge < 6 || first_token_edge > 7)
      fail($sformatf("first raw beat at edge %0d and first token at edge %0d after reset, expected 6 or 7",
                     first_raw_edge, first_token_edge));

    // CLEAR_ERRORS was set throughout
    expect_errors = '0;
    check_registers();
    set_control(16'h0000);
    check_registers();
  endtask

  task automatic run_ring_reset();
    logic [7:0] frame [8];
    int third_chunk;

    // raw stops before chunk 2 while lanes 0 and 1 code
    traffic_mix(10, 15, 4);
    @(negedge core_clk);
    open_case("ring_reset", 0);
    third_chunk = 0;
    while (third_chunk < raw_count && int'(raw_mem[third_chunk][159:144]) < 2)
      third_chunk++;
    raw_stop = third_chunk;
    wait (raw_next == raw_stop);

    // STORE_ALL set with the raw stream idle, then cleared by a ring reset alone
    set_control(16'h0001);
    @(negedge ring_clk);
    ring_silent = 1'b1;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    frame[0] = 8'h00;
    frame[1] = REG_ID;
    frame[2] = 8'h00;
    frame[3] = 8'h00;
    ring_frame(frame, 4, 1'b0);
    repeat (20) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    ring_silent = 1'b0;
    control_shadow = '0;
    ring_expect(REG_CONTROL, 16'h0000, "CONTROL after ring reset");
    repeat (12) @(negedge core_clk);
    if (out_position == out_count)
      fail("ring reset came after the traffic had ended");
    raw_stop = raw_count;
    wait_case_done();
    check_registers();
  endtask

  task automatic run_tokens_first();
    traffic_mix(5, 10, 4);
    order_mode = ORDER_TOKENS_FIRST;
    run_case("tokens_first");
    check_registers();
  endtask

  // sequence of the chosen run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int l = 0; l < LANES; l++) begin
      lane_head[l] = -1;
      token_blocked[l] = 0;
    end

    // resets of both domains, released apart
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait (core_rst_n === 1'b1);
    repeat (10) @(posedge ring_clk);
    ring_checks_on = 1'b1;
    repeat (20) @(negedge core_clk);

    case (test_name)
      "workload": run_workload();
      "basic": run_basic();
      "stored": run_stored();
      "bad": run_bad();
      "overrun": run_overrun();
      "backpressure": begin
        traffic_mix(5, 8, 300);
        run_case("backpressure");
        check_registers();
      end
      "streams": begin
        traffic_mix(15, 20, 6);
        order_mode = ORDER_RAW_FIRST;
        fill_invalid = 1'b1;
        run_case("streams");
        check_registers();
      end
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "tokens_first": run_tokens_first();
      "reps": begin
        traffic_mix(10, 15, 4);
        run_case(REVISION == 16'h0001 ? "reps_base" : "reps_drop");
        check_registers();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
endmodule
