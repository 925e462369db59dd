// Eight-entry token queue of a lane, holding only the fields the lane uses
module lze_token_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [63:0] push_token,
  input  logic        push_last,

  input  logic        pop,
  output logic        head_valid,
  output logic [3:0]  head_kind,
  output logic [11:0] head_count,
  output logic [11:0] head_distance,
  output logic [15:0] head_chunk,
  output logic        head_reserved,
  output logic        head_last,
  output logic        not_empty
);

  localparam int WIDTH = 46;

  logic [WIDTH-1:0] entries [0:7];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic [WIDTH-1:0] push_entry;
  logic [WIDTH-1:0] head_entry;
  logic             push_accept;
  logic             pop_accept;

  // packed entry
  assign push_entry = {push_last, |push_token[47:28], push_token[63:48], push_token[27:16], push_token[15:4], push_token[3:0]};

  // A push into a full queue is dropped, because the ingress never sends one.
  assign push_accept = push & ~count[3];
  assign pop_accept = pop & (count != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        entries[i] <= '0;
      end
    end else if (push_accept) begin
      entries[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop_accept) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push_accept} - {3'd0, pop_accept};
    end
  end

  // head fields
  assign head_entry = entries[read_pointer];
  assign head_valid = (count != 4'd0);
  assign not_empty = head_valid;
  assign head_kind = head_entry[3:0];
  assign head_count = head_entry[15:4];
  assign head_distance = head_entry[27:16];
  assign head_chunk = head_entry[43:28];
  assign head_reserved = head_entry[44];
  assign head_last = head_entry[45];

endmodule
