// Two-entry stream register with a registered upstream ready
module lze_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_load;
  logic             skid_valid_next;

  assign in_fire = in_valid & in_ready;
  assign main_load = ~out_valid | out_ready;

  // in_ready is low while the skid entry is full, so a beat never arrives with both entries taken
  always_comb begin
    if (skid_valid) begin
      skid_valid_next = ~main_load;
    end else begin
      skid_valid_next = in_fire & ~main_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready <= open & ~skid_valid_next;
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (main_load & (skid_valid | in_fire)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_fire & ~main_load) begin
      skid_data <= in_data;
    end
  end

endmodule
