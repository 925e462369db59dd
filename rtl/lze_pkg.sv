// Shared constants of the encoder
package lze_pkg;

  localparam int LANES = 8;

  // token kinds
  localparam logic [3:0] KIND_LITERAL = 4'd0;
  localparam logic [3:0] KIND_MATCH = 4'd1;
  localparam logic [3:0] KIND_SHORT_REP = 4'd2;
  localparam logic [3:0] KIND_REP0 = 4'd3;
  localparam logic [3:0] KIND_REP1 = 4'd4;
  localparam logic [3:0] KIND_REP2 = 4'd5;
  localparam logic [3:0] KIND_REP3 = 4'd6;

  // probability layout, indexes of 11-bit entries
  localparam int PROB_IS_MATCH = 0;
  localparam int PROB_IS_REP = 192;
  localparam int PROB_IS_REP_G0 = 204;
  localparam int PROB_IS_REP_G1 = 216;
  localparam int PROB_IS_REP_G2 = 228;
  localparam int PROB_IS_REP0_LONG = 240;
  localparam int PROB_POS_SLOT = 432;
  localparam int PROB_SPEC_POS = 688;
  localparam int PROB_ALIGN = 802;
  localparam int PROB_LEN_CODER = 818;
  localparam int PROB_REP_LEN_CODER = 1332;
  localparam int PROB_LITERAL = 1846;
  localparam int PROB_COUNT = 2614;

  // probability RAM rows, eleven entries each
  localparam int PROB_FIELDS = 11;
  localparam int PROB_ROWS = 238;

endpackage
