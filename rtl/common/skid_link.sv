// Chain of registered valid/ready stages

module skid_link #(
  parameter int WIDTH = 8,
  parameter int STAGES = 1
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

  logic [STAGES:0]            valid, ready;
  logic [STAGES:0][WIDTH-1:0] data;

  assign valid[0] = in_valid;
  assign data[0]  = in_data;
  assign in_ready = ready[0];

  // Each stage takes a copy of the previous stage's reset, so that no reset
  // net runs the length of the link. Stage n leaves reset n + 1 cycles
  // after rst and holds in_ready low until then.
  logic [STAGES:0] stage_rst;

  assign stage_rst[0] = rst;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    reset_copy u_rst (.clk(clk), .rst_in(stage_rst[stage]), .rst_out(stage_rst[stage+1]));

    skid_buffer #(.WIDTH(WIDTH)) u_stage (
      .clk(clk), .rst(stage_rst[stage+1]),
      .in_valid(valid[stage]), .in_ready(ready[stage]), .in_data(data[stage]),
      .out_valid(valid[stage+1]), .out_ready(ready[stage+1]), .out_data(data[stage+1])
    );
  end

  assign out_valid      = valid[STAGES];
  assign out_data       = data[STAGES];
  assign ready[STAGES]  = out_ready;

endmodule
