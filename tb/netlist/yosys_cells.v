// Yosys internal cells left in the netlist

// tristate buffer of the top-level inout ports
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
