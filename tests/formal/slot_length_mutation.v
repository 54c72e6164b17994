// Slot length mutations

// Replace the selected register by one without reset. With NEVER_LOAD its
// data input is cut as well, so it keeps its arbitrary first value.
(* techmap_celltype = "$adff" *)
module slot_length_mutation (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;

  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

`ifdef NEVER_LOAD
  \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (.CLK(CLK), .D(Q), .Q(Q));
`else
  \$dff #(.WIDTH(WIDTH), .CLK_POLARITY(CLK_POLARITY)) _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .Q(Q));
`endif

endmodule
