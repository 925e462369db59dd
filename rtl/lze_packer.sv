// East edge of the encoder: LZMA2 chunk headers and payload words onto the 128-bit output stream.
// The issuer takes the lanes in arrival order, chooses the chunk type, queues a chunk record and reads the
// payload words through the pack port, keeping at most eight reads in flight so that the data queue can
// always take what comes back. The assembler emits each record's header, its payload words and, at the end
// of a stream, the 0x00 end marker, and packs the bytes into beats through a byte shifter.
module lze_packer #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [LANES-1:0]     ready,
  output logic [$clog2(LANES)-1:0] head,
  input  logic                 stored,
  input  logic                 bad,
  input  logic                 end_stream,
  input  logic [12:0]          raw_bytes,
  input  logic [12:0]          coded_bytes,

  output logic [LANES-1:0]     read,
  output logic [7:0]           addr,
  output logic                 from_raw,
  output logic [LANES-1:0]     release_lane,
  input  logic                 data_valid,
  input  logic [127:0]         data,

  output logic [127:0]         out_tdata,
  output logic [15:0]          out_tkeep,
  output logic                 out_tlast,
  output logic                 out_tvalid,
  input  logic                 out_tready,

  output logic                 chunk_out,
  output logic                 chunk_stored,
  output logic                 chunk_bad,
  output logic                 stream_end,
  output logic                 busy
);

  localparam int LW = $clog2(LANES);
  localparam int DATA_DEPTH = 8;
  localparam logic [7:0] PROPERTIES = 8'h5A;

  // Clock gate
  logic gclk;
  logic active;
  logic [LANES-1:0] wait_low;

  assign busy = active | (|ready);

  lze_clock_gate u_gate (
    .clk      (clk),
    .enable   (rst | active | (|ready) | (|wait_low)),
    .scan_en  (scan_en),
    .gated_clk(gclk)
  );

  // Chunk records
  typedef struct packed {
    logic [47:0] header;
    logic [2:0]  header_bytes;
    logic [8:0]  words;
    logic [4:0]  last_bytes;
    logic        end_stream;
    logic        stored;
    logic        bad;
    logic [LW-1:0] lane;
  } record_t;

  record_t    record_head;
  record_t    record_next;
  record_t    new_record;
  logic       record_write;
  logic       record_read;
  logic [1:0] record_count;

  // The head record always sits in the same register, to keep a read mux off the byte shifter's path
  always_ff @(posedge gclk) begin
    if (rst) begin
      record_count <= '0;
    end else begin
      record_count <= record_count + 2'(record_write) - 2'(record_read);
    end
  end

  always_ff @(posedge gclk) begin
    if (record_read) begin
      record_head <= (record_count == 2'd2) ? record_next : new_record;
    end else if (record_write & (record_count == 2'd0)) begin
      record_head <= new_record;
    end
    if (record_write & (record_count - 2'(record_read) != 2'd0)) begin
      record_next <= new_record;
    end
  end

  // Chunk type and header
  logic        issuing;
  logic        take;
  logic        stream_first;
  logic        coded_seen;
  logic        with_properties;
  logic        coded;
  logic [13:0] coded_cost;
  logic [13:0] stored_cost;
  logic [12:0] payload_bytes;
  logic [11:0] raw_minus_one;
  logic [11:0] coded_minus_one;
  logic [7:0]  control;

  // pack_ready arrives through a channel register and falls only after the release has reached the lane, so
  // a lane that was taken is passed over until its ready has been seen low
  assign take = ~issuing & ready[head] & ~wait_low[head] & (record_count != 2'd2);

  assign with_properties = stream_first | ~coded_seen;
  assign coded_cost = 14'(coded_bytes) + (with_properties ? 14'd6 : 14'd5);
  assign stored_cost = 14'(raw_bytes) + 14'd3;
  assign coded = ~stored & ~bad & (coded_cost < stored_cost);
  assign payload_bytes = coded ? coded_bytes : raw_bytes;
  assign raw_minus_one = 12'(raw_bytes - 13'd1);
  assign coded_minus_one = 12'(coded_bytes - 13'd1);

  always_comb begin
    if (coded) begin
      if (stream_first) begin
        control = 8'hE0;
      end else if (~coded_seen) begin
        control = 8'hC0;
      end else begin
        control = 8'hA0;
      end
    end else begin
      control = stream_first ? 8'h01 : 8'h02;
    end
  end

  always_comb begin
    new_record = '0;
    if (coded) begin
      new_record.header = {with_properties ? PROPERTIES : 8'h00, coded_minus_one[7:0], 4'h0, coded_minus_one[11:8],
                           raw_minus_one[7:0], 4'h0, raw_minus_one[11:8], control};
      new_record.header_bytes = with_properties ? 3'd6 : 3'd5;
    end else begin
      new_record.header = {24'h0, raw_minus_one[7:0], 4'h0, raw_minus_one[11:8], control};
      new_record.header_bytes = 3'd3;
    end
    new_record.words = 9'((payload_bytes + 13'd15) >> 4);
    new_record.last_bytes = (payload_bytes[3:0] == 4'd0) ? 5'd16 : {1'b0, payload_bytes[3:0]};
    new_record.end_stream = end_stream;
    new_record.stored = ~coded;
    new_record.bad = bad;
    new_record.lane = head;
  end

  assign record_write = take;

  // Read issue
  logic [8:0]  words_left;
  logic [4:0]  read_last_bytes;
  logic [LW-1:0] read_lane;
  logic [3:0]  outstanding;
  logic        issue;
  logic        data_pop;

  assign issue = issuing & (outstanding != 4'(DATA_DEPTH));

  always_ff @(posedge gclk) begin
    if (rst) begin
      head <= '0;
      issuing <= 1'b0;
      stream_first <= 1'b1;
      coded_seen <= 1'b0;
      wait_low <= '0;
      outstanding <= '0;
      read <= '0;
      words_left <= '0;
      read_last_bytes <= '0;
      read_lane <= '0;
      addr <= '0;
      from_raw <= 1'b0;
    end else begin
      wait_low <= wait_low & ready;
      outstanding <= outstanding + 4'(issue) - 4'(data_pop);
      read <= '0;

      if (take) begin
        head <= (head == LW'(LANES - 1)) ? '0 : head + 1'b1;
        issuing <= 1'b1;
        wait_low[head] <= 1'b1;
        stream_first <= end_stream;
        coded_seen <= ~end_stream & (coded_seen | coded);
        words_left <= new_record.words;
        read_last_bytes <= new_record.last_bytes;
        read_lane <= head;
        addr <= 8'hFF;  // wraps to 0 on the first read
        from_raw <= ~coded;
      end

      if (issue) begin
        read[read_lane] <= 1'b1;
        addr <= addr + 8'd1;
        words_left <= words_left - 9'd1;
        issuing <= (words_left != 9'd1);
      end
    end
  end

  // Byte counts of the reads in flight
  logic [4:0] count_queue [DATA_DEPTH];
  logic [2:0] count_write_ptr;
  logic [2:0] count_read_ptr;
  logic [4:0] data_bytes;

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_write_ptr <= '0;
      count_read_ptr <= '0;
    end else begin
      if (issue) begin
        count_write_ptr <= count_write_ptr + 3'd1;
      end
      if (data_valid) begin
        count_read_ptr <= count_read_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      count_queue[count_write_ptr] <= (words_left == 9'd1) ? read_last_bytes : 5'd16;
    end
  end

  assign data_bytes = count_queue[count_read_ptr];

  // Data queue
  logic [127:0] queue [DATA_DEPTH];
  logic [2:0]   queue_write_ptr;
  logic [2:0]   queue_read_ptr;
  logic [3:0]   queue_count;
  logic [127:0] data_masked;

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (data_valid) begin
        queue_write_ptr <= queue_write_ptr + 3'd1;
      end
      if (data_pop) begin
        queue_read_ptr <= queue_read_ptr + 3'd1;
      end
      queue_count <= queue_count + 4'(data_valid) - 4'(data_pop);
    end
  end

  // Bytes past the end of a chunk are cleared on the way in, so the assembler can OR every item in whole
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      data_masked[8*b +: 8] = data[8*b +: 8] & {8{5'(b) < data_bytes}};
    end
  end

  always_ff @(posedge gclk) begin
    if (data_valid) begin
      queue[queue_write_ptr] <= data_masked;
    end
  end

  // Assembler item
  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    MARKER
  } phase_t;

  phase_t       phase;
  logic [8:0]   item_words_left;
  logic         item_valid;
  logic [127:0] item;
  logic [4:0]   item_bytes;
  logic         item_marker;
  logic         item_last_word;
  logic         advance;
  logic         beat_ready;

  assign item_last_word = (item_words_left == 9'd1);

  always_comb begin
    item_valid = 1'b0;
    item = '0;
    item_bytes = 5'd16;
    item_marker = 1'b0;
    case (phase)
      HEADER: begin
        item_valid = (record_count != 2'd0);
        item = {80'h0, record_head.header};
        item_bytes = {2'b00, record_head.header_bytes};
      end
      PAYLOAD: begin
        item_valid = (queue_count != 4'd0);
        item = queue[queue_read_ptr];
        item_bytes = item_last_word ? record_head.last_bytes : 5'd16;
      end
      default: begin
        item_valid = 1'b1;
        item_bytes = 5'd1;
        item_marker = 1'b1;
      end
    endcase
  end

  assign advance = item_valid & beat_ready;
  assign data_pop = advance & (phase == PAYLOAD);
  assign record_read = advance & (((phase == PAYLOAD) & item_last_word & ~record_head.end_stream) |
                                  (phase == MARKER));

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase <= HEADER;
      item_words_left <= '0;
      release_lane <= '0;
      chunk_out <= 1'b0;
      chunk_stored <= 1'b0;
      chunk_bad <= 1'b0;
      stream_end <= 1'b0;
    end else begin
      release_lane <= '0;
      chunk_out <= 1'b0;
      chunk_stored <= 1'b0;
      chunk_bad <= 1'b0;
      stream_end <= 1'b0;

      if (advance) begin
        case (phase)
          HEADER: begin
            phase <= PAYLOAD;
            item_words_left <= record_head.words;
          end
          PAYLOAD: begin
            item_words_left <= item_words_left - 9'd1;
            if (item_last_word) begin
              phase <= record_head.end_stream ? MARKER : HEADER;
              release_lane[record_head.lane] <= 1'b1;
              chunk_out <= 1'b1;
              chunk_stored <= record_head.stored;
              chunk_bad <= record_head.bad;
            end
          end
          default: begin
            phase <= HEADER;
            stream_end <= 1'b1;
          end
        endcase
      end
    end
  end

  // Byte alignment
  logic [119:0] pending;
  logic [3:0]   pending_bytes;
  logic [247:0] joined;
  logic [4:0]   joined_bytes;
  logic         beat_valid;
  logic [15:0]  beat_keep;

  always_comb begin
    joined = {128'h0, pending} | ({120'h0, item} << {pending_bytes, 3'b000});
    joined_bytes = 5'(pending_bytes) + item_bytes;
  end

  assign beat_valid = advance & (item_marker | joined_bytes[4]);

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      beat_keep[b] = ~item_marker | (5'(b) < joined_bytes);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pending_bytes <= '0;
    end else if (advance) begin
      pending_bytes <= item_marker ? 4'd0 : joined_bytes[3:0];
    end
  end

  // Bytes above pending_bytes are kept at zero, so the next item can be OR-ed in
  always_ff @(posedge gclk) begin
    if (rst) begin
      pending <= '0;
    end else if (advance) begin
      if (item_marker) begin
        pending <= '0;
      end else if (joined_bytes[4]) begin
        pending <= joined[247:128];
      end else begin
        pending <= joined[119:0];
      end
    end
  end

  // Output register
  lze_skid #(
    .WIDTH(145)
  ) u_out_skid (
    .clk      (gclk),
    .rst      (rst),
    .open     (1'b1),
    .in_valid (beat_valid),
    .in_ready (beat_ready),
    .in_data  ({item_marker, beat_keep, joined[127:0]}),
    .out_valid(out_tvalid),
    .out_ready(out_tready),
    .out_data ({out_tlast, out_tkeep, out_tdata})
  );

  assign active = issuing | (record_count != 2'd0) | (queue_count != 4'd0) | (outstanding != 4'd0) |
                  (|read) | (|release_lane) | chunk_out | stream_end | out_tvalid | ~beat_ready;

endmodule
