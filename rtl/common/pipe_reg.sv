// Fixed-latency register stages

module pipe_reg #(
  parameter int WIDTH = 8,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic             valid_d, valid_q;
    logic [WIDTH-1:0] data_d, data_q;

    if (stage == 0) begin : g_first
      assign valid_d = in_valid;
      assign data_d  = in_data;
    end else begin : g_next
      assign valid_d = g_stage[stage-1].valid_q;
      assign data_d  = g_stage[stage-1].data_q;
    end

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) valid_q <= 1'b0;
      else     valid_q <= valid_d;

    // One kept block per bit, because yosys merges identical flops of
    // several copies of one bus (such as a word sent to every port) and
    // keeps only one bit of a kept block of several bits.
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      (* keep *) always_ff @(posedge clk)
        data_q[bit_index] <= data_d[bit_index];
    end
  end

  if (STAGES == 0) begin : g_none
    assign out_valid = in_valid;
    assign out_data  = in_data;
  end else begin : g_last
    assign out_valid = g_stage[STAGES-1].valid_q;
    assign out_data  = g_stage[STAGES-1].data_q;
  end

endmodule
