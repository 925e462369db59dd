// Register ring node. Every byte is forwarded one ring_clk cycle after it arrives. A frame whose command byte
// has DONE clear and HOP zero is executed here and leaves with DONE set, other undone frames leave with HOP
// lowered by one. A read replaces the two data bytes with the register value, a write takes effect when the
// fourth byte arrives. Core status comes through a snapshot, CONTROL goes to the core through synchronizers.
module lze_ring #(
  parameter int LANES = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_ready,
  input  logic        busy,
  input  logic        stream_open,
  input  logic [3:0]  errors,
  input  logic [15:0] chunks_in,
  input  logic [15:0] chunks_out,
  input  logic [15:0] chunks_stored,
  input  logic [15:0] chunks_bad,
  input  logic [15:0] protocol_errors,
  output logic        store_all,
  output logic        clear_errors
);

  localparam int SNAPSHOT_WIDTH = 86;

  // Crossings
  logic [1:0]                control;
  logic                      ring_core_ready;
  logic [SNAPSHOT_WIDTH-1:0] snapshot;

  lze_sync #(
    .WIDTH(2)
  ) u_control_sync (
    .clk(core_clk),
    .rst(core_rst),
    .data_in (control),
    .data_out({clear_errors, store_all})
  );

  lze_sync #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .data_in (core_ready),
    .data_out(ring_core_ready)
  );

  lze_snapshot #(
    .WIDTH(SNAPSHOT_WIDTH)
  ) u_snapshot (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .core_data({protocol_errors, chunks_bad, chunks_stored, chunks_out, chunks_in, errors, stream_open,
                busy}),
    .ring_clk (ring_clk),
    .ring_rst (ring_rst),
    .ring_data(snapshot)
  );

  // Register read
  logic [7:0]  address;
  logic [15:0] read_value;

  always_comb begin
    case (address)
      8'h00: read_value = 16'h4C5A;
      8'h01: read_value = lze_rev_pkg::REVISION;
      8'h02: read_value = 16'(LANES);
      8'h03: read_value = {14'h0, control};
      8'h04: read_value = {13'h0, snapshot[1:0], ring_core_ready};
      8'h05: read_value = {12'h0, snapshot[5:2]};
      8'h08: read_value = snapshot[21:6];
      8'h09: read_value = snapshot[37:22];
      8'h0A: read_value = snapshot[53:38];
      8'h0B: read_value = snapshot[69:54];
      8'h0C: read_value = snapshot[85:70];
      default: read_value = 16'h0000;
    endcase
  end

  // Frame state
  logic       armed;
  logic       byte_valid;
  logic [2:0] position;
  logic       execute;
  logic       write;
  logic [1:0] control_low;
  logic [7:0] high_byte;
  logic [7:0] forward;

  // After reset the node waits for an idle cycle, so a frame cut by the end of reset is dropped whole
  assign byte_valid = armed & ring_in_valid;

  always_comb begin
    forward = ring_in_data;
    case (position)
      3'd0: begin
        if (~ring_in_data[6]) begin
          if (ring_in_data[5:0] == 6'd0) begin
            forward[6] = 1'b1;
          end else begin
            forward[5:0] = ring_in_data[5:0] - 6'd1;
          end
        end
      end
      3'd2: begin
        if (execute & ~write) begin
          forward = read_value[7:0];
        end
      end
      3'd3: begin
        if (execute & ~write) begin
          forward = high_byte;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      armed <= 1'b0;
      position <= '0;
      execute <= 1'b0;
      write <= 1'b0;
      address <= '0;
      control_low <= '0;
      high_byte <= '0;
      control <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      armed <= armed | ~ring_in_valid;
      ring_out_valid <= byte_valid;
      ring_out_data <= byte_valid ? forward : 8'h00;

      if (~byte_valid) begin
        position <= '0;
      end else if (position != 3'd4) begin
        position <= position + 3'd1;
      end

      if (byte_valid) begin
        case (position)
          3'd0: begin
            execute <= ~ring_in_data[6] & (ring_in_data[5:0] == 6'd0);
            write <= ring_in_data[7];
          end
          3'd1: begin
            address <= ring_in_data;
          end
          3'd2: begin
            control_low <= ring_in_data[1:0];
            high_byte <= read_value[15:8];
          end
          3'd3: begin
            if (execute & write & (address == 8'h03)) begin
              control <= control_low;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
