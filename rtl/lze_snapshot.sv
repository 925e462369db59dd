// Request and acknowledge transfer of held core status to the ring domain
module lze_snapshot #(
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic [WIDTH-1:0] core_data,

  input  logic             ring_clk,
  input  logic             ring_rst,
  output logic [WIDTH-1:0] ring_data
);

  logic             acknowledge;
  logic             ring_request;

  // Core side
  logic             request;
  logic             core_ack;
  logic [5:0]       settle;
  logic [WIDTH-1:0] held;

  lze_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(core_clk),
    .rst(core_rst),
    .data_in (acknowledge),
    .data_out(core_ack)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request <= 1'b0;
      settle <= '0;
    end else begin
      if (~settle[5]) begin
        settle <= settle + 6'd1;
      end
      if (request) begin
        request <= ~core_ack;
      end else begin
        request <= settle[5] & ~core_ack;
      end
    end
  end

  // The held word has no reset: a core reset during a transfer must not change what the ring side samples
  always_ff @(posedge core_clk) begin
    if (settle[5] & ~request & ~core_ack) begin
      held <= core_data;
    end
  end

  // Ring side
  lze_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .data_in (request),
    .data_out(ring_request)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      acknowledge <= 1'b0;
      ring_data <= '0;
    end else begin
      if (ring_request & ~acknowledge) begin
        ring_data <= held;
      end
      acknowledge <= ring_request;
    end
  end

endmodule
