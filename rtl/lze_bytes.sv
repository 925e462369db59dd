// Byte writer of a lane.
// Each shift of the range coder arrives as low[32:24]. We keep the LZMA cache
// byte and the count of pending 0xFF bytes, expand them into bytes one a cycle
// once a shift settles the carry, and collect 16-byte words for the coded RAM.
// The coder holds while the shift queue has two or more entries, which only a
// long 0xFF run causes.
module lze_bytes (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic         shift_valid,
  input  logic [8:0]   shift_value,
  output logic         hold,

  input  logic         drain,
  output logic         drained,

  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_write_data,
  output logic [12:0]  byte_count
);

  // shift queue
  logic       shift_available;
  logic [8:0] shift_head;
  logic       shift_pop;
  logic [2:0] shift_count;

  lze_fifo #(.WIDTH(9), .DEPTH(4)) u_shift_fifo (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .push      (shift_valid),
    .push_data (shift_value),
    .pop       (shift_pop),
    .head      (shift_head),
    .not_empty (shift_available),
    .full      (),
    .count     (shift_count)
  );

  assign hold = (shift_count >= 3'd2);

  // cache and pending run
  logic [7:0]  cache;
  logic [12:0] pending;
  logic        emitting;
  logic [12:0] run_left;
  logic [7:0]  run_byte;
  logic        settle;
  logic        emit;
  logic [7:0]  emit_byte;

  assign shift_pop = ~emitting & shift_available;
  assign settle = shift_pop & (shift_head != 9'h0FF);
  assign emit = emitting | settle;
  assign emit_byte = emitting ? run_byte : (cache + {7'd0, shift_head[8]});

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      cache <= '0;
      pending <= '0;
      emitting <= 1'b0;
      run_left <= '0;
      run_byte <= '0;
    end else if (emitting) begin
      run_left <= run_left - 13'd1;
      if (run_left == 13'd1) begin
        emitting <= 1'b0;
      end
    end else if (settle) begin
      cache <= shift_head[7:0];
      pending <= '0;
      emitting <= (pending != 13'd0);
      run_left <= pending;
      run_byte <= shift_head[8] ? 8'h00 : 8'hFF;
    end else if (shift_pop) begin
      pending <= pending + 13'd1;
    end
  end

  // word assembly
  logic [127:0] word;
  logic [3:0]   word_bytes;
  logic         write_request;
  logic [1:0]   drain_state;
  logic         quiet;

  assign quiet = ~emitting & ~shift_available & ~write_request;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      word <= '0;
      word_bytes <= '0;
      write_request <= 1'b0;
      ram_address <= '0;
      byte_count <= '0;
      drain_state <= '0;
      drained <= 1'b0;
    end else begin
      write_request <= 1'b0;
      if (write_request) begin
        ram_address <= ram_address + 8'd1;
      end
      if (emit) begin
        for (int index = 0; index < 16; index++) begin
          if (word_bytes == 4'(index)) begin
            word[index*8 +: 8] <= emit_byte;
          end
        end
        word_bytes <= word_bytes + 4'd1;
        byte_count <= byte_count + 13'd1;
        if (word_bytes == 4'd15) begin
          write_request <= 1'b1;
        end
      end

      // last partial word
      case (drain_state)
        2'd0: begin
          if (drain & quiet) begin
            drain_state <= 2'd1;
            write_request <= (word_bytes != 4'd0);
          end
        end
        2'd1: begin
          drain_state <= 2'd2;
        end
        default: begin
          drained <= 1'b1;
        end
      endcase
    end
  end

  assign ram_write = write_request;
  assign ram_write_data = word;

endmodule
