// Transport delay for testbench nets

`timescale 1ns/1ps

module delay_line #(
  parameter int  WIDTH = 1,
  parameter real DELAY = 1.0
) (
  input  wire  [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Keep every change with its due time, so that pulses shorter than the
  // delay pass unchanged, as on a board trace.
  real              due [$];
  logic [WIDTH-1:0] value [$];
  int unsigned      pushed = 0;
  int unsigned      applied = 0;

  initial out = '0;

  always @(in) begin
    due.push_back($realtime + DELAY);
    value.push_back(in);
    pushed++;
  end

  initial
    forever begin
      wait (pushed != applied);
      if (due[0] > $realtime) #(due[0] - $realtime);
      out = value.pop_front();
      void'(due.pop_front());
      applied++;
    end

endmodule
