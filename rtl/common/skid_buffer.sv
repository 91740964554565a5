// Registered valid/ready stage

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Every output comes from a flop and every input goes into one, so the
  // stage can sit between two regions of the device. The spare entry
  // takes the word accepted in the cycle in which out_ready is low.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept, drain, spare_next;

  assign accept     = in_valid && in_ready;
  assign drain      = out_ready || !out_valid;
  assign spare_next = drain ? 1'b0 : (spare_valid || accept);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (drain) out_valid <= spare_valid || accept;
      spare_valid <= spare_next;
      in_ready    <= !spare_next;
    end

  // data registers take no reset
  always_ff @(posedge clk) begin
    if (drain) out_data <= spare_valid ? spare_data : in_data;
    if (accept && !drain) spare_data <= in_data;
  end

endmodule
