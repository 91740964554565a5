// Outage supervisor

module outage_supervisor
  import readout_pkg::*;
(
  input  logic        clk125,
  input  logic        rst,

  input  logic        frame_seen [PORTS],
  input  logic        outstanding [PORTS],

  input  logic [15:0] silence_us,
  input  logic [15:0] probe_us,
  input  logic [15:0] outage_us,

  output logic        probe_req [PORTS],

  output logic        cmd_valid [PORTS],
  input  logic        cmd_ready [PORTS],
  output engine_cmd_t cmd [PORTS]
);

  localparam int CYCLES_PER_US = 125;

  // Take every input into a flop first, because the ports are far away.
  logic        seen_q [PORTS], outstanding_q [PORTS];
  logic [15:0] silence_limit, probe_limit, outage_limit;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      for (int p = 0; p < PORTS; p++) begin
        seen_q[p]        <= 1'b0;
        outstanding_q[p] <= 1'b0;
      end
    end else begin
      seen_q        <= frame_seen;
      outstanding_q <= outstanding;
    end

  always_ff @(posedge clk125) begin
    silence_limit <= silence_us;
    probe_limit   <= probe_us;
    outage_limit  <= outage_us;
  end

  // microsecond tick
  logic [6:0] tick_count;
  logic       tick;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else begin
      tick       <= tick_count == 7'(CYCLES_PER_US - 1);
      tick_count <= (tick_count == 7'(CYCLES_PER_US - 1)) ? 7'd0 : tick_count + 1'b1;
    end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [15:0] quiet_us, probe_count, outage_count;
    logic        silent, outage, outage_pending, return_pending;

    always_ff @(posedge clk125 or posedge rst)
      if (rst) begin
        quiet_us       <= '0;
        probe_count    <= '0;
        outage_count   <= '0;
        silent         <= 1'b0;
        outage         <= 1'b0;
        outage_pending <= 1'b0;
        return_pending <= 1'b0;
        probe_req[p]   <= 1'b0;
        cmd_valid[p]   <= 1'b0;
      end else begin
        probe_req[p] <= 1'b0;

        // a frame ends silence, and an outage with it
        if (seen_q[p]) begin
          quiet_us     <= '0;
          silent       <= 1'b0;
          outage_count <= '0;
          if (outage) begin
            outage         <= 1'b0;
            outage_pending <= 1'b0;
            return_pending <= 1'b1;
          end
        end else if (!outstanding_q[p]) begin
          quiet_us <= '0;
          silent   <= 1'b0;
        end else if (!silent) begin
          if (tick && quiet_us != 16'hFFFF) quiet_us <= quiet_us + 1'b1;
          if (quiet_us >= silence_limit) begin
            silent       <= 1'b1;
            probe_req[p] <= 1'b1;
            probe_count  <= '0;
            outage_count <= '0;
          end
        end else if (tick) begin
          // probe while silent, and declare the outage once
          probe_count <= probe_count + 1'b1;
          if (probe_count + 1'b1 >= probe_limit) begin
            probe_req[p] <= 1'b1;
            probe_count  <= '0;
          end
          if (outage_count != 16'hFFFF) outage_count <= outage_count + 1'b1;
          if (!outage && outage_count + 1'b1 >= outage_limit) begin
            outage         <= 1'b1;
            outage_pending <= 1'b1;
          end
        end

        // send one command at a time
        if (cmd_valid[p]) begin
          if (cmd_ready[p]) cmd_valid[p] <= 1'b0;
        end else if (outage_pending) begin
          outage_pending <= 1'b0;
          cmd_valid[p]   <= 1'b1;
        end else if (return_pending && !(seen_q[p] && outage)) begin
          return_pending <= 1'b0;
          cmd_valid[p]   <= 1'b1;
        end
      end

    // the command is read only while it is offered
    always_ff @(posedge clk125)
      if (!cmd_valid[p])
        cmd[p] <= '{code: outage_pending ? CMD_OUTAGE : CMD_RETURN, conn: 3'd0, value: 32'd0};
  end

endmodule
