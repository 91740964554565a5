// Pulse crossing by toggle

module pulse_cross (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle, toggle_seen, toggle_last;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= !toggle;

  sync_bit u_toggle (.clk(dst_clk), .rst(dst_rst), .d(toggle), .q(toggle_seen));

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      toggle_last <= 1'b0;
      dst_pulse   <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      dst_pulse   <= toggle_seen != toggle_last;
    end

endmodule
