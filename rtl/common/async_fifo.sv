// Event FIFO across clocks

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 4,
  parameter bit OUTPUT_REG = 1'b0,
  parameter int LANE_WIDTH = 32
) (
  // either domain's reset, asserted asynchronously
  input  logic               rst_any,

  input  logic               wr_clk,
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [WIDTH-1:0]   wr_data,
  output logic [ADDR_BITS:0] wr_free,

  input  logic               rd_clk,
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [WIDTH-1:0]   rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int LANES = (WIDTH + LANE_WIDTH - 1) / LANE_WIDTH;

  logic               wr_rst_sync, rd_rst_sync;
  logic               wr_rst, rd_rst;
  logic [ADDR_BITS:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [ADDR_BITS:0] rd_gray_at_wr, wr_gray_at_rd, rd_bin_at_wr;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    // each bit from an XOR tree of the bits above it, not a ripple
    for (int i = 0; i <= ADDR_BITS; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // Both sides enter reset together on either domain's reset, so neither
  // side ever compares its pointer with a stale one from the other.
  reset_sync u_wr_rst (.clk(wr_clk), .rst_in(rst_any), .rst_out(wr_rst_sync));
  reset_sync u_rd_rst (.clk(rd_clk), .rst_in(rst_any), .rst_out(rd_rst_sync));

  // pointer crossings
  sync_bit #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_at_wr (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));
  sync_bit #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_at_rd (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));

  // write side
  assign wr_ready = !wr_rst && (wr_free != 0);

  // Take a copy of each synchronized reset, because yosys merges the
  // synchronizers of every FIFO in a clock domain into one.
  reset_copy u_wr_rst_copy (.clk(wr_clk), .rst_in(wr_rst_sync), .rst_out(wr_rst));
  reset_copy u_rd_rst_copy (.clk(rd_clk), .rst_in(rd_rst_sync), .rst_out(rd_rst));

  // Count the free entries in a register, from a registered copy of the
  // read pointer. Both lag, so the count never overstates the room. Adding
  // DEPTH flips the pointer's top bit, and the write taken now enters as
  // the carry, so one adder is enough.
  logic               wr_push;
  logic [ADDR_BITS:0] free_next;

  assign wr_push   = wr_valid && wr_ready;
  assign free_next = {~rd_bin_at_wr[ADDR_BITS], rd_bin_at_wr[ADDR_BITS-1:0]} + ~wr_bin
                     + (ADDR_BITS + 1)'(!wr_push);

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      rd_bin_at_wr <= '0;
      wr_free      <= (ADDR_BITS + 1)'(DEPTH);
    end else begin
      rd_bin_at_wr <= from_gray(rd_gray_at_wr);
      wr_free      <= free_next;
    end

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  // Read side. Reset clears both the pointer and its synchronizer, so the
  // FIFO reads empty in reset without a term from the reset net.
  logic ram_valid, ram_take;
  assign ram_valid = wr_gray_at_rd != rd_gray;

  if (OUTPUT_REG) begin : g_output_reg
    // The word is taken into a register at the reader, so the RAM read and
    // the pointer compare sit beside the reader and only flops leave.
    assign ram_take = ram_valid && (!rd_valid || rd_ready);

    always_ff @(posedge rd_clk or posedge rd_rst)
      if (rd_rst)                     rd_valid <= 1'b0;
      else if (!rd_valid || rd_ready) rd_valid <= ram_valid;
  end else begin : g_direct
    assign ram_take = ram_valid && rd_ready;
    assign rd_valid = ram_valid;
  end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (ram_take) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end

  // The memory is split into lanes of at most LANE_WIDTH bits. Each lane
  // writes on its own copy of the room flag, which equals wr_ready out of
  // reset, so that no write enable drives more than one lane. In reset a
  // lane may write the entry at the write pointer, which is never read.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW  = lane * WIDTH / LANES;
    localparam int HIGH = (lane + 1) * WIDTH / LANES;

    logic [HIGH-LOW-1:0] mem [DEPTH];
    logic                room;

    (* keep *) always_ff @(posedge wr_clk or posedge wr_rst)
      if (wr_rst) room <= 1'b1;
      else        room <= free_next != 0;

    always_ff @(posedge wr_clk)
      if (wr_valid && room) mem[wr_bin[ADDR_BITS-1:0]] <= wr_data[HIGH-1:LOW];

    if (OUTPUT_REG) begin : g_output_reg
      // Load the output whenever it is free, from a lane copy of rd_valid,
      // so that the enable depends on flops and rd_ready only.
      logic held;

      (* keep *) always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)                 held <= 1'b0;
        else if (!held || rd_ready) held <= ram_valid;

      always_ff @(posedge rd_clk)
        if (!held || rd_ready) rd_data[HIGH-1:LOW] <= mem[rd_bin[ADDR_BITS-1:0]];
    end else begin : g_direct
      assign rd_data[HIGH-1:LOW] = mem[rd_bin[ADDR_BITS-1:0]];
    end
  end

endmodule
