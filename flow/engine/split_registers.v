// Techmap for keep_registers.tcl: a multi-bit $dff becomes one $dff per bit
(* techmap_celltype = "$dff" *)
module split_registers (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = WIDTH == 1;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : slice
      (* keep *) \$dff #(.WIDTH(1), .CLK_POLARITY(CLK_POLARITY)) register (.CLK(CLK), .D(D[i]), .Q(Q[i]));
    end
  endgenerate
endmodule
