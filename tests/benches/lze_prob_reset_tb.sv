// One lane on its own: no token of a chunk is taken before the probability rows of the chunk are reset
module lze_prob_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lze_pkg::*;

  localparam int INDEX = 0;
  localparam real PERIOD = 0.952;
  localparam logic [10:0] START_PROBABILITY = 11'd1024;
  localparam int TIMEOUT_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         load_valid = 1'b0;
  logic [127:0] load_data = '0;
  logic         load_last = 1'b0;
  logic [4:0]   load_bytes = '0;
  logic         load_end_stream = 1'b0;
  logic         load_store_all = 1'b0;
  logic         lane_free;
  logic         token_valid = 1'b0;
  logic [63:0]  token_data = '0;
  logic         token_last = 1'b0;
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
  logic         pack_release = 1'b0;

  lze_lane #(
    .INDEX(INDEX)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .load_last       (load_last),
    .load_bytes      (load_bytes),
    .load_end_stream (load_end_stream),
    .load_store_all  (load_store_all),
    .lane_free       (lane_free),
    .token_valid     (token_valid),
    .token_data      (token_data),
    .token_last      (token_last),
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
    .pack_release    (pack_release)
  );

  initial forever #(PERIOD / 2.0) clk = ~clk;

  // cycle count, and the first beat and first pop of the chunk in the lane
  int cycle = 0;
  int chunk_start = -1;
  int first_pop = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // failures
  int failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
    $display("prob-reset: cycle %0d: %s", cycle, message);
  endfunction

  // Every field of the probability rows must hold 1,024 when the lane takes its chunk's first token, and the
  // reset takes one cycle a row
  function automatic int rows_not_reset();
    int count;
    count = 0;
    for (int row = 0; row < PROB_ROWS; row++) begin
      for (int field = 0; field < PROB_FIELDS; field++) begin
        if (dut.u_prob.u_ram.u_macro.memory[row][11*field +: 11] !== START_PROBABILITY) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (token_pop === 1'b1 && chunk_start >= 0 && first_pop < 0) begin
      first_pop = cycle;
      if (cycle - chunk_start < PROB_ROWS) begin
        fail($sformatf("first token taken %0d cycles after the first beat, before the %0d-row reset could end",
                       cycle - chunk_start, PROB_ROWS));
      end
      if (rows_not_reset() != 0) begin
        fail($sformatf("first token taken with %0d probability rows not at 1,024", rows_not_reset()));
      end
    end
  end

  // token fields
  function automatic logic [63:0] literals(input int chunk, input int count);
    return {16'(chunk), 32'd0, 12'(count - 1), 4'(KIND_LITERAL)};
  endfunction

  function automatic logic [63:0] match(input int chunk, input int length, input int distance);
    return {16'(chunk), 20'd0, 12'(distance - 1), 12'(length - 2), 4'(KIND_MATCH)};
  endfunction

  // drivers
  task automatic send_token(input logic [63:0] token, input logic last);
    @(negedge clk);
    token_valid = 1'b1;
    token_data = token;
    token_last = last;
    @(negedge clk);
    token_valid = 1'b0;
    token_last = 1'b0;
  endtask

  task automatic send_chunk(input int chunk, input int bytes, input logic store_all, input logic [7:0] text [],
                            input logic [63:0] tokens []);
    int beats;
    int timeout;

    // tokens first, which the lane must hold until its rows are reset
    foreach (tokens[t]) begin
      send_token(tokens[t], t == tokens.size() - 1);
    end

    beats = (bytes + 15) / 16;
    first_pop = -1;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      if (beat == 0) begin
        chunk_start = cycle;
      end
      load_valid = 1'b1;
      for (int b = 0; b < 16; b++) begin
        load_data[8*b +: 8] = (16 * beat + b < bytes) ? text[16 * beat + b] : 8'h00;
      end
      load_last = (beat == beats - 1);
      load_bytes = (beat == beats - 1) ? 5'(bytes - 16 * beat) : 5'd16;
      load_end_stream = 1'b1;
      load_store_all = store_all;
    end
    @(negedge clk);
    load_valid = 1'b0;
    load_last = 1'b0;

    timeout = cycle + TIMEOUT_CYCLES;
    while (pack_ready !== 1'b1 && cycle < timeout) begin
      @(negedge clk);
    end
    if (pack_ready !== 1'b1) begin
      fail($sformatf("chunk %0d not finished after %0d cycles", chunk, TIMEOUT_CYCLES));
    end else begin
      if (first_pop < 0) begin
        fail($sformatf("chunk %0d finished without a token taken", chunk));
      end
      if (pack_raw_bytes !== 13'(bytes)) begin
        fail($sformatf("chunk %0d reports %0d raw bytes, %0d loaded", chunk, pack_raw_bytes, bytes));
      end
      if (store_all && pack_stored !== 1'b1) begin
        fail($sformatf("STORE_ALL chunk %0d not stored", chunk));
      end
      $display("prob-reset: chunk %0d: %0d bytes, first token taken %0d cycles after the first beat, %s, %0d coded bytes",
               chunk, bytes, first_pop - chunk_start, pack_stored ? "stored" : "coded", pack_coded_bytes);
    end

    @(negedge clk);
    pack_release = 1'b1;
    @(negedge clk);
    pack_release = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // chunks
  logic [7:0] text [];
  logic [63:0] tokens [];

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // mixed text coded as literals, which moves many rows off their start value
    text = new[64];
    foreach (text[i]) begin
      text[i] = 8'h41 + 8'((i * 7) % 23);
    end
    tokens = new[1];
    tokens[0] = literals(INDEX, 64);
    send_chunk(INDEX, 64, 1'b0, text, tokens);

    // one beat of a repeated byte, a literal and a match
    text = new[16];
    foreach (text[i]) begin
      text[i] = 8'h61;
    end
    tokens = new[2];
    tokens[0] = literals(INDEX + LANES, 1);
    tokens[1] = match(INDEX + LANES, 15, 1);
    send_chunk(INDEX + LANES, 16, 1'b0, text, tokens);

    // a STORE_ALL chunk, which is walked but not coded
    text = new[32];
    foreach (text[i]) begin
      text[i] = 8'(i);
    end
    tokens = new[1];
    tokens[0] = literals(INDEX + 2 * LANES, 32);
    send_chunk(INDEX + 2 * LANES, 32, 1'b1, text, tokens);

    // a repeated four-byte pattern over 16 beats that codes well
    text = new[256];
    foreach (text[i]) begin
      text[i] = 8'h30 + 8'(i % 4);
    end
    tokens = new[2];
    tokens[0] = literals(INDEX + 3 * LANES, 4);
    tokens[1] = match(INDEX + 3 * LANES, 252, 4);
    send_chunk(INDEX + 3 * LANES, 256, 1'b0, text, tokens);

    // verdict
    if (failures == 0) begin
      $display("PROB-RESET PASS");
    end else begin
      $display("PROB-RESET FAIL: %s (%0d failures)", first_failure, failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
