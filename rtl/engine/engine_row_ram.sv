// Connection row memory

module engine_row_ram #(
  parameter int WIDTH = 360
) (
  input  logic             clk,
  input  logic [2:0]       rd_addr,
  output logic [WIDTH-1:0] rd_data,
  input  logic             wr_en,
  input  logic [2:0]       wr_addr,
  input  logic [WIDTH-1:0] wr_data
);

  (* ram_style = "block" *) logic [WIDTH-1:0] mem [8];

  // read the old row when the same row is written
  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
    rd_data <= mem[rd_addr];
  end

endmodule
