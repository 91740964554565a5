// Sender engine types

package engine_pkg;

  typedef enum logic [1:0] {
    CLOSED      = 2'd0,
    SYN_SENT    = 2'd1,
    ESTABLISHED = 2'd2,
    HOLDOFF     = 2'd3
  } conn_state_t;

  typedef enum logic [1:0] {
    EV_RX      = 2'd0,
    EV_UPD     = 2'd1,
    EV_CMD     = 2'd2,
    EV_SERVICE = 2'd3
  } event_kind_t;

  // Descriptor forms that S2 chooses and S3 builds
  typedef enum logic [3:0] {
    DESC_RST_AT_ACK,
    DESC_ACK_AT_ACK,
    DESC_ACK_AT_MAX,
    DESC_RST_AT_MAX,
    DESC_RST_ACK_AT_MAX,
    DESC_RST_AT_UNA,
    DESC_RST_ACK_AT_NXT,
    DESC_SYN,
    DESC_HEADER,
    DESC_RESEND,
    DESC_PROBE,
    DESC_DATA
  } desc_form_t;

  localparam logic [16:0] WINDOW_LIMIT = 17'h1FFFF;
  localparam logic [10:0] MSS_LOCAL    = 11'd1460;
  localparam logic [10:0] MSS_DEFAULT  = 11'd536;
  localparam logic [10:0] MSS_FLOOR    = 11'd16;
  localparam logic [16:0] HEADER_BYTES = 17'd16;

  // ceil(1000 us / 1.024 us)
  localparam logic [11:0] RTO_INITIAL  = 12'd977;

  // Offsets are stream offsets, and the four 17-bit positions count bytes
  // above una_off, so that every comparison among them is unsigned. The
  // last FAST_BITS of the row are kept in distributed RAM, because S1
  // checks them: acknowledgment, sequence and window for a received
  // segment, timers and the segment pick for a service event.
  typedef struct packed {
    logic        synced;
    logic        rtt_on;
    logic [1:0]  rtt_phase;
    logic [1:0]  dup_acks;
    logic [31:0] una_off;
    logic [16:0] timed;
    logic [16:0] ssthresh;
    logic [16:0] bytes_acked;
    logic [16:0] saved_cwnd;
    logic [16:0] saved_ssthresh;
    logic [11:0] srtt;
    logic [11:0] rttvar;
    logic [11:0] rtt_time;
    conn_state_t state;
    logic        hdr_acked;
    logic        timer_on;
    logic        syn_retry;
    logic [16:0] sent;
    logic [16:0] backlog;
    logic [16:0] cwnd;
    logic [16:0] wnd;
    logic [11:0] rto;
    logic [16:0] flight;
    logic [10:0] mss;
    logic [31:0] una_seq;
    logic [31:0] rcv_nxt;
    logic [12:0] timer_start;
    logic [6:0]  coal_start;
    logic [3:0]  wscale;
  } row_t;

  localparam int ROW_BITS  = $bits(row_t);
  localparam int FAST_BITS = 2 + 3 + 4 * 17 + 12 + 17 + 11 + 32 + 32 + 13 + 7 + 4;

endpackage
