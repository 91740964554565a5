// Registered valid/ready stage

module skid_buffer #(
  parameter int WIDTH = 8,
  parameter int LANE_WIDTH = 32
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

  localparam int LANES = (WIDTH + LANE_WIDTH - 1) / LANE_WIDTH;

  // Every output comes from a flop and every input goes into one, so the
  // stage can sit between two regions of the device. The spare entry
  // takes the word accepted in the cycle in which out_ready is low.
  logic spare_valid;
  logic accept, drain, spare_next;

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

  // A wide stage is split into lanes of at most LANE_WIDTH bits. Each lane
  // keeps its own copy of the three control flops, so that its enables and
  // its select drive only its own bits. The spare register loads whenever
  // it is empty, which needs no decode of the handshake.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW  = lane * WIDTH / LANES;
    localparam int HIGH = (lane + 1) * WIDTH / LANES;

    logic                lane_out_valid, lane_spare_valid, lane_room;
    logic [HIGH-LOW-1:0] spare_data;

    if (LANES == 1) begin : g_shared
      assign lane_out_valid   = out_valid;
      assign lane_spare_valid = spare_valid;
      assign lane_room        = in_ready;
    end else begin : g_copy
      logic lane_drain, lane_fill;

      assign lane_drain = out_ready || !lane_out_valid;
      assign lane_fill  = lane_spare_valid || (in_valid && lane_room);

      (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst)             lane_out_valid <= 1'b0;
        else if (lane_drain) lane_out_valid <= lane_fill;

      (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst) lane_spare_valid <= 1'b0;
        else     lane_spare_valid <= !lane_drain && lane_fill;

      (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst) lane_room <= 1'b0;
        else     lane_room <= lane_drain || !lane_fill;
    end

    // data registers take no reset
    always_ff @(posedge clk) begin
      if (out_ready || !lane_out_valid)
        out_data[HIGH-1:LOW] <= lane_spare_valid ? spare_data : in_data[HIGH-1:LOW];
      if (lane_room) spare_data <= in_data[HIGH-1:LOW];
    end
  end

endmodule
