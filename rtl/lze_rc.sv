// Range coder of a lane.
// Stage M registers bound = (range >> 11) * p. Stage S subtracts or selects,
// adds to low for a one and normalizes by one byte, which always suffices
// because bound and range - bound stay at or above 2^18. Direct bits halve
// range in stage S. Each shift hands low[32:24] to the byte writer, which
// keeps the cache and the pending 0xFF run.
module lze_rc (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        hold,

  input  logic        in_valid,
  input  logic [10:0] in_probability,
  input  logic        in_bit,
  input  logic        in_direct,

  input  logic        flush_start,
  output logic        flush_done,

  output logic        shift_valid,
  output logic [8:0]  shift_value,
  output logic        busy
);

  logic [31:0] range;
  logic [32:0] low;

  // stage M
  logic        multiply_valid;
  logic [31:0] bound;
  logic        multiply_bit;
  logic        multiply_direct;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      multiply_valid <= 1'b0;
      bound <= '0;
      multiply_bit <= 1'b0;
      multiply_direct <= 1'b0;
    end else begin
      multiply_valid <= in_valid;
      if (in_valid) begin
        bound <= {11'd0, range[31:11]} * {21'd0, in_probability};
        multiply_bit <= in_bit;
        multiply_direct <= in_direct;
      end
    end
  end

  // stage S
  logic [31:0] range_half;
  logic [31:0] range_coded;
  logic [31:0] low_addend;
  logic [32:0] low_coded;
  logic        normalize;

  assign range_half = {1'b0, range[31:1]};

  always_comb begin
    if (multiply_direct) begin
      range_coded = range_half;
      low_addend = range_half;
    end else begin
      range_coded = multiply_bit ? (range - bound) : bound;
      low_addend = bound;
    end
  end

  assign low_coded = low + {1'b0, low_addend & {32{multiply_bit}}};
  assign normalize = (range_coded[31:24] == 8'd0);

  // Flush of five shifts, one every other cycle, so that the byte
  // writer's hold is seen before the next one.
  logic [2:0] flush_count;
  logic       flush_active;
  logic       flush_shift;
  logic       flush_wait;

  assign flush_active = (flush_count != 3'd0);
  assign flush_shift = flush_active & ~flush_wait & ~hold;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      range <= 32'hFFFF_FFFF;
      low <= '0;
      shift_valid <= 1'b0;
      shift_value <= '0;
      flush_count <= '0;
      flush_wait <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      shift_valid <= 1'b0;
      flush_wait <= flush_shift;
      if (multiply_valid) begin
        if (normalize) begin
          range <= {range_coded[23:0], 8'd0};
          low <= {1'b0, low_coded[23:0], 8'd0};
          shift_valid <= 1'b1;
          shift_value <= low_coded[32:24];
        end else begin
          range <= range_coded;
          low <= low_coded;
        end
      end else if (flush_shift) begin
        low <= {1'b0, low[23:0], 8'd0};
        shift_valid <= 1'b1;
        shift_value <= low[32:24];
        flush_count <= flush_count - 3'd1;
        if (flush_count == 3'd1) begin
          flush_done <= 1'b1;
        end
      end
      if (flush_start) begin
        flush_count <= 3'd5;
        flush_done <= 1'b0;
      end
    end
  end

  assign busy = multiply_valid | shift_valid;

endmodule
