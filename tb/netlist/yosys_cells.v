// Yosys internal cells left in the netlist

// tristate buffer of the top-level inout ports
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule

// SRAM data pad of the netlist, written in place of TRELLIS_IO
module netlist_pad (input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
