// Connection row memory

module engine_row_ram #(
  parameter int WIDTH = 360,
  parameter bit BLOCK = 1'b1
) (
  input  logic             clk,
  input  logic [2:0]       rd_addr,
  output logic [WIDTH-1:0] rd_data,
  input  logic             wr_en,
  input  logic [2:0]       wr_addr,
  input  logic [WIDTH-1:0] wr_data
);

  // A read that meets a write of the same row returns an undefined row in
  // block RAM, and the old row in simulation. The engine never uses that
  // row, because it forwards the row written on the same edge instead, so
  // the read-first emulation that yosys would add is switched off.
  if (BLOCK) begin : g_block
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [8];

    always_ff @(posedge clk) begin
      if (wr_en) mem[wr_addr] <= wr_data;
      rd_data <= mem[rd_addr];
    end
  end else begin : g_distributed
    // read the old row when the same row is written
    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [8];

    always_ff @(posedge clk) begin
      if (wr_en) mem[wr_addr] <= wr_data;
      rd_data <= mem[rd_addr];
    end
  end

endmodule
