// Front-end cable model

`timescale 1ns/1ps

module frontend_model
  import tb_pkg::*;
#(
  parameter int  CABLE = 0,
  parameter real THROTTLE_DELAY_NS = 20000.0
) (
  output logic       fclk,
  output logic [3:0] lane,
  input  wire        throttle
);

  localparam string SIDE = CABLE == 0 ? "l" : "r";

  // character kinds in the send queue
  localparam int CHAR_DATA = 0;
  localparam int CHAR_K = 1;
  localparam int CHAR_VIOLATION = 2;

  string outdir;
  real   ppm;
  real   bit_time;
  real   settle_ns;

  int    lane_file [4];
  bit    lane_eof [4];
  int    chars [4][$];
  bit    in_fragment [4];
  int    fragment_chars [4][$];
  logic  rd_pos [4];
  logic [9:0] shift [4];
  int    bit_index;

  wire   throttle_seen;
  bit    hold_fragments = 1'b0;
  bit    clock_stopped = 1'b0;

  int    idles_after [4];
  int    since_end [4];
  bit    in_body [4];
  longint data_chars;
  int    fragments_sent [4];
  int    throttle_holds;
  int    restarted;
  int    pulls_done;

  // pulls: at time, for time, cut
  real   pull_at [$];
  real   pull_for [$];
  bit    pull_cut [$];

  initial begin
    string text, items[$];
    longint fields[$];

    if (!$value$plusargs("outdir=%s", outdir)) outdir = ".";
    ppm = CABLE == 0 ? 100.0 : -100.0;
    if ($value$plusargs({"ppm_dclk_", SIDE, "=%s"}, text)) ppm = text.atoreal();
    settle_ns = 20000.0;
    if ($value$plusargs("fe_settle_us=%s", text)) settle_ns = text.atoreal() * 1000.0;
    bit_time = 2.5 / (1.0 + ppm * 1.0e-6);

    // collect this cable's pulls
    if ($value$plusargs("cable_pull=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i]) begin
        automatic string cable_name = items[i].substr(0, 0);
        void'(split_fields(items[i].substr(2, items[i].len() - 1), fields));
        if (cable_name.tolower() == SIDE && fields.size() >= 2) begin
          pull_at.push_back(real'(fields[0]) * 1000.0);
          pull_for.push_back(real'(fields[1]) * 1000.0);
          pull_cut.push_back(fields.size() >= 3 && fields[2] != 0);
        end
      end
    end

    for (int k = 0; k < 4; k++) begin
      automatic string name = $sformatf("%s/lane%0d.txt", outdir, 4 * CABLE + k);
      lane_file[k] = $fopen(name, "r");
      if (lane_file[k] == 0) $fatal(1, "frontend %s: cannot open %s", SIDE, name);
      lane_eof[k] = 1'b0;
      since_end[k] = 1000;
      in_body[k] = 1'b0;
      rd_pos[k] = 1'b0;
      in_fragment[k] = 1'b0;
      fragments_sent[k] = 0;
    end
    $display("frontend %s: lanes %0d-%0d from %s, %0.1f ppm", SIDE, 4 * CABLE, 4 * CABLE + 3,
             outdir, ppm);
  end

  // Delay the throttle as a transport delay, so that the front end reacts
  // to every change 20 us late, short pulses included.
  delay_line #(.WIDTH(1), .DELAY(THROTTLE_DELAY_NS)) u_throttle_delay (
    .in(throttle === 1'b1), .out(throttle_seen)
  );

  // read the next fragment line of a lane into its queue
  function automatic void load_line(int k);
    string line, tokens[$];
    int    start;
    int    idles;
    bit    violations [int];
    bit    no_end;
    string hex;

    if (lane_eof[k] || $feof(lane_file[k])) begin
      lane_eof[k] = 1'b1;
      return;
    end
    line = "";
    if ($fgets(line, lane_file[k]) == 0) begin
      lane_eof[k] = 1'b1;
      return;
    end

    // split on blanks
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte c = i < line.len() ? line.getc(i) : 8'h20;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (start >= 0) tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
    if (tokens.size() == 0) return;
    if (tokens.size() < 2) $fatal(1, "frontend %s: lane %0d: bad line '%s'", SIDE, k, line);

    idles = tokens[0].atoi();
    hex = tokens[1];
    violations.delete();
    no_end = 1'b0;
    for (int i = 2; i < tokens.size(); i++) begin
      if (tokens[i] == "N") no_end = 1'b1;
      else if (tokens[i].getc(0) == "V") violations[tokens[i].substr(1, tokens[i].len() - 1).atoi()] = 1'b1;
      else $fatal(1, "frontend %s: lane %0d: bad token '%s'", SIDE, k, tokens[i]);
    end
    if (hex.len() % 2 != 0) $fatal(1, "frontend %s: lane %0d: odd hex length", SIDE, k);

    for (int i = 0; i < idles; i++) chars[k].push_back((CHAR_K << 8) | K28_5);
    chars[k].push_back((CHAR_K << 8) | K27_7);
    for (int i = 0; i < hex.len() / 2; i++) begin
      int value = hex.substr(2 * i, 2 * i + 1).atohex();
      chars[k].push_back(violations.exists(i) ? (CHAR_VIOLATION << 8) : value);
    end
    if (!no_end) chars[k].push_back((CHAR_K << 8) | K29_7);
  endfunction

  // take the next character of a lane and encode it
  function automatic logic [9:0] next_char(int k);
    int item;

    if (chars[k].size() == 0) load_line(k);

    // hold a fragment start while throttled or while a pull is pending
    if (chars[k].size() == 0 ||
        (chars[k][0] == ((CHAR_K << 8) | K27_7) && (throttle_seen || hold_fragments))) begin
      if (chars[k].size() != 0 && throttle_seen) throttle_holds++;
      item = (CHAR_K << 8) | K28_5;
    end else begin
      item = chars[k].pop_front();
    end

    // Keep the fragment until eight idles have followed it, because the
    // receiver commits a fragment only when its clock has run that long
    // after the end character.
    if (item == ((CHAR_K << 8) | K27_7)) begin
      fragment_chars[k] = {item};
      in_fragment[k] = 1'b1;
      idles_after[k] = 0;
    end else if (in_fragment[k] && item == ((CHAR_K << 8) | K28_5)) begin
      idles_after[k]++;
      if (idles_after[k] == 8) begin
        in_fragment[k] = 1'b0;
        fragments_sent[k]++;
      end
    end else if (in_fragment[k]) begin
      fragment_chars[k].push_back(item);
      idles_after[k] = 0;
    end

    // track the commit point of the last fragment for a pull inside a fragment
    if (item == ((CHAR_K << 8) | K27_7)) in_body[k] = 1'b1;
    if (item == ((CHAR_K << 8) | K29_7)) begin
      in_body[k] = 1'b0;
      since_end[k] = 0;
    end else if (since_end[k] < 1000) begin
      since_end[k]++;
    end
    if ((item >> 8) == CHAR_DATA) data_chars++;

    case (item >> 8)
      CHAR_K:         return encode_8b10b(item[7:0], 1'b1, rd_pos[k]);
      CHAR_VIOLATION: return violation_code(rd_pos[k]);
      default:        return encode_8b10b(item[7:0], 1'b0, rd_pos[k]);
    endcase
  endfunction

  // Put back a fragment that a pull cut, from its start character, so that
  // the lane stream loses nothing.
  function automatic void restart_fragment(int k);
    if (!in_fragment[k]) return;
    for (int i = fragment_chars[k].size() - 1; i >= 0; i--)
      chars[k].push_front(fragment_chars[k][i]);
    in_fragment[k] = 1'b0;
    in_body[k] = 1'b0;
    restarted++;
  endfunction

  // Cut only where no lane ended a fragment within the last eight
  // characters, so that no fragment is both committed and sent again.
  function automatic bit cut_point();
    bit any_inside = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (since_end[k] < 8) return 1'b0;
      if (in_body[k]) any_inside = 1'b1;
    end
    return any_inside;
  endfunction

  function automatic bit all_idle();
    for (int k = 0; k < 4; k++)
      if (in_fragment[k]) return 1'b0;
    return 1'b1;
  endfunction

  // bit clock: data at each bit edge, forwarded clock a half bit later
  initial begin
    real start_time;
    longint unsigned n;

    fclk = 1'b0;
    lane = 4'b0;
    bit_index = 10;
    n = 0;
    #0.001;
    start_time = $realtime;
    forever begin
      real due;

      // start a pull at a character boundary
      if (bit_index == 10 && pull_at.size() != 0 && $realtime >= pull_at[0]) begin
        if (!pull_cut[0]) hold_fragments = 1'b1;
        if (pull_cut[0] ? cut_point() : all_idle()) begin
          automatic real stop_for = pull_for.pop_front();
          hold_fragments = 1'b1;
          void'(pull_at.pop_front());
          void'(pull_cut.pop_front());
          for (int k = 0; k < 4; k++) restart_fragment(k);
          clock_stopped = 1'b1;
          lane = 4'b0;
          $display("%0t frontend %s: forwarded clock stopped for %0.1f us, %0d fragments cut so far",
                   $time, SIDE, stop_for / 1000.0, restarted);
          #(stop_for);
          clock_stopped = 1'b0;
          $display("%0t frontend %s: forwarded clock restarted", $time, SIDE);
          pulls_done++;
          start_time = $realtime;
          n = 0;
          fork
            begin
              #(settle_ns);
              hold_fragments = 1'b0;
            end
          join_none
        end
      end

      // next bit on every lane
      if (bit_index == 10) begin
        for (int k = 0; k < 4; k++) shift[k] = next_char(k);
        bit_index = 0;
      end
      for (int k = 0; k < 4; k++) lane[k] = shift[k][bit_index];
      bit_index++;

      due = start_time + (real'(n) + 0.5) * bit_time;
      #(due - $realtime);
      fclk = ~fclk;
      n++;
      due = start_time + real'(n) * bit_time;
      #(due - $realtime);
    end
  end

  final
    $display("frontend %s: fragments sent %0d %0d %0d %0d, idles for throttle %0d, pulls %0d, restarted %0d",
             SIDE, fragments_sent[0], fragments_sent[1], fragments_sent[2], fragments_sent[3],
             throttle_holds, pulls_done, restarted);

endmodule
