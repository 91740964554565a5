// Small register FIFO

module net_fifo #(
  parameter int WIDTH = 9,
  parameter int ADDR_BITS = 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               wr_valid,
  input  logic [WIDTH-1:0]   wr_data,
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [WIDTH-1:0]   rd_data,
  output logic [ADDR_BITS:0] count
);

  logic [WIDTH-1:0]     mem [1 << ADDR_BITS];
  logic [ADDR_BITS-1:0] wr_ptr, rd_ptr;

  logic pop;
  assign pop      = rd_valid && rd_ready;
  assign rd_valid = count != 0;
  assign rd_data  = mem[rd_ptr];

  // The writer keeps its own credit, so a write into a full FIFO never occurs.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (wr_valid) wr_ptr <= wr_ptr + 1'b1;
      if (pop)      rd_ptr <= rd_ptr + 1'b1;
      count <= count + (ADDR_BITS + 1)'(wr_valid) - (ADDR_BITS + 1)'(pop);
    end

  always_ff @(posedge clk)
    if (wr_valid) mem[wr_ptr] <= wr_data;

endmodule
