// Base revision: literal, match, short-rep and rep0 tokens
package lze_rev_pkg;

  localparam bit REP_EXT = 1'b0;
  localparam logic [15:0] REVISION = 16'h0001;

endpackage
