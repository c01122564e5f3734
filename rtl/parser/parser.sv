module parser
  import steer_pkg::*;
#(
  parameter int PORT       = 0,
  parameter int ALLOC_WAIT = 32
) (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic [15:0]   l2tp_port,
  input  logic          enable,
  // the reassembly unit makes the unfragmented length check
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]   max_frame_length,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]    reassembly_cell_limit,
  input  logic          l2tpv3_enable,
  input  logic [1:0]    l2tpv3_cookie_length,
  input  logic          l2tpv3_sublayer,
  input  logic [15:0]   l2tpv3_prefix,

  input  fifo_word_t    rx_word,
  input  logic          rx_valid,
  output logic          rx_ready,
  input  logic          rx_flush,

  output tag_request_t  tag_request,
  output logic          tag_request_valid,
  input  logic          tag_request_ready,
  input  grant_t        grant,
  input  logic          grant_valid,
  input  verdict_t      notice,
  input  logic          notice_valid,

  output end_report_t   end_report,
  output logic          end_valid,
  input  logic          end_ready,
  input  logic          end_answer_valid,
  input  logic          end_accepted,

  output buffer_write_t write,
  output logic          write_valid,
  input  logic          write_ready,
  input  cell_t         alloc_cell,
  input  logic          alloc_valid,
  output logic          alloc_take,
  output cell_t         link_cell,
  output cell_t         link_next,
  output logic          link_valid,

  output free_request_t free_request,
  output logic          free_valid,
  input  logic          free_ready,

  output fragment_request_t fragment_request,
  output logic          fragment_request_valid,
  input  logic          fragment_request_ready,
  input  fragment_answer_t fragment_answer,
  input  logic          fragment_answer_valid,
  output segment_report_t segment,
  output logic          segment_valid,
  input  logic          segment_ready,
  input  handoff_t      handoff,
  input  logic          handoff_complete,
  input  logic          segment_answer_valid,
  output logic          result_valid,
  output logic          result_refused,
  input  logic [7:0]    held_cells,

  output logic [15:0]   events,
  output logic          reassembly_request
);

  localparam logic [10:0] LIMIT_BYTES = 11'(FRAME_LIMIT);

  typedef enum logic [1:0] {
    RECEIVE_HUNT,
    RECEIVE_FRAME,
    RECEIVE_TAIL,
    RECEIVE_CLOSE
  } receive_state_t;

  // header states come first, so that every state below TAG consumes bytes
  typedef enum logic [4:0] {
    ETH_DESTINATION,
    ETH_ADDRESSES,
    ETH_SOURCE,
    ETH_TYPE,
    VLAN_TAG,
    PPPOE_HEADER,
    PPPOE_LENGTH,
    PPPOE_PROTOCOL,
    IP_LENGTH,
    IP_FRAGMENT,
    IP_PROTOCOL,
    IP_CHECKSUM,
    IP_SOURCE,
    IP_DESTINATION,
    IP_OPTIONS,
    UDP_PORTS,
    UDP_LENGTH,
    L2TP_FLAGS,
    L2TP_LENGTH,
    L2TP_IDS,
    L2TP_SEQUENCE,
    L2TP_OFFSET,
    L2TP_PAD,
    L2TPV3_SESSION,
    L2TPV3_COOKIE,
    L2TPV3_SUBLAYER,
    PPP_START,
    PPP_PROTOCOL,
    TAG,
    DROP,
    DONE
  } parse_state_t;

  typedef struct packed {
    frame_class_t frame_class;
    encap_t       encap;
    logic [5:0]   protocol;
    logic [15:0]  index;
    logic [95:0]  key;
    logic [9:0]   word;
    logic [1:0]   offset;
    logic         session;
    logic [10:0]  expected;
    logic         segment;
    logic         discard;
    entry_t       entry;
    logic         first;
    logic         more;
    logic [2:0]   pad;
  } start_record_t;

  typedef struct packed {
    logic [10:0] length;
    logic        bad;
    logic [9:0]  word;
  } finish_record_t;

  receive_state_t receive_state;
  parse_state_t   parse_state;

  // receive ring
  logic [31:0] ring [512];
  logic        ring_write;
  logic [9:0]  write_pointer;
  logic [9:0]  visible_pointer;
  logic [9:0]  frame_word;
  logic [9:0]  ring_free;
  logic        ring_room;
  logic [8:0]  ring_read_addr;
  logic [31:0] ring_read_data;

  // header byte window
  logic [7:0]  header_byte [16];
  logic [3:0]  head;
  logic [1:0]  slot;
  logic [1:0]  write_slot;
  logic [4:0]  fill;
  logic [4:0]  fill_next;
  logic        window_room;
  logic        ended;
  logic [7:0]  b0, b1, b2, b3;
  logic [7:0]  front_byte [4];
  logic [2:0]  front_count;
  logic [7:0]  ahead [8];
  logic [2:0]  step;
  logic [4:0]  fill_stepped;
  logic [4:0]  fill_added;
  logic [4:0]  fill_both;
  logic [2:0]  count_held;
  logic [2:0]  count_stepped;
  logic [2:0]  need;
  logic        in_header;
  logic        fire;
  logic        truncated;

  // receive side
  logic        take;
  logic [31:0] rx_data;
  logic        word_status;
  logic        word_start;
  logic        word_last;
  logic [2:0]  word_bytes;
  logic        begin_frame;
  logic        data_word;
  logic        abort;
  logic        disabled_start;
  logic        header_decided;
  logic        reset_hold;
  logic [1:0]  discards;
  logic        discard_owed;
  logic        status_taken;
  logic        finish;
  logic [5:0]  status_errors;

  // parse results
  logic [10:0]  position;
  logic [1:0]   vlans;
  logic [15:0]  udp_port;
  logic [47:0]  key;
  logic [95:0]  session_key;
  logic [15:0]  index;
  logic [15:0]  protocol;
  frame_class_t frame_class;
  encap_t       encap;
  logic [15:0]  pppoe_length;
  logic [3:0]   ip_version;
  logic [3:0]   ip_words;
  logic [15:0]  ip_total;
  logic [10:0]  ip_start;
  logic [11:0]  ip_end;
  logic         ip_ok;
  logic         ipv4;
  logic         ip_whole_ok;
  logic [15:0]  ip_payload_length;
  logic [10:0]  ip_header_end;
  logic         ip_later_ok;
  logic         fragment;
  logic         tunnel_fragment;
  logic         later_fragment;
  logic         more_fragments;
  logic [12:0]  fragment_offset;
  logic [15:0]  identification;
  logic [31:0]  ip_destination;

  // fragment request and answer
  logic         request_load;
  logic         requested;
  logic         awaiting;
  logic         answered;
  fragment_answer_t answer_held;
  fragment_answer_t answer;
  logic         finish_owed;
  logic         start_hold;
  logic         owed_push;
  logic         kept;
  logic [10:0]  header_length;
  logic         fragment_session;
  logic [2:0]   fragment_pad;
  logic         whole_first;
  logic [10:0]  segment_start;
  logic [10:0]  segment_expected;
  logic [10:0]  payload_bytes;
  logic [10:0]  ip_end_bytes;
  logic [3:0]   options_left;
  logic         l2tp_sequence;
  logic         l2tp_offset;
  logic [15:0]  pad_left;
  logic [2:0]   pad_need;
  logic [15:0]  pad_after;
  logic         drop_pfc;
  logic         pfc_truncated;
  logic         header_beyond;
  logic         protocol_beyond;

  // l2tpv3 over ip
  logic         l2tpv3_on;
  logic [1:0]   cookie_length;
  logic         sublayer;
  logic [15:0]  session_prefix;
  logic [15:0]  prefix_copy;
  logic [15:0]  port_copy;
  logic         begin_frame_held;
`ifndef SYNTHESIS
  logic [15:0]  port_at_start;
  logic [15:0]  prefix_at_start;
`endif
  logic         tunnel_protocol;
  logic         l2tpv3;
  encap_t       l2tp_encap;
  logic         session_zero;
  logic         session_outside;
  logic         cookie_more;
  logic [63:0]  cookie;
  logic         cookie_clear;
  logic         cookie_shift;
  logic [31:0]  cookie_word;
  logic [4:0]   l2tpv3_header;
  logic         l2tpv3_short;

  // frame bookkeeping for the end record
  logic         has_tag;
  logic         session;
  logic [10:0]  frame_length;
  logic         oversize;
  logic         under_limit;
  logic [10:0]  payload_start;
  logic [10:0]  expected;
  logic [11:0]  need_length;
  logic [10:0]  actual_length;
  logic         short_frame;
  logic         mac_error;

  // records to the store side
  logic           start_push;
  start_record_t  start_data;
  start_record_t  fragment_data;
  start_record_t  immediate_data;
  logic           decided;
  logic           plain_decided;
  start_record_t  start_head;
  logic         start_head_valid;
  logic         start_room;
  logic         start_pop;
  logic           finish_push;
  finish_record_t finish_data;
  finish_record_t finish_head;
  logic         finish_head_valid;
  logic         finish_room;
  logic         finish_pop;

  logic [15:0]  receive_events;
  logic [15:0]  store_events;

  logic         tag_session;
  frame_class_t tag_class;
  logic [10:0]  tag_expected;
  logic [11:0]  tag_need_length;
  logic         tag_inconsistent;

  // word classes
  assign word_status = rx_word.start && rx_word.last;
  assign word_start  = rx_word.start && !rx_word.last;
  assign word_last   = rx_word.last && !rx_word.start;
  assign word_bytes  = word_last ? {1'b0, rx_word.count} + 3'd1 : 3'd4;
  assign rx_data     = rx_word.data;

  assign in_header = parse_state < TAG;

  // the close state waits for the header decision with the status word in hand
  always_comb begin
    case (receive_state)
      RECEIVE_HUNT:  rx_ready = start_room && finish_room && ring_room && !start_hold;
      RECEIVE_FRAME: rx_ready = ring_room && window_room;
      RECEIVE_TAIL:  rx_ready = 1'b1;
      default:       rx_ready = 1'b0;
    endcase
    if (rx_flush && receive_state != RECEIVE_CLOSE)
      rx_ready = 1'b1;
    if (reset_hold)
      rx_ready = 1'b0;
  end

  // The port closes through a local flop, set at once by the core reset and
  // cleared a cycle after it, so the reset net does not feed the receive logic.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) reset_hold <= 1'b1;
    else reset_hold <= 1'b0;

  assign take         = rx_valid && rx_ready;
  assign begin_frame  = take && !rx_flush && receive_state == RECEIVE_HUNT && word_start && enable;
  assign disabled_start = take && !rx_flush && receive_state == RECEIVE_HUNT && word_start && !enable;
  assign data_word    = take && !rx_flush && receive_state == RECEIVE_FRAME && !rx_word.start;
  assign finish       = receive_state == RECEIVE_CLOSE && parse_state == DONE;

  // a status word without a last word before it ends the frame too (words lost to an overflow)
  assign status_taken = take && !rx_flush && word_status
                     && (receive_state == RECEIVE_FRAME || receive_state == RECEIVE_TAIL);

  // a flush, or a word out of the start, data, last, status order, ends the frame in progress
  always_comb begin
    abort = 1'b0;
    if (receive_state == RECEIVE_FRAME || receive_state == RECEIVE_TAIL) begin
      if (rx_flush)
        abort = 1'b1;
      else if (take && word_start)
        abort = 1'b1;
      else if (take && receive_state == RECEIVE_TAIL && !word_status)
        abort = 1'b1;
    end
  end

  // A frame aborted before its decision is a discard, and so is the frame whose start
  // word aborts it. Two discards in one cycle leave one owed for a later cycle.
  assign kept           = has_tag || requested || request_load;
  assign header_decided = kept || parse_state == DONE;

  always_comb begin
    discards = {1'b0, disabled_start};
    if (abort && !header_decided)
      discards = discards + 2'd1;
    if (abort && !rx_flush && take && word_start)
      discards = discards + 2'd1;
  end

  // a dropped frame is written too and its words are given back when it ends
  assign ring_write = begin_frame || (data_word && under_limit);

  // status errors in bit order (fcs, too long, too short, overflow, phy, alignment)
  always_ff @(posedge core_clk) begin
    if (status_taken)
      status_errors <= rx_word.data[16:11];
  end

  always_ff @(posedge core_clk) begin
    if (ring_write)
      ring[write_pointer[8:0]] <= rx_word.data;
  end

  always_ff @(posedge core_clk) begin
    ring_read_data <= ring[ring_read_addr];
  end

  // header window
  assign b0 = front_byte[0];
  assign b1 = front_byte[1];
  assign b2 = front_byte[2];
  assign b3 = front_byte[3];

  always_comb begin
    case (parse_state)
      ETH_TYPE, VLAN_TAG, PPPOE_LENGTH, PPPOE_PROTOCOL, IP_PROTOCOL, IP_CHECKSUM,
      L2TP_FLAGS, L2TP_LENGTH, L2TP_OFFSET, PPP_START, PPP_PROTOCOL:
        need = 3'd2;
      L2TP_PAD:
        need = pad_need;
      default:
        need = 3'd4;
    endcase
  end

  // a step uses the front bytes taken from the window in the cycle before, so that it starts
  // from flops; bytes appended in that cycle reach the front one cycle later
  assign fire      = in_header && front_count >= need;
  assign truncated = in_header && !fire && ended && fill < {2'b00, need} && fill == {2'b00, front_count};

  // the eight bytes from the head are read in parallel and the step picks among them last
  assign step         = fire ? need : 3'd0;

  // fill candidates are formed from flops and the input word, and fire and data_word select last
  assign fill_stepped  = fill - {2'b00, need};
  assign fill_added    = fill + {2'b00, word_bytes};
  assign fill_both     = fill + 5'({2'b00, word_bytes} - {2'b00, need});
  assign count_held    = (fill > 5'd4) ? 3'd4 : fill[2:0];
  assign count_stepped = (fill_stepped > 5'd4) ? 3'd4 : fill_stepped[2:0];

  // the window empties when the header is decided
  always_comb begin
    if (receive_state == RECEIVE_HUNT)
      fill_next = 5'd4;
    else if (!in_header)
      fill_next = 5'd0;
    else if (fire)
      fill_next = data_word ? fill_both : fill_stepped;
    else
      fill_next = data_word ? fill_added : fill;
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      ahead[k] = header_byte[4'(head + 4'(k))];
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++)
      front_byte[k] <= (receive_state == RECEIVE_HUNT) ? rx_data[8*k +: 8] : ahead[3'(k) + step];
  end

  // a frame cut inside a protocol field whose first byte is odd still counts as compressed
  always_comb begin
    pfc_truncated = 1'b0;
    if (front_count != 3'd0 && b0[0]) begin
      if (parse_state == PPPOE_PROTOCOL || parse_state == PPP_PROTOCOL)
        pfc_truncated = 1'b1;
      if (parse_state == PPP_START && b0 != 8'hFF)
        pfc_truncated = 1'b1;
    end
  end

  // the input word is written to the free slot in every cycle with room, and the slot advances
  // only when the word is taken
  assign write_slot = (receive_state == RECEIVE_HUNT) ? 2'd0 : slot;

  always_ff @(posedge core_clk) begin
    if (receive_state == RECEIVE_HUNT || window_room) begin
      for (int k = 0; k < 4; k++)
        header_byte[4 * write_slot + k] <= rx_data[8*k +: 8];
    end
  end

  // ip_ok is used in the IP_FRAGMENT step, where b2 and b3 hold the fragment offset; both length
  // compares come from flops and the offset selects between them last
  assign ip_whole_ok = ip_total >= 16'({ip_words, 2'b00}) + 16'd8;
  assign ip_later_ok = ip_total > 16'({ip_words, 2'b00});
  assign ip_ok = ip_version == 4'd4 && ip_words >= 4'd5
              && ((b2[4:0] != 5'd0 || b3 != 8'd0) ? ip_later_ok : ip_whole_ok);

  assign pad_after = pad_left - {13'd0, pad_need};

  // l2tpv3 over ip
  assign tunnel_protocol = b1 == IP_PROTOCOL_UDP || (b1 == IP_PROTOCOL_L2TPV3 && l2tpv3_on);
  assign l2tp_encap      = encap_t'(l2tpv3 ? ENCAP_L2TPV3 : ENCAP_L2TPV2);
  assign session_zero    = {b0, b1, b2, b3} == 32'd0;
  assign session_outside = {b0, b1} != session_prefix;
  assign session_key     = (encap == ENCAP_L2TPV3) ? {key[47:16], cookie} : {48'd0, key};

  // session ID, cookie, sublayer and the longer PPP header
  assign l2tpv3_header = 5'd8 + (cookie_length[1] ? 5'd8 : {2'b00, cookie_length[0], 2'b00})
                       + {2'b00, sublayer, 2'b00};

  // tag decision
  always_comb begin
    tag_session = encap != ENCAP_NONE;
    tag_class   = frame_class;
    if (tag_session && protocol[15])
      tag_class = CLASS_SESSION_CONTROL;
    else if (tag_session)
      tag_class = CLASS_SESSION_DATA;
    tag_expected    = 11'd0;
    tag_need_length = 12'd0;
    if (encap == ENCAP_PPPOE) begin
      tag_expected    = (pppoe_length > 16'd2049) ? 11'h7FF : 11'(pppoe_length - 16'd2);
      tag_need_length = {1'b0, position} + {1'b0, tag_expected};
    end else if (ipv4) begin
      tag_expected    = 11'(ip_end - {1'b0, position});
      tag_need_length = ip_end;
    end
    tag_inconsistent = ipv4 && header_beyond;
  end

  // A tunnel fragment asks the reassembly unit in its first cycle in TAG and stays there until
  // the answer. A first fragment whose PPP header parsed is session data when its headers from the
  // IP payload to the PPP payload fit the start offset; any other first fragment is kept whole
  // behind the pad that puts its IP payload on a word boundary.
  assign request_load     = parse_state == TAG && tunnel_fragment && !requested && !tag_inconsistent;
  assign header_length    = position - ip_header_end;
  assign fragment_session = !later_fragment && encap != ENCAP_NONE && header_length < 11'd64;
  assign fragment_pad     = 3'(4'd8 - {1'b0, ip_header_end[2:0]});

  always_ff @(posedge core_clk) begin
    if (request_load) begin
      fragment_request.key            <= {key[47:16], ip_destination, identification, l2tpv3};
      fragment_request.offset         <= fragment_offset;
      fragment_request.more           <= more_fragments;
      fragment_request.payload_length <= ip_payload_length;
      fragment_request.session        <= fragment_session;
      fragment_request.start_offset   <= fragment_session ? header_length[5:0] : {3'd0, fragment_pad};
      fragment_request.header_bytes   <= 7'(ip_header_end);
      // The tag fields are loaded without the session flag, which would otherwise be the reset
      // of about 120 flops. The store side takes them for session data only.
      fragment_request.tag.frame_class <= tag_class;
      fragment_request.tag.encap      <= encap;
      fragment_request.tag.protocol   <= protocol_code(protocol);
      fragment_request.tag.index      <= index;
      fragment_request.tag.key        <= session_key;
    end

    // the shared answer is taken in every cycle and kept from the cycle after its valid
    answer_held <= fragment_answer;
    if (answered)
      answer <= answer_held;
  end

  // A fragment aborted after its request still waits for the answer, so that its record keeps the
  // order of the records and a stored segment is reported. Its bad finish record is owed until the
  // start record goes in, and no frame starts before that.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      fragment_request_valid <= 1'b0;
      requested   <= 1'b0;
      awaiting    <= 1'b0;
      answered    <= 1'b0;
      finish_owed <= 1'b0;
      start_hold  <= 1'b0;
    end else begin
      answered <= fragment_answer_valid;
      if (fragment_request_valid && fragment_request_ready)
        fragment_request_valid <= 1'b0;
      if (request_load) begin
        fragment_request_valid <= 1'b1;
        requested <= 1'b1;
        awaiting  <= 1'b1;
      end
      if (answered)
        awaiting <= 1'b0;
      if (begin_frame)
        requested <= 1'b0;
      start_hold <= request_load || (start_hold && !decided);
      if (abort && !has_tag && (requested || request_load))
        finish_owed <= 1'b1;
      if (decided)
        finish_owed <= 1'b0;
    end
  end

  // a segment is the IP payload, or for a first fragment kept whole the frame up to its IP end
  assign whole_first      = !later_fragment && !fragment_request.session;
  assign payload_bytes    = (ip_payload_length[15:11] != 5'd0) ? 11'h7FF : ip_payload_length[10:0];
  assign ip_end_bytes     = ip_end[11] ? 11'h7FF : ip_end[10:0];
  assign segment_start    = whole_first ? 11'd0 : ip_header_end;
  assign segment_expected = whole_first ? ip_end_bytes : payload_bytes;

  // Every record is pushed in the cycle after its decision, from the registered decision and
  // the frame's fields, which do not change before the next frame's header. The abort of the
  // decision cycle then ends at a flop instead of the record FIFO.
  assign start_push = plain_decided || decided;
  assign start_data = decided ? fragment_data : immediate_data;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      plain_decided <= 1'b0;
      decided       <= 1'b0;
    end else begin
      plain_decided <= parse_state == TAG && !tunnel_fragment && !abort && !tag_inconsistent;
      decided       <= answered;
    end
  end

  // a fragment the unit does not take is a class 6 exception frame
  always_comb begin
    fragment_data.frame_class = CLASS_FRAGMENT;
    fragment_data.encap       = ENCAP_NONE;
    fragment_data.protocol    = PROTO_NONE;
    fragment_data.index       = 16'd0;
    fragment_data.key         = 96'd0;
    fragment_data.word        = frame_word;
    fragment_data.offset      = 2'd0;
    fragment_data.session     = 1'b0;
    fragment_data.expected    = segment_expected;
    fragment_data.segment     = answer.action == FRAGMENT_STORE;
    fragment_data.discard     = answer.action == FRAGMENT_DISCARD;
    fragment_data.entry       = answer.entry;
    fragment_data.first       = !later_fragment;
    fragment_data.more        = more_fragments;
    fragment_data.pad         = 3'd0;
    if (answer.action == FRAGMENT_STORE) begin
      fragment_data.session = 1'b1;
      fragment_data.pad     = whole_first ? fragment_pad : 3'd0;
      if (!whole_first) begin
        fragment_data.word   = frame_word + {1'b0, ip_header_end[10:2]};
        fragment_data.offset = ip_header_end[1:0];
      end
    end
  end

  // a frame that is not a tunnel fragment is pushed at once, and its record never depends on the unit
  always_comb begin
    immediate_data.frame_class = tag_class;
    immediate_data.encap       = encap;
    immediate_data.protocol    = tag_session ? protocol_code(protocol) : PROTO_NONE;
    immediate_data.index       = tag_session ? index : 16'd0;
    immediate_data.key         = tag_session ? session_key : 96'd0;
    immediate_data.word        = tag_session ? frame_word + {1'b0, position[10:2]} : frame_word;
    immediate_data.offset      = tag_session ? position[1:0] : 2'd0;
    immediate_data.session     = tag_session;
    immediate_data.expected    = tag_expected;
    immediate_data.segment     = 1'b0;
    immediate_data.discard     = 1'b0;
    immediate_data.entry       = '0;
    immediate_data.first       = 1'b0;
    immediate_data.more        = 1'b0;
    immediate_data.pad         = 3'd0;
  end

  // end record
  assign mac_error = status_errors != 6'd0;
  assign short_frame = {1'b0, frame_length} < need_length;

  always_comb begin
    actual_length = frame_length;
    if (session && frame_length - payload_start < expected)
      actual_length = frame_length - payload_start;
    else if (session)
      actual_length = expected;
  end

  assign owed_push   = decided && finish_owed;
  assign finish_push = (has_tag && (finish || abort)) || owed_push;

  assign finish_data.length = actual_length;
  assign finish_data.bad    = abort || owed_push || mac_error || short_frame || oversize;
  assign finish_data.word   = write_pointer;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      receive_state   <= RECEIVE_HUNT;
      parse_state     <= DONE;
      write_pointer   <= '0;
      visible_pointer <= '0;
      frame_word      <= '0;
      ring_room       <= 1'b0;
      head            <= '0;
      slot            <= '0;
      fill            <= '0;
      ended           <= 1'b0;
      front_count     <= '0;
      window_room     <= 1'b1;
      under_limit     <= 1'b1;
      position        <= '0;
      vlans           <= '0;
      options_left    <= '0;
      pad_left        <= '0;
      pad_need        <= '0;
      has_tag          <= 1'b0;
      frame_length    <= '0;
      oversize        <= 1'b0;
      drop_pfc        <= 1'b0;
      receive_events  <= '0;
      discard_owed    <= 1'b0;
    end else begin
      receive_events <= '0;
      receive_events[CNT_RX_DISCARDS] <= discards != 2'd0 || discard_owed;
      discard_owed <= discards == 2'd2 || (discard_owed && discards != 2'd0);
      ring_room <= 10'(write_pointer - ring_free) < 10'd509;

      // receive words
      if (begin_frame) begin
        receive_state   <= RECEIVE_FRAME;
        parse_state     <= ETH_DESTINATION;
        frame_word      <= write_pointer;
        write_pointer   <= write_pointer + 10'd1;
        visible_pointer <= write_pointer + 10'd1;
        head            <= '0;
        slot            <= 2'd1;
        fill            <= 5'd4;
        ended           <= 1'b0;
        position        <= '0;
        vlans           <= '0;
        has_tag          <= 1'b0;
        frame_length    <= 11'd4;
        oversize        <= 1'b0;
        under_limit     <= 1'b1;
      end

      if (data_word) begin
        if (ring_write) begin
          write_pointer <= write_pointer + 10'd1;
          frame_length  <= frame_length + {8'd0, word_bytes};
          under_limit   <= frame_length + {8'd0, word_bytes} < LIMIT_BYTES;
          if (!word_last)
            visible_pointer <= write_pointer + 10'd1;
        end else begin
          oversize <= 1'b1;
        end
        if (in_header)
          slot <= slot + 2'd1;
        if (word_last) begin
          ended         <= 1'b1;
          receive_state <= RECEIVE_TAIL;
        end
      end

      if (status_taken) begin
        ended         <= 1'b1;
        receive_state <= RECEIVE_CLOSE;
      end

      // one word is appended per cycle at most, so eight bytes now leave room for a word next cycle
      fill        <= fill_next;
      window_room <= !in_header || fill <= 5'd8;
      if (receive_state == RECEIVE_HUNT)
        front_count <= 3'd4;
      else
        front_count <= fire ? count_stepped : count_held;

      // header steps
      if (fire) begin
        head     <= head + {1'b0, need};
        position <= position + {8'd0, need};
      end

      if (truncated) begin
        drop_pfc    <= pfc_truncated;
        parse_state <= DROP;
      end else if (fire) begin
        case (parse_state)
          ETH_DESTINATION: parse_state <= ETH_ADDRESSES;
          ETH_ADDRESSES:   parse_state <= ETH_SOURCE;
          ETH_SOURCE:      parse_state <= ETH_TYPE;
          VLAN_TAG:        parse_state <= ETH_TYPE;

          ETH_TYPE: begin
            if ({b0, b1} == 16'h8100 || {b0, b1} == 16'h88A8 || {b0, b1} == 16'h9100) begin
              vlans <= vlans + 2'd1;
              if (vlans == 2'd2)
                parse_state <= TAG;
              else
                parse_state <= VLAN_TAG;
            end else if ({b0, b1} == 16'h8864) begin
              parse_state <= PPPOE_HEADER;
            end else if ({b0, b1} == 16'h0800) begin
              parse_state <= IP_LENGTH;
            end else begin
              parse_state <= TAG;
            end
          end

          PPPOE_HEADER: begin
            drop_pfc    <= 1'b0;
            if (b0 == 8'h11 && b1 == 8'h00)
              parse_state <= PPPOE_LENGTH;
            else
              parse_state <= DROP;
          end
          PPPOE_LENGTH: parse_state <= PPPOE_PROTOCOL;
          PPPOE_PROTOCOL: begin
            drop_pfc    <= b0[0];
            if (b0[0] || pppoe_length < 16'd2)
              parse_state <= DROP;
            else
              parse_state <= TAG;
          end

          IP_LENGTH: parse_state <= IP_FRAGMENT;
          IP_FRAGMENT: begin
            drop_pfc     <= 1'b0;
            options_left <= ip_words - 4'd5;
            if (ip_ok)
              parse_state <= IP_PROTOCOL;
            else
              parse_state <= DROP;
          end
          IP_PROTOCOL:
            if (tunnel_protocol)
              parse_state <= IP_CHECKSUM;
            else
              parse_state <= TAG;
          IP_CHECKSUM:    parse_state <= IP_SOURCE;
          IP_SOURCE:      parse_state <= IP_DESTINATION;
          IP_DESTINATION:
            if (options_left != 4'd0)
              parse_state <= IP_OPTIONS;
            else if (later_fragment)
              parse_state <= TAG;
            else if (l2tpv3)
              parse_state <= L2TPV3_SESSION;
            else
              parse_state <= UDP_PORTS;
          IP_OPTIONS: begin
            options_left <= options_left - 4'd1;
            if (options_left == 4'd1)
              if (later_fragment)
                parse_state <= TAG;
              else if (l2tpv3)
                parse_state <= L2TPV3_SESSION;
              else
                parse_state <= UDP_PORTS;
          end
          UDP_PORTS:
            if ({b2, b3} == udp_port)
              parse_state <= UDP_LENGTH;
            else
              parse_state <= TAG;
          UDP_LENGTH: parse_state <= L2TP_FLAGS;

          L2TP_FLAGS: begin
            if (b0[7] || b1[3:0] != 4'd2)
              parse_state <= TAG;
            else if (b0[6])
              parse_state <= L2TP_LENGTH;
            else
              parse_state <= L2TP_IDS;
          end
          L2TP_LENGTH: parse_state <= L2TP_IDS;
          L2TP_IDS: begin
            if (l2tp_sequence)
              parse_state <= L2TP_SEQUENCE;
            else if (l2tp_offset)
              parse_state <= L2TP_OFFSET;
            else
              parse_state <= PPP_START;
          end
          L2TP_SEQUENCE:
            if (l2tp_offset)
              parse_state <= L2TP_OFFSET;
            else
              parse_state <= PPP_START;
          L2TP_OFFSET: begin
            pad_left    <= {b0, b1};
            pad_need    <= ({b0, b1} >= 16'd4) ? 3'd4 : {1'b0, b1[1:0]};
            if ({b0, b1} == 16'd0)
              parse_state <= PPP_START;
            else
              parse_state <= L2TP_PAD;
          end
          L2TP_PAD: begin
            pad_left <= pad_after;
            pad_need <= (pad_after >= 16'd4) ? 3'd4 : {1'b0, pad_after[1:0]};
            if (pad_after == 16'd0)
              parse_state <= PPP_START;
          end

          // A first fragment too short for the whole header ends here as class 6, on lengths
          // alone, because the bytes after its IP payload may be padding or missing.
          L2TPV3_SESSION:
            if (session_zero || session_outside || l2tpv3_short)
              parse_state <= TAG;
            else if (cookie_length != COOKIE_NONE)
              parse_state <= L2TPV3_COOKIE;
            else if (sublayer)
              parse_state <= L2TPV3_SUBLAYER;
            else
              parse_state <= PPP_START;
          L2TPV3_COOKIE:
            if (!cookie_more) begin
              if (sublayer)
                parse_state <= L2TPV3_SUBLAYER;
              else
                parse_state <= PPP_START;
            end
          L2TPV3_SUBLAYER: parse_state <= PPP_START;

          PPP_START: begin
            drop_pfc <= 1'b0;
            if (b0 == 8'hFF && b1 == 8'h03) begin
              parse_state <= PPP_PROTOCOL;
            end else if (b0 == 8'hFF || b0[0]) begin
              drop_pfc    <= b0 != 8'hFF;
              parse_state <= DROP;
            end else begin
              parse_state <= TAG;
            end
          end
          PPP_PROTOCOL: begin
            drop_pfc    <= b0[0];
            if (b0[0])
              parse_state <= DROP;
            else
              parse_state <= TAG;
          end

          default: ;
        endcase
      end

      // decisions
      if (parse_state == TAG) begin
        if (tag_inconsistent) begin
          drop_pfc    <= 1'b0;
          parse_state <= DROP;
        end else if (!tunnel_fragment || answered) begin
          has_tag      <= 1'b1;
          parse_state <= DONE;
        end
      end

      if (parse_state == DROP) begin
        parse_state     <= DONE;
        receive_events[(drop_pfc && !protocol_beyond) ? CNT_PFC_DROPS : CNT_MALFORMED_DROPS] <= 1'b1;
      end

      // frame end
      if (finish) begin
        receive_state   <= RECEIVE_HUNT;
        visible_pointer <= has_tag ? write_pointer : frame_word;
        if (!has_tag)
          write_pointer <= frame_word;
        receive_events[CNT_RX_FRAMES]        <= 1'b1;
        receive_events[CNT_RX_FCS_ERRORS]    <= status_errors[0];
        receive_events[CNT_RX_LENGTH_ERRORS] <= status_errors[1] || status_errors[2];
        receive_events[CNT_RX_OVERFLOWS]     <= status_errors[3];
        receive_events[CNT_RX_PHY_ERRORS]    <= status_errors[4] || status_errors[5];
      end

      // an aborted frame is a discard before its decision and ends bad after its tag
      if (abort) begin
        receive_state <= RECEIVE_HUNT;
        parse_state   <= DONE;
        has_tag        <= 1'b0;
        if (kept) begin
          visible_pointer <= write_pointer;
        end else begin
          write_pointer   <= frame_word;
          visible_pointer <= frame_word;
        end
        receive_events[CNT_PFC_DROPS]       <= 1'b0;
        receive_events[CNT_MALFORMED_DROPS] <= 1'b0;
        receive_events[CNT_RX_FRAMES]       <= header_decided;
      end
    end
  end

  // captured header fields
  always_ff @(posedge core_clk) begin
    // The header end is compared with the IPv4 end at every step, so that the tag decision
    // starts from a flop. Only the last step before TAG matters, and it comes after IP_FRAGMENT.
    // An odd protocol byte that lies beyond the IPv4 end makes a malformed drop, not a PFC drop.
    if (fire)
      header_beyond <= 12'(position + {8'd0, need}) > ip_end;
    protocol_beyond <= ipv4 && {1'b0, position} >= ip_end;

    // from fields taken at IP_LENGTH, long before a fragment decision
    ip_payload_length <= ip_total - 16'({ip_words, 2'b00});
    ip_header_end     <= ip_start + 11'({ip_words, 2'b00});
    l2tpv3_short      <= l2tpv3 && tunnel_fragment && ip_payload_length < 16'(l2tpv3_header);

    // The UDP port and the session prefix, which every parser compares with header bytes, are
    // first copied into flops of this parser in every cycle but the one after a frame start, and
    // taken from the copy in that cycle, so a frame still uses the values of its start cycle.
    // The copy's own enable keeps the four parsers' copies apart, so that the compare stays near
    // its parser and not near the register file. Neither value is read before the copy is taken.
    begin_frame_held <= begin_frame;
    if (!begin_frame_held) begin
      port_copy   <= l2tp_port;
      prefix_copy <= l2tpv3_prefix;
    end
    if (begin_frame_held) begin
      udp_port       <= port_copy;
      session_prefix <= prefix_copy;
    end

    if (begin_frame) begin
      l2tpv3_on       <= l2tpv3_enable;
      cookie_length   <= l2tpv3_cookie_length;
      sublayer        <= l2tpv3_sublayer;
      l2tpv3          <= 1'b0;
      encap           <= ENCAP_NONE;
      frame_class     <= CLASS_OTHER;
      ipv4            <= 1'b0;
      tunnel_fragment <= 1'b0;
      later_fragment  <= 1'b0;
    end

    if (fire) begin
      case (parse_state)
        ETH_ADDRESSES: key[47:32] <= {b2, b3};
        ETH_SOURCE:    key[31:0]  <= {b0, b1, b2, b3};
        ETH_TYPE: begin
          if ({b0, b1} == 16'h8863)
            frame_class <= CLASS_PPPOE_DISCOVERY;
          else if ({b0, b1} == 16'h0806)
            frame_class <= CLASS_ARP;
          else
            frame_class <= CLASS_OTHER;
        end
        PPPOE_HEADER:   index <= {b2, b3};
        PPPOE_LENGTH:   pppoe_length <= {b0, b1};
        PPPOE_PROTOCOL: begin
          protocol <= {b0, b1};
          encap    <= ENCAP_PPPOE;
        end
        IP_LENGTH: begin
          ip_version <= b0[7:4];
          ip_words   <= b0[3:0];
          ip_total   <= {b2, b3};
          ip_start   <= position;
        end
        IP_FRAGMENT: begin
          fragment        <= b2[5] || b2[4:0] != 5'd0 || b3 != 8'd0;
          later_fragment  <= b2[4:0] != 5'd0 || b3 != 8'd0;
          more_fragments  <= b2[5];
          fragment_offset <= {b2[4:0], b3};
          identification  <= {b0, b1};
          ip_end   <= {1'b0, ip_start} + ((ip_total[15:11] != 5'd0) ? 12'h7FF : {1'b0, ip_total[10:0]});
          ipv4     <= ip_ok;
        end
        IP_PROTOCOL: begin
          tunnel_fragment <= tunnel_protocol && fragment;
          l2tpv3          <= b1 == IP_PROTOCOL_L2TPV3 && l2tpv3_on;
          if (tunnel_protocol && fragment)
            frame_class <= CLASS_FRAGMENT;
          else
            frame_class <= CLASS_OTHER;
          // only tunnel fragments go on past the protocol, to their key and headers
          if (!tunnel_protocol)
            later_fragment <= 1'b0;
        end
        IP_SOURCE:      key[47:16] <= {b0, b1, b2, b3};
        IP_DESTINATION: ip_destination <= {b0, b1, b2, b3};
        L2TP_FLAGS: begin
          if (tunnel_fragment)
            frame_class <= CLASS_FRAGMENT;
          else if (b0[7])
            frame_class <= CLASS_L2TP_CONTROL;
          else
            frame_class <= CLASS_OTHER;
          l2tp_sequence <= b0[3];
          l2tp_offset   <= b0[1];
        end
        L2TP_IDS: begin
          key[15:0] <= {b0, b1};
          index     <= {b2, b3};
        end
        L2TPV3_SESSION: begin
          index       <= {b2, b3};
          cookie_more <= cookie_length[1];
          if (session_zero && !tunnel_fragment)
            frame_class <= CLASS_L2TP_CONTROL;
        end
        L2TPV3_COOKIE: begin
          cookie_more <= 1'b0;
        end
        PPP_START: begin
          protocol <= {b0, b1};
          if (b0 != 8'hFF)
            encap <= l2tp_encap;
        end
        PPP_PROTOCOL: begin
          protocol <= {b0, b1};
          encap    <= l2tp_encap;
        end
        default: ;
      endcase
    end

    // The cookie is cleared and shifted a cycle after its step, from registered copies, so that
    // the 64 flops that feed the start record hang on flops instead of the step decision. The
    // record that reads it is pushed at least three cycles after the last cookie step.
    cookie_clear <= fire && parse_state == L2TPV3_SESSION;
    cookie_shift <= fire && parse_state == L2TPV3_COOKIE;
    cookie_word  <= {b0, b1, b2, b3};
    if (cookie_clear)
      cookie <= '0;
    else if (cookie_shift)
      cookie <= {cookie[31:0], cookie_word};

    // a fragment's finish record follows its answer, so its stored part is taken then
    if (parse_state == TAG) begin
      session       <= tag_session;
      payload_start <= position;
      expected      <= tag_expected;
      need_length   <= tag_need_length;
    end
    if (answered) begin
      session       <= answer_held.action == FRAGMENT_STORE;
      payload_start <= segment_start;
      expected      <= segment_expected;
    end
  end

  // records
  parser_fifo #(.WIDTH($bits(start_record_t)), .DEPTH(4), .STAGED(1'b1)) start_records (
    .clk        (core_clk),
    .reset      (core_reset),
    .push       (start_push),
    .push_data  (start_data),
    .pop        (start_pop),
    .head       (start_head),
    .head_valid (start_head_valid),
    .room       (start_room)
  );

  parser_fifo #(.WIDTH($bits(finish_record_t)), .DEPTH(4)) finish_records (
    .clk        (core_clk),
    .reset      (core_reset),
    .push       (finish_push),
    .push_data  (finish_data),
    .pop        (finish_pop),
    .head       (finish_head),
    .head_valid (finish_head_valid),
    .room       (finish_room)
  );

  parser_store #(.PORT(PORT), .ALLOC_WAIT(ALLOC_WAIT)) store (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .cell_limit        (reassembly_cell_limit),
    .held_cells        (held_cells),
    .start_valid       (start_head_valid),
    .start_pop         (start_pop),
    .start_class       (start_head.frame_class),
    .start_encap       (start_head.encap),
    .start_protocol    (start_head.protocol),
    .start_index       (start_head.index),
    .start_key         (start_head.key),
    .start_word        (start_head.word),
    .start_offset      (start_head.offset),
    .start_session     (start_head.session),
    .start_expected    (start_head.expected),
    .start_segment     (start_head.segment),
    .start_discard     (start_head.discard),
    .start_entry       (start_head.entry),
    .start_first       (start_head.first),
    .start_more        (start_head.more),
    .start_pad         (start_head.pad),
    .finish_valid      (finish_head_valid),
    .finish_pop        (finish_pop),
    .finish_length     (finish_head.length),
    .finish_bad        (finish_head.bad),
    .finish_word       (finish_head.word),
    .ring_addr         (ring_read_addr),
    .ring_data         (ring_read_data),
    .ring_visible      (visible_pointer),
    .ring_free         (ring_free),
    .tag_request       (tag_request),
    .tag_request_valid (tag_request_valid),
    .tag_request_ready (tag_request_ready),
    .grant             (grant),
    .grant_valid       (grant_valid),
    .notice            (notice),
    .notice_valid      (notice_valid),
    .end_report        (end_report),
    .end_valid         (end_valid),
    .end_ready         (end_ready),
    .end_answer_valid  (end_answer_valid),
    .end_accepted      (end_accepted),
    .write             (write),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .alloc_cell        (alloc_cell),
    .alloc_valid       (alloc_valid),
    .alloc_take        (alloc_take),
    .link_cell         (link_cell),
    .link_next         (link_next),
    .link_valid        (link_valid),
    .free_request      (free_request),
    .free_valid        (free_valid),
    .free_ready        (free_ready),
    .segment           (segment),
    .segment_valid     (segment_valid),
    .segment_ready     (segment_ready),
    .handoff           (handoff),
    .handoff_complete  (handoff_complete),
    .segment_answer_valid(segment_answer_valid),
    .result_valid      (result_valid),
    .result_refused    (result_refused),
    .events            (store_events),
    .reassembly_request(reassembly_request)
  );

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)
      events <= '0;
    else
      events <= receive_events | store_events;
  end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk) begin
    if (!core_reset)
      assert (!(discard_owed && discards == 2'd2)) else $error("parser %0d: a discard count was lost", PORT);
    // nothing of a fragment goes to the store side before its answer, and one request at a time
    if (!core_reset)
      assert (!(start_push && awaiting))
        else $error("parser %0d: a start record pushed while a fragment waits for its answer", PORT);
    if (!core_reset && fragment_answer_valid)
      assert (awaiting && !fragment_request_valid)
        else $error("parser %0d: a fragment answer without a request in flight", PORT);
    if (!core_reset && request_load)
      assert (!awaiting) else $error("parser %0d: a second fragment request before the answer", PORT);
    // the copies of the UDP port and the session prefix are taken a cycle after the frame start,
    // and every compare sees the values of the frame's start cycle
    if (!core_reset)
      assert (!(begin_frame_held && (begin_frame || parse_state == UDP_PORTS || parse_state == L2TPV3_SESSION)))
        else $error("parser %0d: a frame start or a compare in the cycle that takes the settings copy", PORT);
    if (!core_reset && parse_state == UDP_PORTS)
      assert (udp_port == port_at_start)
        else $error("parser %0d: UDP port %h compared, %h at the frame start", PORT, udp_port, port_at_start);
    if (!core_reset && parse_state == L2TPV3_SESSION)
      assert (session_prefix == prefix_at_start)
        else $error("parser %0d: session prefix %h compared, %h at the frame start", PORT, session_prefix, prefix_at_start);
  end

  always_ff @(posedge core_clk)
    if (begin_frame) begin
      port_at_start   <= l2tp_port;
      prefix_at_start <= l2tpv3_prefix;
    end
`endif

endmodule
