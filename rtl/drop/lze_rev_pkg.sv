// Drop revision: adds rep1 to rep3 tokens
package lze_rev_pkg;

  localparam bit REP_EXT = 1'b1;
  localparam logic [15:0] REVISION = 16'h0002;

endpackage
