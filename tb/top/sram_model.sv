// Pipelined SRAM model, 512K x 36

`timescale 1ns/1ps

module sram_model
  import tb_pkg::*;
#(
  parameter string NAME = "a",
  parameter int    WORDS = 524288
) (
  input  wire        clk,
  input  wire [18:0] addr,
  inout  wire [35:0] dq,
  input  wire        ce_n,
  input  wire        we_n,
  input  wire [3:0]  bw_n
);

  localparam real T_IN = 4.5;
  localparam real T_FLIGHT = 0.5;
  localparam real T_CO = 3.2;
  localparam real T_DOH = 1.5;
  localparam real FPGA_PERIOD = 8.0;
  localparam real FPGA_PAD = 4.0;
  localparam logic [35:0] BUS_PULLED = '1;

  logic [35:0] mem [WORDS];

  // board: FPGA outputs arrive late, read data arrives after the flight time.
  // The read data is held in read_value for a whole cycle, so a delayed
  // assignment that samples its right side late still takes the right word.
  wire         clk_in;
  wire  [18:0] addr_in;
  wire         ce_n_in;
  wire         we_n_in;
  wire  [3:0]  bw_n_in;
  wire  [35:0] dq_in;

  delay_line #(.WIDTH(1), .DELAY(T_IN)) u_clk (.in(clk), .out(clk_in));
  delay_line #(.WIDTH(19), .DELAY(T_IN)) u_addr (.in(addr), .out(addr_in));
  delay_line #(.WIDTH(1), .DELAY(T_IN)) u_ce (.in(ce_n), .out(ce_n_in));
  delay_line #(.WIDTH(1), .DELAY(T_IN)) u_we (.in(we_n), .out(we_n_in));
  delay_line #(.WIDTH(4), .DELAY(T_IN)) u_bw (.in(bw_n), .out(bw_n_in));
  delay_line #(.WIDTH(36), .DELAY(T_IN)) u_dq (.in(dq), .out(dq_in));

  logic        drive = 1'b0;
  logic [35:0] drive_value = '0;
  logic [35:0] read_value = '0;
  bit          read_before = 1'b0;

  assign dq = drive ? drive_value : 36'bz;

  // Pull the bus up so that a cycle in which the FPGA drives can be told
  // from an undriven one even in two-state simulation. A word with good
  // byte parity is never all ones.
  for (genvar i = 0; i < 36; i++) begin : g_pull
    pullup u_pull (dq[i]);
  end

  typedef struct {
    bit          valid;
    bit          write;
    logic [18:0] addr;
    logic [3:0]  bw_n;
  } command_t;

  command_t stage1, stage2;

  int          errors;
  longint      reads;
  longint      writes;
  int          contentions;
  int          undriven_writes;

  // traffic figures, counted while measure is set
  bit          measure = 1'b0;
  longint      cycles;
  longint      read_cycles;
  longint      write_cycles;
  longint      turnaround_cycles;
  longint      idle_cycles;
  longint      switches;
  longint      ring_bytes [32];
  bit          last_write = 1'b0;
  int          gap = 0;

  // flips: word, bit, write count after which the bit flips
  int          flip_word [$];
  int          flip_bit [$];
  int          flip_after [$];
  int          write_count [int];

  // timed faults: a stored flip at a time, a flip of one read after a time
  int          flip_at_word [$];
  int          flip_at_bit [$];
  real         flip_at_time [$];
  int          read_flip_word [$];
  int          read_flip_bit [$];
  real         read_flip_time [$];
  bit          read_flip_done [$];
  int          watch_reads [int];

  // power-up contents from the seed
  initial begin
    longint unsigned state;
    int seed;
    string text, items[$];
    longint fields[$];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sram_seed=%d", seed));
    state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 8) ^ (NAME == "a" ? 64'h1 : 64'h2);
    for (int i = 0; i < WORDS; i++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      mem[i] = state[35:0];
    end

    if ($value$plusargs("sram_flip=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i]) begin
        void'(split_fields(items[i].substr(2, items[i].len() - 1), fields));
        if (items[i].substr(0, 0).tolower() == NAME && fields.size() >= 2) begin
          flip_word.push_back(int'(fields[0]));
          flip_bit.push_back(int'(fields[1]));
          flip_after.push_back(fields.size() >= 3 ? int'(fields[2]) : 2);
          $display("sram %s: bit %0d of word %0d flips after write %0d", NAME, fields[1],
                   fields[0], flip_after[$]);
        end
      end
    end
    if ($value$plusargs("sram_flip_at=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i]) begin
        void'(split_fields(items[i].substr(2, items[i].len() - 1), fields));
        if (items[i].substr(0, 0).tolower() == NAME && fields.size() == 3) begin
          automatic int word = int'(fields[0]);
          automatic int bit_index = int'(fields[1]);
          automatic real at = real'(fields[2]) * 1000.0;
          fork
            begin
              #(at);
              mem[word][bit_index] = ~mem[word][bit_index];
              watch_reads[word] = 0;
              $display("%0t sram %s: flipped bit %0d of word %0d", $time, NAME, bit_index, word);
            end
          join_none
        end
      end
    end
    if ($value$plusargs("sram_read_flip=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i]) begin
        void'(split_fields(items[i].substr(2, items[i].len() - 1), fields));
        if (items[i].substr(0, 0).tolower() == NAME && fields.size() == 3) begin
          read_flip_word.push_back(int'(fields[0]));
          read_flip_bit.push_back(int'(fields[1]));
          read_flip_time.push_back(real'(fields[2]) * 1000.0);
          read_flip_done.push_back(1'b0);
          watch_reads[int'(fields[0])] = 0;
        end
      end
    end
    stage1.valid = 1'b0;
    stage2.valid = 1'b0;
  end

  // FPGA drive, sampled once per FPGA cycle where read data never lies
  real   fpga_windows_start [$];
  bit    fpga_drove = 1'b0;
  real   sram_windows_start [$];
  real   sram_windows_end [$];

  function automatic void check_overlap();
    foreach (fpga_windows_start[i])
      foreach (sram_windows_start[j]) begin
        real fpga_from = fpga_windows_start[i] + FPGA_PAD;
        real fpga_to = fpga_from + FPGA_PERIOD;
        real sram_from = sram_windows_start[j] + T_FLIGHT;
        real sram_to = sram_windows_end[j] + T_FLIGHT;
        // at the FPGA pad, then at the SRAM pins
        if ((fpga_from < sram_to && sram_from < fpga_to) ||
            (fpga_from + T_FLIGHT < sram_to - T_FLIGHT &&
             sram_from - T_FLIGHT < fpga_to + T_FLIGHT)) begin
          if (contentions < 10)
            $display("%0t ERROR sram %s: bus contention, FPGA drives from %0.1f ns, SRAM from %0.1f to %0.1f ns",
                     $time, NAME, fpga_windows_start[i], sram_windows_start[j], sram_windows_end[j]);
          contentions++;
          errors++;
          sram_windows_start.delete(j);
          sram_windows_end.delete(j);
          return;
        end
      end
  endfunction

  function automatic void prune(real now);
    while (fpga_windows_start.size() != 0 && fpga_windows_start[0] < now - 60.0)
      void'(fpga_windows_start.pop_front());
    while (sram_windows_start.size() != 0 && sram_windows_end[0] < now - 60.0) begin
      void'(sram_windows_start.pop_front());
      void'(sram_windows_end.pop_front());
    end
  endfunction

  // The FPGA launches on the falling edge of the SRAM clock at its pin.
  always @(negedge clk) begin
    automatic real cycle_start = $realtime;
    #3.3;
    if (!drive) begin
      fpga_drove = dq !== BUS_PULLED;
      if (fpga_drove) begin
        fpga_windows_start.push_back(cycle_start);
        check_overlap();
      end
    end
    prune($realtime);
  end

  // SRAM pipeline
  always @(posedge clk_in) begin
    logic [35:0] value;

    // write data two edges after its command
    if (stage2.valid && stage2.write) begin
      if (!fpga_drove && stage2.bw_n != 4'hF) begin
        if (undriven_writes < 10)
          $display("%0t ERROR sram %s: write data to word %0d not driven", $time, NAME,
                   stage2.addr);
        undriven_writes++;
        errors++;
      end
      value = mem[stage2.addr];
      for (int b = 0; b < 4; b++)
        if (!stage2.bw_n[b]) begin
          value[9 * b +: 9] = dq_in[9 * b +: 9];
        end
      mem[stage2.addr] = value;
      writes++;

      // stored bit errors
      if (flip_word.size() != 0) begin
        write_count[int'(stage2.addr)] = write_count.exists(int'(stage2.addr)) ?
                                         write_count[int'(stage2.addr)] + 1 : 1;
        foreach (flip_word[i])
          if (flip_word[i] == int'(stage2.addr) && flip_after[i] == write_count[flip_word[i]]) begin
            mem[stage2.addr][flip_bit[i]] = ~mem[stage2.addr][flip_bit[i]];
            $display("%0t sram %s: flipped bit %0d of word %0d", $time, NAME, flip_bit[i],
                     flip_word[i]);
          end
      end
    end

    // read data from tCO after this edge to tDOH after the next one
    if (read_before) drive <= #(T_DOH + T_FLIGHT) 1'b0;
    read_before = stage2.valid && !stage2.write;
    if (stage2.valid && !stage2.write) begin
      value = mem[stage2.addr];
      reads++;

      // flip one read of a word, and report the reads of watched words
      foreach (read_flip_word[i])
        if (!read_flip_done[i] && read_flip_word[i] == int'(stage2.addr) && $realtime >= read_flip_time[i]) begin
          value[read_flip_bit[i]] = ~value[read_flip_bit[i]];
          read_flip_done[i] = 1'b1;
          $display("%0t sram %s: bit %0d of word %0d flipped in this read only", $time, NAME,
                   read_flip_bit[i], read_flip_word[i]);
        end
      if (watch_reads.exists(int'(stage2.addr)) && watch_reads[int'(stage2.addr)] < 8) begin
        watch_reads[int'(stage2.addr)]++;
        $display("%0t sram %s: word %0d read", $time, NAME, stage2.addr);
      end
      sram_windows_start.push_back($realtime + T_CO);
      sram_windows_end.push_back($realtime + FPGA_PERIOD + T_DOH);
      check_overlap();
      read_value = value;
      drive_value <= #(T_CO + T_FLIGHT) read_value;
      drive <= #(T_CO + T_FLIGHT) 1'b1;
    end

    // classify the cycle, an idle cycle between opposite commands as a turnaround
    if (stage2.valid && stage2.write && measure)
      for (int b = 0; b < 4; b++)
        if (!stage2.bw_n[b]) ring_bytes[stage2.addr[18:14]]++;
    if (measure) begin
      cycles++;
      if (ce_n_in) begin
        gap++;
      end else begin
        if (!we_n_in != last_write) begin
          switches++;
          turnaround_cycles += gap;
        end else begin
          idle_cycles += gap;
        end
        gap = 0;
        last_write = !we_n_in;
        if (!we_n_in) write_cycles++;
        else read_cycles++;
      end
    end

    // take the command
    stage2 = stage1;
    stage1.valid = !ce_n_in;
    stage1.write = !we_n_in;
    stage1.addr = addr_in;
    stage1.bw_n = bw_n_in;
  end

  final
    $display("sram %s: %0d writes, %0d reads, %0d contentions, %0d undriven writes", NAME,
             writes, reads, contentions, undriven_writes);

endmodule
