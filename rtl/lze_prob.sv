// Probability store of a lane.
// The RAM alternates a read cycle and a write cycle per decision. In the write
// cycle the field is cut out of the row, registered as p for the range coder,
// updated and written back, so the next read sees the new value. Before a chunk
// is coded every field of rows 0 to 237 is written with 1,024.
module lze_prob
  import lze_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        hold,

  input  logic        init_start,
  output logic        init_busy,

  input  logic        decision_valid,
  input  logic [7:0]  decision_row,
  input  logic [3:0]  decision_field,
  input  logic        decision_bit,
  input  logic        decision_direct,
  output logic        decision_pop,

  output logic        out_valid,
  output logic [10:0] out_probability,
  output logic        out_bit,
  output logic        out_direct,
  output logic        busy
);

  localparam logic [127:0] INIT_ROW = {7'd0, {PROB_FIELDS{11'd1024}}};

  logic [7:0]   init_row;
  logic         write_valid;
  logic [7:0]   write_row;
  logic [10:0]  write_select;
  logic         write_bit;
  logic         write_direct;
  logic         read_go;

  // read cycle of a decision
  assign read_go = decision_valid & ~write_valid & ~hold & ~clear & ~init_busy;
  assign decision_pop = read_go;

  // field of the row just read
  logic [127:0] ram_read_data;
  logic [10:0]  field_value;
  logic [10:0]  field_updated;
  logic [127:0] merged_row;

  always_comb begin
    field_value = '0;
    for (int f = 0; f < PROB_FIELDS; f++) begin
      field_value = field_value | (ram_read_data[11*f +: 11] & {11{write_select[f]}});
    end
  end

  logic [11:0] field_gap;

  assign field_gap = 12'd2048 - {1'b0, field_value};
  assign field_updated = write_bit ? (field_value - {5'd0, field_value[10:5]})
                                   : (field_value + {5'd0, field_gap[10:5]});

  always_comb begin
    merged_row = ram_read_data;
    merged_row[127:121] = '0;
    for (int f = 0; f < PROB_FIELDS; f++) begin
      if (write_select[f]) begin
        merged_row[11*f +: 11] = field_updated;
      end
    end
  end

  // RAM port
  logic         ram_read;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;

  always_comb begin
    ram_read = 1'b0;
    ram_write = 1'b0;
    ram_address = decision_row;
    ram_write_data = merged_row;
    if (init_busy) begin
      ram_write = 1'b1;
      ram_address = init_row;
      ram_write_data = INIT_ROW;
    end else if (write_valid) begin
      ram_write = ~write_direct;
      ram_address = write_row;
    end else if (read_go) begin
      ram_read = ~decision_direct;
    end
  end

  lze_ram u_ram (
    .clk        (clk),
    .read       (ram_read),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // row initialization
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
      init_row <= '0;
    end else if (init_start) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'(PROB_ROWS - 1)) begin
        init_busy <= 1'b0;
      end
    end
  end

  // write cycle registers and the p register
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      write_valid <= 1'b0;
      write_row <= '0;
      write_select <= '0;
      write_bit <= 1'b0;
      write_direct <= 1'b0;
      out_valid <= 1'b0;
      out_probability <= '0;
      out_bit <= 1'b0;
      out_direct <= 1'b0;
    end else begin
      write_valid <= read_go;
      if (read_go) begin
        write_row <= decision_row;
        write_bit <= decision_bit;
        write_direct <= decision_direct;
        for (int f = 0; f < PROB_FIELDS; f++) begin
          write_select[f] <= ~decision_direct & (decision_field == 4'(f));
        end
      end
      out_valid <= write_valid;
      if (write_valid) begin
        out_probability <= field_value;
        out_bit <= write_bit;
        out_direct <= write_direct;
      end
    end
  end

  assign busy = write_valid | out_valid;

endmodule
