// Readout shared types

package readout_pkg;

  // board sizes
  localparam int LANES          = 8;
  localparam int PORTS          = 4;
  localparam int CONNS          = 32;
  localparam int CONNS_PER_PORT = 8;

  // ring layout
  localparam int RING_BITS      = 17;
  localparam int RING_BYTES     = 1 << RING_BITS;
  localparam int RING_WORD_BITS = RING_BITS - 3;
  localparam int ANCHOR_RESERVE = 2054;
  localparam int HEADROOM       = 6144;
  localparam int ANCHORS        = RING_BYTES / 1024;

  // record limits
  localparam int MIN_PAYLOAD    = 56;
  localparam int MAX_PAYLOAD    = 1024;
  localparam int MAX_RECORD     = MAX_PAYLOAD + 8;

  // SRAM word address: connection and word in its ring
  typedef logic [18:0] sram_addr_t;

  typedef struct packed {
    sram_addr_t  addr;
    logic [63:0] data;
    logic [7:0]  be;
    logic        last;
  } sram_wr_t;

  typedef struct packed {
    sram_addr_t  addr;
    logic [8:0]  words;
  } sram_rd_t;

  // router to engine: tail, or una and tail after a reset
  typedef struct packed {
    logic [2:0]  conn;
    logic        sync;
    logic [31:0] una;
    logic [31:0] tail;
  } ring_upd_t;

  // engine to router: new una
  typedef struct packed {
    logic [2:0]  conn;
    logic [31:0] una;
  } una_upd_t;

  typedef enum logic [2:0] {
    SEG_DATA = 3'd0,
    SEG_SYN  = 3'd1,
    SEG_ACK  = 3'd2,
    SEG_RST  = 3'd3,
    SEG_HDR  = 3'd4
  } seg_kind_t;

  // engine to stager
  typedef struct packed {
    logic [2:0]  conn;
    seg_kind_t   kind;
    logic [31:0] seq;
    logic [31:0] ack;
    logic        ack_flag;
    logic [10:0] len;
    logic [31:0] offset;
  } seg_desc_t;

  // parser to engine
  typedef struct packed {
    logic [2:0]  conn;
    logic        fin;
    logic        syn;
    logic        rst;
    logic        ack_flag;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic        mss_valid;
    logic [15:0] mss;
    logic        ws_valid;
    logic [3:0]  ws;
    logic [10:0] payload_len;
  } rx_seg_t;

  typedef enum logic [3:0] {
    CMD_ENABLE      = 4'd0,
    CMD_COALESCE    = 4'd1,
    CMD_RTO_MIN     = 4'd2,
    CMD_RTO_MAX     = 4'd3,
    CMD_HOLDOFF     = 4'd4,
    CMD_OUTAGE      = 4'd5,
    CMD_RETURN      = 4'd6,
    CMD_ABORT       = 4'd7
  } cmd_code_t;

  // gateway and supervisor to engine
  typedef struct packed {
    cmd_code_t   code;
    logic [2:0]  conn;
    logic [31:0] value;
  } engine_cmd_t;

  // per-port addresses seen by stager and parser
  typedef struct packed {
    logic [47:0] board_mac;
    logic [47:0] host_mac;
    logic [31:0] board_ip;
    logic [31:0] host_ip;
  } port_cfg_t;

  // even parity bit of a byte
  function automatic logic byte_parity(input logic [7:0] value);
    return ^value;
  endfunction

  function automatic logic [9:0] bin_to_gray10(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

endpackage
