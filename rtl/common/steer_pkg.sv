/* verilator lint_off UNUSEDPARAM */
package steer_pkg;

  // sizes
  localparam int ACCESS_PORTS = 4;
  localparam int WORKER_PORTS = 4;
  localparam int QUEUES       = 256;
  localparam int WINDOW       = 64;
  localparam int CELLS        = 2048;
  localparam int CELL_BYTES   = 64;
  localparam int CELL_WORDS   = 8;
  localparam int CONTEXTS     = 65536;
  localparam int FRAME_LIMIT  = 1600;
  localparam int TAG_BYTES    = 8;
  localparam int EPOCH_BITS   = 4;

  typedef logic [7:0]  queue_t;
  typedef logic [15:0] seq_t;
  typedef logic [10:0] cell_t;
  typedef logic [10:0] length_t;
  typedef logic [1:0]  port_t;
  typedef logic [EPOCH_BITS-1:0] epoch_t;

  // receive and transmit fifo word
  // start and last both set marks the status word that follows every frame
  typedef struct packed {
    logic [1:0]  count;
    logic        last;
    logic        start;
    logic [31:0] data;
  } fifo_word_t;

  typedef struct packed {
    logic [14:0] reserved;
    logic        alignment_error;
    logic        phy_error;
    logic        overflow;
    logic        too_short;
    logic        too_long;
    logic        fcs_error;
    logic [10:0] length;
  } rx_status_t;

  // tag fields
  localparam logic [1:0] TAG_VERSION = 2'd1;

  typedef enum logic [2:0] {
    CLASS_SESSION_DATA    = 3'd0,
    CLASS_SESSION_CONTROL = 3'd1,
    CLASS_PPPOE_DISCOVERY = 3'd2,
    CLASS_L2TP_CONTROL    = 3'd3,
    CLASS_ARP             = 3'd4,
    CLASS_OTHER           = 3'd5,
    CLASS_FRAGMENT        = 3'd6,
    CLASS_MALFORMED       = 3'd7
  } frame_class_t;

  typedef enum logic [1:0] {
    ENCAP_NONE   = 2'd0,
    ENCAP_PPPOE  = 2'd1,
    ENCAP_L2TPV2 = 2'd2,
    ENCAP_L2TPV3 = 2'd3
  } encap_t;

  localparam logic [5:0] PROTO_NONE   = 6'd0;
  localparam logic [5:0] PROTO_IPV4   = 6'd1;
  localparam logic [5:0] PROTO_IPV6   = 6'd2;
  localparam logic [5:0] PROTO_LCP    = 6'd3;
  localparam logic [5:0] PROTO_PAP    = 6'd4;
  localparam logic [5:0] PROTO_CHAP   = 6'd5;
  localparam logic [5:0] PROTO_IPCP   = 6'd6;
  localparam logic [5:0] PROTO_IPV6CP = 6'd7;
  localparam logic [5:0] PROTO_OTHER  = 6'd63;

  function automatic logic [5:0] protocol_code(input logic [15:0] protocol);
    case (protocol)
      16'h0021: return PROTO_IPV4;
      16'h0057: return PROTO_IPV6;
      16'hC021: return PROTO_LCP;
      16'hC023: return PROTO_PAP;
      16'hC223: return PROTO_CHAP;
      16'h8021: return PROTO_IPCP;
      16'h8057: return PROTO_IPV6CP;
      default:  return PROTO_OTHER;
    endcase
  endfunction

  // byte 0 of the tag is the first byte on the wire and sits in bits 7:0
  function automatic logic [63:0] pack_tag(
      input frame_class_t frame_class,
      input encap_t       encap,
      input logic         corrected,
      input queue_t       queue,
      input seq_t         seq,
      input logic [15:0]  index,
      input port_t        port,
      input logic [5:0]   protocol);
    logic [7:0] byte0;
    byte0 = {TAG_VERSION, frame_class, encap, corrected};
    return {8'h00, port, protocol, index[7:0], index[15:8], seq[7:0], seq[15:8],
            queue, byte0};
  endfunction

  // queue hash
  function automatic queue_t queue_hash(input logic [15:0] index, input logic [15:0] seed);
    logic [15:0] mixed;
    mixed = index ^ seed;
    return mixed[7:0] ^ mixed[15:8];
  endfunction

  // unit messages
  typedef struct packed {
    logic [95:0]  key;
    logic [15:0]  index;
    logic [5:0]   protocol;
    encap_t       encap;
    frame_class_t frame_class;
  } tag_request_t;

  typedef struct packed {
    logic   refused;
    queue_t queue;
    seq_t   seq;
  } grant_t;

  typedef struct packed {
    logic [95:0] key;
    logic [15:0] index;
    port_t       port;
    encap_t      encap;
    queue_t      queue;
    seq_t        seq;
  } lookup_request_t;

  typedef struct packed {
    logic   drop;
    logic   corrected;
    queue_t queue;
    seq_t   seq;
  } verdict_t;

  // A stored packet starts start_offset bytes into word 1 of its first cell, and its
  // chain holds chain_cells cells. An unfragmented frame has offset 0 and
  // cell_count(length) cells.
  typedef logic [5:0] start_offset_t;
  typedef logic [5:0] chain_cells_t;

  typedef struct packed {
    logic          bad;
    start_offset_t start_offset;
    chain_cells_t  chain_cells;
    length_t       length;
    cell_t         first_cell;
    queue_t        queue;
    seq_t          seq;
  } end_report_t;

  typedef struct packed {
    epoch_t        epoch;
    logic          corrected;
    start_offset_t start_offset;
    chain_cells_t  chain_cells;
    length_t       length;
    cell_t         first_cell;
    queue_t        queue;
    seq_t          seq;
  } descriptor_t;

  typedef struct packed {
    logic [5:0] count;
    cell_t      first_cell;
  } free_request_t;

  typedef struct packed {
    logic [71:0] data;
    logic [13:0] addr;
  } buffer_write_t;

  function automatic logic [5:0] cell_count(input length_t length);
    return 6'((12'(length) + 12'd63) >> 6);
  endfunction

  // packet buffer word sideband
  localparam int WORD_FRAME_END   = 64;
  localparam int WORD_COUNT       = 65;
  localparam int WORD_SEGMENT_END = 68;

  // reassembly unit
  localparam int REASSEMBLY_ENTRIES     = 32;
  localparam int REASSEMBLY_OWN_ENTRIES = 4;
  localparam int REASSEMBLY_SEGMENTS    = 8;

  typedef logic [4:0] entry_t;

  typedef enum logic [1:0] {
    FRAGMENT_STORE   = 2'd0,
    FRAGMENT_WHOLE   = 2'd1,
    FRAGMENT_DISCARD = 2'd2
  } fragment_action_t;

  // The tag fields, session flag, start offset and header bytes are those of a
  // first fragment and are ignored for a later one.
  typedef struct packed {
    tag_request_t  tag;
    logic [6:0]    header_bytes;
    start_offset_t start_offset;
    logic          session;
    logic [15:0]   payload_length;
    logic          more;
    logic [12:0]   offset;
    logic [80:0]   key;
  } fragment_request_t;

  typedef struct packed {
    entry_t           entry;
    fragment_action_t action;
  } fragment_answer_t;

  typedef struct packed {
    logic         limit;
    logic         bad;
    chain_cells_t count;
    cell_t        last_cell;
    cell_t        first_cell;
    entry_t       entry;
  } segment_report_t;

  typedef struct packed {
    tag_request_t  tag;
    logic          session;
    start_offset_t start_offset;
    chain_cells_t  chain_cells;
    length_t       length;
    cell_t         first_cell;
  } handoff_t;

  // context layout, data bit positions of the 135-bit context
  localparam int CTX_VALID       = 0;
  localparam int CTX_ENCAP       = 1;
  localparam int CTX_PORT        = 3;
  localparam int CTX_FLAGS       = 5;
  localparam int CTX_KEY         = 12;
  localparam int CTX_FRAME_COUNT = 108;
  localparam int CTX_LAST_SEEN   = 124;
  localparam int CTX_DATA_BITS   = 135;
  localparam int CTX_CODE_BITS   = 144;
  localparam int CTX_FLAG_ANY_PORT = 0;

  typedef struct packed {
    logic [WORKER_PORTS-1:0][47:0] worker_source;
    logic [WORKER_PORTS-1:0][47:0] worker_destination;
    logic [15:0]  l2tpv3_prefix;
    logic [3:0]   l2tpv3_enable;
    logic [3:0][1:0] l2tpv3_cookie_length;
    logic [3:0]   l2tpv3_sublayer;
    logic [7:0]   reassembly_cell_limit;
    logic [10:0]  port_share;
    logic [15:0]  steer_ethertype;
    logic [7:0]   hole_timeout;
    logic [15:0]  hash_seed;
    queue_t       exception_queue;
    logic [15:0]  l2tp_port;
    logic [10:0]  max_frame_length;
    logic [3:0]   access_enable;
    logic [3:0]   worker_enable;
    logic         tagger_pause;
  } config_t;

  typedef struct packed {
    logic [31:0] rate;
    logic [31:0] seed;
    logic [7:0]  bit_b;
    logic [7:0]  bit_a;
    logic        continuous;
    logic        target_write;
    logic [1:0]  mode;
  } injector_config_t;

  localparam logic [1:0] INJECT_OFF    = 2'd0;
  localparam logic [1:0] INJECT_ONE    = 2'd1;
  localparam logic [1:0] INJECT_TWO    = 2'd2;
  localparam logic [1:0] INJECT_RANDOM = 2'd3;

  // l2tpv3 over ip
  localparam logic [7:0] IP_PROTOCOL_UDP    = 8'd17;
  localparam logic [7:0] IP_PROTOCOL_L2TPV3 = 8'd115;

  // cookie length codes of L2TPV3_CONTROL
  localparam logic [1:0] COOKIE_NONE  = 2'd0;
  localparam logic [1:0] COOKIE_FOUR  = 2'd1;
  localparam logic [1:0] COOKIE_EIGHT = 2'd2;

  // counter numbers
  localparam int COUNTERS = 128;

  localparam int CNT_ACCESS_BASE        = 0;
  localparam int CNT_ACCESS_STRIDE      = 16;
  localparam int CNT_RX_FRAMES          = 0;
  localparam int CNT_RX_FCS_ERRORS      = 1;
  localparam int CNT_RX_LENGTH_ERRORS   = 2;
  localparam int CNT_RX_OVERFLOWS       = 3;
  localparam int CNT_RX_PHY_ERRORS      = 4;
  localparam int CNT_RX_CLOCK_LOSSES    = 5;
  localparam int CNT_PPPOE_FRAMES       = 6;
  localparam int CNT_L2TP_FRAMES        = 7;
  localparam int CNT_EXCEPTION_FRAMES   = 8;
  localparam int CNT_FRAGMENTS          = 9;
  localparam int CNT_PFC_DROPS          = 10;
  localparam int CNT_MALFORMED_DROPS    = 11;
  localparam int CNT_REFUSED            = 12;
  localparam int CNT_STALE_END_REPORTS  = 13;
  localparam int CNT_NO_CELL_DROPS      = 14;
  localparam int CNT_RX_DISCARDS        = 15;

  localparam int CNT_WORKER_BASE        = 64;
  localparam int CNT_WORKER_STRIDE      = 8;
  localparam int CNT_TX_FRAMES          = 0;
  localparam int CNT_STALE_EPOCH        = 1;
  localparam int CNT_TAIL_DROPS         = 2;
  localparam int CNT_FENCE_DISCARDS     = 3;
  localparam int CNT_PAUSE_FRAMES       = 4;
  localparam int CNT_WORKER_RX_DISCARDS = 5;
  localparam int CNT_TX_UNDERRUNS       = 6;
  localparam int CNT_WORKER_RX_CLOCK_LOSSES = 7;

  localparam int CNT_LOOKUP_BASE        = 96;
  localparam int CNT_LOOKUPS            = 0;
  localparam int CNT_CORRECTED          = 1;
  localparam int CNT_UNCORRECTABLE      = 2;
  localparam int CNT_KEY_MISMATCHES     = 3;
  localparam int CNT_INVALID_CONTEXTS   = 4;
  localparam int CNT_INJECTED           = 5;
  localparam int CNT_SCRUB_CORRECTED    = 6;
  localparam int CNT_SCRUB_UNCORRECTABLE = 7;

  localparam int CNT_WINDOW_BASE        = 112;
  localparam int CNT_RELEASED           = 0;
  localparam int CNT_DROPPED_RELEASES   = 1;
  localparam int CNT_HOLE_TIMEOUTS      = 2;
  localparam int CNT_VERDICT_DROPS      = 3;
  localparam int CNT_LATE_VERDICTS      = 4;

  // outer fragment reassembly, counters 104 + p, 108 + p, 117 to 119, 120 + p and 124
  localparam int CNT_REASSEMBLY_FRAGMENTS   = 104;
  localparam int CNT_REASSEMBLED            = 108;
  localparam int CNT_REASSEMBLY_TIMEOUTS    = 117;
  localparam int CNT_REASSEMBLY_ORDER_DROPS = 118;
  localparam int CNT_REASSEMBLY_LIMIT_DROPS = 119;
  localparam int CNT_REASSEMBLY_DROPS       = 120;
  localparam int CNT_REASSEMBLY_EXPIRED_FRAGMENTS = 124;
  // four full-size datagrams of 32 cells, as many as a port's own entries, and
  // the share that then fills the packet buffer budget exactly
  localparam int REASSEMBLY_CELL_LIMIT_MAX  = 128;
  localparam int PORT_SHARE_RESET           = 294;

  // bits of a parser's reassembly events
  localparam int RE_FRAGMENT    = 0;
  localparam int RE_REASSEMBLED = 1;
  localparam int RE_DROP        = 2;
  localparam int RE_TIMEOUT     = 3;
  localparam int RE_ORDER       = 4;
  localparam int RE_LIMIT       = 5;
  localparam int RE_EXPIRED     = 6;

  typedef enum logic [2:0] {
    ACT_NONE,
    ACT_OPEN,
    ACT_APPEND,
    ACT_LAST,
    ACT_DISCARD,
    ACT_DROP,
    ACT_DROP_NEW
  } reassembly_action_t;

endpackage
/* verilator lint_on UNUSEDPARAM */
