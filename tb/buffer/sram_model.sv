// Pipelined SRAM pin model
`timescale 1ns/1ps

module sram_model #(
  parameter int  WORDS  = 524288,
  parameter int  SEED   = 1,
  parameter real T_IN   = 4.5,
  parameter real T_OUT  = 0.5,
  parameter real T_CO   = 3.2,
  parameter real T_DOH  = 1.5,
  parameter real T_SU   = 1.5,
  parameter real T_HD   = 0.5
) (
  input  wire        clk,
  input  wire [18:0] addr,
  inout  wire [35:0] dq,
  input  wire        ce_n,
  input  wire        we_n,
  input  wire [3:0]  bw_n
);

  reg [35:0] mem [0:WORDS-1];
  integer    errors = 0;
  integer    writes = 0;
  integer    reads  = 0;

  // fill with random contents, parity bits included
  integer seed_state;
  initial begin
    seed_state = SEED;
    for (int i = 0; i < WORDS; i++) mem[i] = {$random(seed_state), $random(seed_state)};
  end

  // see every FPGA output late, as transport delays
  reg        clk_s  = 1'b0;
  reg [18:0] addr_s = '0;
  reg        ce_s   = 1'b1;
  reg        we_s   = 1'b1;
  reg [3:0]  bw_s   = '1;
  reg [35:0] dq_s   = 'z;

  always @(clk)  clk_s  <= #(T_IN) clk;
  always @(addr) addr_s <= #(T_IN) addr;
  always @(ce_n) ce_s   <= #(T_IN) ce_n;
  always @(we_n) we_s   <= #(T_IN) we_n;
  always @(bw_n) bw_s   <= #(T_IN) bw_n;
  always @(dq)   dq_s   <= #(T_IN) dq;

  // check setup and hold at the SRAM pins
  realtime t_edge = -100.0;
  realtime t_ctl  = 0.0;
  realtime t_data = 0.0;
  reg      data_edge = 1'b0;
  reg      active = 1'b0;

  always @(addr_s or ce_s or we_s or bw_s) begin
    t_ctl = $realtime;
    if (active && $realtime - t_edge < T_HD) begin
      $display("%t sram_model %m: hold violation on address or control", $realtime);
      errors = errors + 1;
    end
  end

  always @(dq_s) begin
    t_data = $realtime;
    if (data_edge && $realtime - t_edge < T_HD) begin
      $display("%t sram_model %m: hold violation on write data", $realtime);
      errors = errors + 1;
    end
  end

  // command pipeline
  reg        wr_pipe [0:1];
  reg        rd_pipe [0:1];
  reg [18:0] addr_pipe [0:1];
  reg [3:0]  bw_pipe [0:1];
  reg [35:0] drive = 'z;
  reg [35:0] drive_pin = 'z;
  reg        driving = 1'b0;

  initial begin
    wr_pipe[0] = 1'b0; wr_pipe[1] = 1'b0;
    rd_pipe[0] = 1'b0; rd_pipe[1] = 1'b0;
  end

  always @(posedge clk_s) begin
    t_edge = $realtime;
    data_edge = 1'b0;

    // the controls must be known once the clock runs
    if (ce_s !== 1'b0 && ce_s !== 1'b1) begin
      $display("%t sram_model %m: unknown CE_N", $realtime);
      errors = errors + 1;
    end
    if (ce_s === 1'b0) begin
      active = 1'b1;
      if (^{addr_s, we_s} === 1'bx || (we_s === 1'b0 && ^bw_s === 1'bx)) begin
        $display("%t sram_model %m: unknown address or control", $realtime);
        errors = errors + 1;
      end
      if ($realtime - t_ctl < T_SU) begin
        $display("%t sram_model %m: setup violation on address or control", $realtime);
        errors = errors + 1;
      end
    end

    // take write data two edges after its command
    if (wr_pipe[1]) begin
      data_edge = 1'b1;
      if ($realtime - t_data < T_SU) begin
        $display("%t sram_model %m: setup violation on write data", $realtime);
        errors = errors + 1;
      end
      if (^dq_s === 1'bx) begin
        $display("%t sram_model %m: write data not driven or in contention at %h: %h", $realtime, addr_pipe[1], dq_s);
        errors = errors + 1;
      end
      for (int j = 0; j < 4; j++)
        if (!bw_pipe[1][j]) mem[addr_pipe[1]][9*j +: 9] = dq_s[9*j +: 9];
      writes = writes + 1;
    end

    // drive read data two edges after its command
    if (rd_pipe[1]) begin
      if (!driving && dq_s !== 36'bz) begin
        $display("%t sram_model %m: FPGA drives the bus when a read begins: %h", $realtime, dq_s);
        errors = errors + 1;
      end
      drive <= #(T_DOH) 36'bx;
      drive <= #(T_CO) mem[addr_pipe[1]];
      driving = 1'b1;
      reads = reads + 1;
    end else if (driving) begin
      drive <= #(T_DOH) 36'bz;
      driving = 1'b0;
    end

    // shift the command pipeline
    wr_pipe[1]   = wr_pipe[0];
    rd_pipe[1]   = rd_pipe[0];
    addr_pipe[1] = addr_pipe[0];
    bw_pipe[1]   = bw_pipe[0];
    wr_pipe[0]   = (ce_s === 1'b0) && (we_s === 1'b0);
    rd_pipe[0]   = (ce_s === 1'b0) && (we_s === 1'b1);
    addr_pipe[0] = addr_s;
    bw_pipe[0]   = bw_s;
  end

  // reach the FPGA pins late
  always @(drive) drive_pin <= #(T_OUT) drive;
  assign dq = drive_pin;

  // backdoor access for testbenches
  function automatic [35:0] peek(input integer address);
    peek = mem[address];
  endfunction

  task automatic flip(input integer address, input integer bit_index);
    mem[address][bit_index] = ~mem[address][bit_index];
  endtask

endmodule
