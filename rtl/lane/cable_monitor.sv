// Cable clock monitor

module cable_monitor #(
  parameter int QUIET_CYCLES  = 125,
  parameter int SETTLE_CYCLES = 1250,
  parameter int STEP_CYCLES   = 8
) (
  input  logic clk125,
  input  logic rst125,
  input  logic dclk_toggle,
  output logic eclk_stop,
  output logic div_rst,
  output logic cable_rst,
  output logic cable_up,
  output logic realigns
);

  typedef enum logic [2:0] {
    STOP_CLOCK,
    RESET_DIVIDER,
    RELEASE_DIVIDER,
    SETTLE,
    RUN
  } state_t;

  state_t      state;
  logic        toggle_seen, toggle_last, active, running;
  logic [7:0]  quiet;
  logic [10:0] settle;
  logic [3:0]  step;

  // watch the dclk toggle
  sync_bit u_toggle (.clk(clk125), .rst(rst125), .d(dclk_toggle), .q(toggle_seen));

  assign active  = toggle_seen != toggle_last;
  assign running = quiet < 8'd4;

  always_ff @(posedge clk125 or posedge rst125)
    if (rst125) begin
      toggle_last <= 1'b0;
      quiet       <= '0;
    end else begin
      toggle_last <= toggle_seen;
      if (active || state != SETTLE && state != RUN) quiet <= '0;
      else if (quiet != 8'(QUIET_CYCLES))           quiet <= quiet + 8'd1;
    end

  // Stop the edge clock before the cable reset is asserted, so that no
  // dclk edge meets the asynchronous assertion in the lane FIFOs.
  always_ff @(posedge clk125 or posedge rst125)
    if (rst125) begin
      state     <= STOP_CLOCK;
      eclk_stop <= 1'b1;
      div_rst   <= 1'b0;
      cable_rst <= 1'b1;
      cable_up  <= 1'b0;
      realigns  <= 1'b0;
      step      <= '0;
      settle    <= '0;
    end else begin
      realigns <= 1'b0;
      step     <= step + 4'd1;

      case (state)
        STOP_CLOCK:
          if (step == 4'(STEP_CYCLES - 1)) begin
            state     <= RESET_DIVIDER;
            div_rst   <= 1'b1;
            cable_rst <= 1'b1;
            step      <= '0;
          end

        RESET_DIVIDER:
          if (step == 4'(STEP_CYCLES - 1)) begin
            state   <= RELEASE_DIVIDER;
            div_rst <= 1'b0;
            step    <= '0;
          end

        RELEASE_DIVIDER:
          if (step == 4'(STEP_CYCLES - 1)) begin
            state     <= SETTLE;
            eclk_stop <= 1'b0;
            settle    <= '0;
          end

        SETTLE:
          // hold the reset until the clock has run without a gap
          if (quiet == 8'(QUIET_CYCLES)) begin
            state     <= STOP_CLOCK;
            eclk_stop <= 1'b1;
            step      <= '0;
          end else if (!running) begin
            settle <= '0;
          end else if (settle == 11'(SETTLE_CYCLES - 1)) begin
            state     <= RUN;
            cable_rst <= 1'b0;
            cable_up  <= 1'b1;
          end else begin
            settle <= settle + 11'd1;
          end

        RUN:
          if (quiet == 8'(QUIET_CYCLES)) begin
            state     <= STOP_CLOCK;
            eclk_stop <= 1'b1;
            cable_up  <= 1'b0;
            realigns  <= 1'b1;
            step      <= '0;
          end

        default: state <= STOP_CLOCK;
      endcase
    end

endmodule
