// Event pulse crossing

module event_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic [2:0] src_gray, dst_seen, dst_gray;
  logic [2:0] src_count;

  // count source events in Gray code
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      src_count <= '0;
      src_gray  <= '0;
    end else if (src_pulse) begin
      src_count <= src_count + 1'b1;
      src_gray  <= (src_count + 1'b1) ^ ((src_count + 1'b1) >> 1);
    end

  sync_bit #(.WIDTH(3)) u_sync (.clk(dst_clk), .rst(dst_rst), .d(src_gray), .q(dst_gray));

  // step one count per cycle toward the source
  logic [2:0] seen_count, next_count;
  assign next_count = seen_count + 1'b1;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      seen_count <= '0;
      dst_seen   <= '0;
      dst_pulse  <= 1'b0;
    end else begin
      dst_pulse <= 1'b0;
      if (dst_gray != dst_seen) begin
        seen_count <= next_count;
        dst_seen   <= next_count ^ (next_count >> 1);
        dst_pulse  <= 1'b1;
      end
    end

endmodule
