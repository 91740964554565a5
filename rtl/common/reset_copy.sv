// Local copy of a domain reset

module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Each unit takes its own copy, one cycle behind the domain reset, so
  // that no reset net spans the device. The keep attribute stops yosys
  // from merging the identical copies back into one flop.
  (* keep *) always_ff @(posedge clk or posedge rst_in)
    if (rst_in) rst_out <= 1'b1;
    else        rst_out <= 1'b0;

endmodule
