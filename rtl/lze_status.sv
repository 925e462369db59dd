// Event counters, sticky errors and stream state in the core domain
module lze_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear_errors,

  input  logic        chunk_in,
  input  logic        chunk_out,
  input  logic        chunk_stored,
  input  logic        chunk_bad,
  input  logic        stream_start,
  input  logic        stream_end,
  input  logic        raw_overrun,
  input  logic        token_overrun,
  input  logic        bad_dest,
  input  logic        ingress_busy,
  input  logic        packer_busy,

  output logic        busy,
  output logic        stream_open,
  output logic [3:0]  errors,
  output logic [15:0] chunks_in,
  output logic [15:0] chunks_out,
  output logic [15:0] chunks_stored,
  output logic [15:0] chunks_bad,
  output logic [15:0] protocol_errors
);

  logic [4:0] open_streams;
  logic [3:0] new_errors;

  assign new_errors = {raw_overrun, bad_dest, chunk_bad, token_overrun};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      stream_open <= 1'b0;
      open_streams <= '0;
      errors <= '0;
      chunks_in <= '0;
      chunks_out <= '0;
      chunks_stored <= '0;
      chunks_bad <= '0;
      protocol_errors <= '0;
    end else begin
      busy <= ingress_busy | packer_busy;

      // A stream may start at the ingress before the previous end marker has left
      open_streams <= open_streams + 5'(stream_start) - 5'(stream_end);
      stream_open <= (open_streams + 5'(stream_start) - 5'(stream_end)) != 5'd0;

      if (clear_errors) begin
        errors <= '0;
      end else begin
        errors <= errors | new_errors;
      end

      chunks_in <= chunks_in + 16'(chunk_in);
      chunks_out <= chunks_out + 16'(chunk_out);
      chunks_stored <= chunks_stored + 16'(chunk_stored);
      chunks_bad <= chunks_bad + 16'(chunk_bad);
      protocol_errors <= protocol_errors + 16'(raw_overrun) + 16'(token_overrun) + 16'(bad_dest);
    end
  end

endmodule
