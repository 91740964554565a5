// Small register FIFO

module net_fifo #(
  parameter int WIDTH = 9,
  parameter int ADDR_BITS = 3,
  parameter bit OUTPUT_REG = 1'b0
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
  logic                 ram_valid, pop;

  assign ram_valid = count != 0;

  if (OUTPUT_REG) begin : g_output_reg
    // The word waits in a register, so the reader sees flops only. The
    // count leaves the register out, so it holds one word more than the
    // writer's credit allows for.
    assign pop = ram_valid && (!rd_valid || rd_ready);

    always_ff @(posedge clk or posedge rst)
      if (rst)                        rd_valid <= 1'b0;
      else if (!rd_valid || rd_ready) rd_valid <= ram_valid;

    // load whenever the register is free, an empty FIFO included
    always_ff @(posedge clk)
      if (!rd_valid || rd_ready) rd_data <= mem[rd_ptr];
  end else begin : g_direct
    assign pop      = rd_valid && rd_ready;
    assign rd_valid = ram_valid;
    assign rd_data  = mem[rd_ptr];
  end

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
