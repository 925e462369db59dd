// Reset synchronizer: active-low pad reset in, active-high synchronous reset out
module lze_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] rst_pipe;

  // The pad reset is the data input of the first stage, because the
  // flops have no asynchronous reset. It asserts after two edges.
  always_ff @(posedge clk) begin
    rst_pipe <= {rst_pipe[0], ~rst_n};
  end

  // scan shift takes the reset straight from the pad
  assign rst = scan_mode ? ~rst_n : rst_pipe[1];

endmodule
