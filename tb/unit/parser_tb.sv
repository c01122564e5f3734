`timescale 1ns/1ps

module parser_tb;
  import steer_pkg::*;

  localparam int PORT = 2;
  localparam int POOL = CELLS;
  localparam logic [15:0] L2TP_PORT = 16'd1701;
  localparam int STORE_STATE = 3;

  typedef enum int {GOOD_TAG, DROP_PFC, DROP_MALFORMED, NO_TAG} outcome_t;
  typedef enum int {ANSWER_RANDOM, ANSWER_ACCEPTED, ANSWER_STALE} answer_t;

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  always #5.5555 core_clk = ~core_clk;

  fifo_word_t    rx_word;
  logic          rx_valid = 1'b0;
  logic          rx_ready;
  logic          rx_flush = 1'b0;
  tag_request_t  tag_request;
  logic          tag_request_valid;
  logic          tag_request_ready = 1'b0;
  grant_t        grant = '0;
  logic          grant_valid = 1'b0;
  verdict_t      notice = '0;
  logic          notice_valid = 1'b0;
  end_report_t   end_report;
  logic          end_valid;
  logic          end_ready = 1'b0;
  logic          end_answer_valid = 1'b0;
  logic          end_accepted = 1'b0;
  buffer_write_t write;
  logic          write_valid;
  logic          write_ready = 1'b0;
  cell_t         alloc_cell = '0;
  logic          alloc_valid = 1'b0;
  logic          alloc_take;
  cell_t         link_cell;
  cell_t         link_next;
  logic          link_valid;
  free_request_t free_request;
  logic          free_valid;
  logic          free_ready = 1'b0;
  logic [15:0]   events;
  logic          enable = 1'b1;
  logic          reassembly_request;
  fragment_request_t fragment_request;
  logic          fragment_request_valid;
  logic          fragment_request_ready;
  fragment_answer_t fragment_answer;
  logic          fragment_answer_valid;
  segment_report_t segment;
  logic          segment_valid;
  logic          segment_ready;
  handoff_t      handoff;
  logic          handoff_complete;
  logic          segment_answer_valid;
  logic          result_valid;
  logic          result_refused;
  logic [7:0]    held_cells;
  logic [10:0]   max_frame_length = 11'd1600;
  logic [7:0]    reassembly_cell_limit = 8'(REASSEMBLY_CELL_LIMIT_MAX);
  logic          l2tpv3_enable = 1'b0;
  logic [1:0]    l2tpv3_cookie_length = 2'd0;
  logic          l2tpv3_sublayer = 1'b0;
  logic [15:0]   l2tpv3_prefix = 16'd0;
  logic [15:0]   l2tp_port = L2TP_PORT;

  parser #(.PORT(PORT)) dut (
    .core_clk, .core_reset, .l2tp_port, .enable, .max_frame_length, .reassembly_cell_limit,
    .l2tpv3_enable, .l2tpv3_cookie_length, .l2tpv3_sublayer, .l2tpv3_prefix,
    .rx_word, .rx_valid, .rx_ready, .rx_flush,
    .tag_request, .tag_request_valid, .tag_request_ready, .grant, .grant_valid,
    .notice, .notice_valid,
    .end_report, .end_valid, .end_ready, .end_answer_valid, .end_accepted,
    .write, .write_valid, .write_ready, .alloc_cell, .alloc_valid, .alloc_take,
    .link_cell, .link_next, .link_valid,
    .free_request, .free_valid, .free_ready,
    .fragment_request, .fragment_request_valid, .fragment_request_ready, .fragment_answer, .fragment_answer_valid,
    .segment, .segment_valid, .segment_ready, .handoff, .handoff_complete, .segment_answer_valid,
    .result_valid, .result_refused, .held_cells,
    .events, .reassembly_request
  );

  typedef class datagram_t;

  // frames and what each should do
  class frame_t;
    string        name;
    byte unsigned data [$];
    logic [5:0]   errors;
    outcome_t     outcome;
    frame_class_t frame_class;
    encap_t       encap;
    logic [5:0]   protocol;
    logic [15:0]  index;
    logic [95:0]  key;
    int           payload_start;
    int           payload_length;
    bit           short_frame;
    bit           refuse;
    bit           drop_notice;
    int           notice_delay;
    int           starve_after = -1;
    int           flush_at = -1;
    bit           flush_late;
    bit           abandon;
    int           cut_at = -1;
    bit           lost;
    bit           disabled;
    answer_t      answer;
    int           ip_start;
    bit           datagram;

    // an outer fragment: its place in its datagram, the answer it should get and its segment
    datagram_t        owner;
    bit               request;
    int               fragment_first;
    int               fragment_length;
    bit               fragment_more;
    fragment_action_t fragment_action;
    datagram_t        completes;
    byte unsigned     segment_bytes [$];
    bit               expect_limit;
    bit               starved;
    int               entry = -1;
    bit               answered;
    handoff_t         handoff;
    bit               handed_off;

    bit           granted;
    queue_t       queue;
    seq_t         seq;
    bit           notice_effective;
    cell_t        cells [$];
    bit           failed;

    function void put8(int value);
      data.push_back(8'(value));
    endfunction

    function void put16(int value);
      put8(value >> 8);
      put8(value);
    endfunction

    function void put32(logic [31:0] value);
      put16(int'(value[31:16]));
      put16(int'(value[15:0]));
    endfunction

    function void put_mac(logic [47:0] value);
      for (int k = 5; k >= 0; k--)
        put8(int'(value[8*k +: 8]));
    endfunction

    function void put_random(int count);
      for (int k = 0; k < count; k++)
        put8(int'($urandom));
    endfunction

    function void pad_to(int size);
      while (data.size() < size)
        put8(0);
    endfunction

    function void set16(int position, int value);
      data[position]     = 8'(value >> 8);
      data[position + 1] = 8'(value);
    endfunction

    function bit expect_bad();
      return errors != 6'd0 || short_frame || flush_at >= 0 || notice_effective || cut_at >= 0
          || (starve_after >= 0 && starve_after < int'(cell_count(length_t'(8 + payload_length))));
    endfunction

    function int available();
      int count = data.size() - payload_start;
      if (cut_at >= 0 && 4 * cut_at - payload_start < count)
        count = 4 * cut_at - payload_start;
      if (flush_at >= 0 && 4 * flush_at - payload_start < count)
        count = 4 * flush_at - payload_start;
      if (count > payload_length)
        count = payload_length;
      return count < 0 ? 0 : count;
    endfunction
  endclass

  // how often each case was seen
  int seen_notice_effective = 0;
  int seen_notice_late = 0;
  int seen_stale_frees = 0;
  int seen_accepted = 0;
  int seen_empty_chains = 0;
  int seen_bad_reports = 0;
  int seen_refused = 0;
  int seen_class [8];
  int seen_offsets [4];

  int passed = 0;
  int failed = 0;
  int errors_seen = 0;
  int frames_checked = 0;

  function automatic void fail(frame_t f, string message);
    errors_seen++;
    if (errors_seen <= 40)
      $display("%0t ERROR %s: %s", $time, (f == null) ? "-" : f.name, message);
    if (f != null)
      f.failed = 1'b1;
    // +first_failure ends the run at the first failed check, for the planted faults
    if ($test$plusargs("first_failure")) begin
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1);
    end
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic logic [15:0] tpid();
    case ($urandom % 3)
      0: return 16'h8100;
      1: return 16'h88A8;
      default: return 16'h9100;
    endcase
  endfunction

  function automatic logic [15:0] ppp_protocol();
    case ($urandom % 10)
      0: return 16'h0021;
      1: return 16'h0057;
      2: return 16'hC021;
      3: return 16'hC023;
      4: return 16'hC223;
      5: return 16'h8021;
      6: return 16'h8057;
      7: return 16'h80FD;
      8: return 16'h0281;
      default: return {7'($urandom), 1'b0, 7'($urandom), 1'b1};
    endcase
  endfunction

  // builders

  function automatic frame_t ethernet(string name, int vlans, logic [15:0] ethertype, logic [47:0] source);
    frame_t f = new;
    f.name = $sformatf("%s#%0d", name, frames_built);
    frames_built++;
    f.put_mac({$urandom, 16'($urandom)});
    f.put_mac(source);
    for (int v = 0; v < vlans; v++) begin
      f.put16(int'(tpid()));
      f.put16(int'($urandom));
    end
    f.put16(int'(ethertype));
    f.errors = '0;
    f.answer = ANSWER_RANDOM;
    f.outcome = GOOD_TAG;
    f.encap = ENCAP_NONE;
    f.protocol = PROTO_NONE;
    f.index = '0;
    f.key = '0;
    return f;
  endfunction

  int frames_built = 0;

  function automatic void as_exception(frame_t f, frame_class_t frame_class);
    f.frame_class = frame_class;
    f.encap = ENCAP_NONE;
    f.protocol = PROTO_NONE;
    f.index = '0;
    f.key = '0;
    f.payload_start = 0;
    f.payload_length = f.data.size();
  endfunction

  function automatic frame_t pppoe(int vlans, logic [15:0] protocol, int payload,
                                   bit compressed = 1'b0, int length_extra = 0);
    logic [47:0] source = {$urandom, 16'($urandom)};
    logic [15:0] session = 16'($urandom);
    frame_t f = ethernet("pppoe", vlans, 16'h8864, source);
    f.put8(8'h11);
    f.put8(8'h00);
    f.put16(int'(session));
    f.put16(payload + (compressed ? 1 : 2) + length_extra);
    if (compressed) begin
      f.put8(int'(protocol[7:0]) | 1);
    end else begin
      f.put16(int'(protocol));
    end
    f.payload_start = f.data.size();
    f.put_random(payload);
    f.payload_length = payload + length_extra;
    f.pad_to(60);
    f.outcome = compressed ? DROP_PFC : GOOD_TAG;
    f.frame_class = protocol[15] ? CLASS_SESSION_CONTROL : CLASS_SESSION_DATA;
    f.encap = ENCAP_PPPOE;
    f.protocol = protocol_code(protocol);
    f.index = session;
    f.key = 96'(source);
    f.short_frame = f.data.size() < f.payload_start + f.payload_length;
    return f;
  endfunction

  // an IPv4 frame around the given body, total length adjusted by total_extra
  function automatic frame_t ipv4(string name, int vlans, int ip_protocol, logic [15:0] fragment,
                                  int ip_words, byte unsigned body [$], logic [31:0] source,
                                  int total_extra = 0);
    frame_t f = ethernet(name, vlans, 16'h0800, {$urandom, 16'($urandom)});
    f.ip_start = f.data.size();
    f.put8(8'h40 | ip_words);
    f.put8(0);
    f.put16(ip_words * 4 + body.size() + total_extra);
    f.put16(int'($urandom));
    f.put16(int'(fragment));
    f.put8(64);
    f.put8(ip_protocol);
    f.put16(int'($urandom));
    f.put32(source);
    f.put32($urandom);
    f.put_random(4 * (ip_words - 5));
    foreach (body[k])
      f.put8(int'(body[k]));
    f.pad_to(60);
    return f;
  endfunction

  function automatic void ip_exception(frame_t f, frame_class_t frame_class);
    int total = {f.data[f.ip_start + 2], f.data[f.ip_start + 3]};
    as_exception(f, frame_class);
    f.short_frame = f.data.size() < f.ip_start + total;
  endfunction


  function automatic frame_t l2tp(int vlans, bit with_length, bit with_sequence, bit with_offset,
                                  int pad, bit address_control, logic [15:0] protocol, int payload,
                                  int ip_words = 5, bit compressed = 1'b0, int total_extra = 0,
                                  int flags_extra = 0, logic [15:0] destination_port = L2TP_PORT);
    frame_t body = new;
    logic [31:0] lac = $urandom;
    logic [15:0] tunnel = 16'($urandom);
    logic [15:0] session = 16'($urandom);
    int flags = 16'h0002 | flags_extra;
    int l2tp_bytes = 6 + (with_length ? 2 : 0) + (with_sequence ? 4 : 0) + (with_offset ? 2 + pad : 0);
    int ppp_bytes = (address_control ? 2 : 0) + (compressed ? 1 : 2) + payload;
    int payload_offset;
    frame_t f;
    if (with_length) flags |= 16'h4000;
    if (with_sequence) flags |= 16'h0800;
    if (with_offset) flags |= 16'h0200;

    body.put16(1701);
    body.put16(int'(destination_port));
    body.put16(8 + l2tp_bytes + ppp_bytes);
    body.put16(int'(16'($urandom)));
    body.put16(flags);
    if (with_length)
      body.put16(l2tp_bytes + ppp_bytes);
    body.put16(int'(tunnel));
    body.put16(int'(session));
    if (with_sequence) begin
      body.put16(int'(16'($urandom)));
      body.put16(int'(16'($urandom)));
    end
    if (with_offset) begin
      body.put16(pad);
      for (int k = 0; k < pad; k++)
        body.put8(int'($urandom));
    end
    if (address_control) begin
      body.put8(8'hFF);
      body.put8(8'h03);
    end
    if (compressed)
      body.put8(int'(protocol[7:0]) | 1);
    else
      body.put16(int'(protocol));
    payload_offset = body.data.size();
    for (int k = 0; k < payload; k++)
      body.put8(int'($urandom));

    f = ipv4("l2tp", vlans, 17, 16'h4000, ip_words, body.data, lac, total_extra);
    f.payload_start = f.ip_start + 4 * ip_words + payload_offset;
    f.payload_length = payload + total_extra;
    f.outcome = compressed ? DROP_PFC : GOOD_TAG;
    f.frame_class = protocol[15] ? CLASS_SESSION_CONTROL : CLASS_SESSION_DATA;
    f.encap = ENCAP_L2TPV2;
    f.protocol = protocol_code(protocol);
    f.index = session;
    f.key = 96'({lac, tunnel});
    f.short_frame = f.data.size() < f.payload_start + f.payload_length;
    return f;
  endfunction

  function automatic frame_t l2tp_random(int payload);
    return l2tp(pick(0, 2), 1'($urandom), 1'($urandom), 1'($urandom), pick(0, 9), 1'($urandom),
                ppp_protocol(), payload, pick(5, 7));
  endfunction

  function automatic frame_t exception_random();
    frame_t f;
    byte unsigned body [$];
    case ($urandom % 10)
      0: begin
        f = ethernet("discovery", pick(0, 2), 16'h8863, {$urandom, 16'($urandom)});
        f.put_random(pick(6, 80));
        f.pad_to(60);
        as_exception(f, CLASS_PPPOE_DISCOVERY);
      end
      1: begin
        f = ethernet("arp", pick(0, 2), 16'h0806, {$urandom, 16'($urandom)});
        f.put_random(28);
        f.pad_to(60);
        as_exception(f, CLASS_ARP);
      end
      2: begin
        f = ethernet("ipv6", pick(0, 2), 16'h86DD, {$urandom, 16'($urandom)});
        f.put_random(pick(40, 300));
        as_exception(f, CLASS_OTHER);
      end
      3: begin
        f = ethernet("three_vlans", 2, tpid(), {$urandom, 16'($urandom)});
        f.put16(int'($urandom));
        f.put16(16'h8864);
        f.put_random(pick(30, 100));
        as_exception(f, CLASS_OTHER);
      end
      4: begin
        body = {};
        for (int k = 0; k < pick(20, 200); k++) body.push_back(8'($urandom));
        f = ipv4("tcp", pick(0, 2), 6, 16'h4000, pick(5, 8), body, $urandom);
        ip_exception(f, CLASS_OTHER);
      end
      5: begin
        f = l2tp(pick(0, 2), 1'b0, 1'b0, 1'b0, 0, 1'b1, 16'h0021, pick(0, 100), 5, 1'b0, 0, 0, 16'd53);
        f.name = {"udp_other_", f.name};
        ip_exception(f, CLASS_OTHER);
      end
      6: begin
        f = l2tp(pick(0, 2), 1'b1, 1'b1, 1'b0, 0, 1'b0, 16'hC021, pick(0, 100), pick(5, 6), 1'b0, 0, 16'h8000);
        f.name = {"l2tp_control_", f.name};
        ip_exception(f, CLASS_L2TP_CONTROL);
      end
      7: begin
        f = l2tp(pick(0, 2), 1'b0, 1'b0, 1'b0, 0, 1'b1, 16'h0021, pick(0, 100), 5, 1'b0, 0, 16'h0001);
        f.name = {"l2tp_version3_", f.name};
        ip_exception(f, CLASS_OTHER);
      end
      8: begin
        body = {};
        for (int k = 0; k < pick(8, 200); k++) body.push_back(8'($urandom));
        f = ipv4("fragment", pick(0, 2), 17, ($urandom % 2) ? 16'h2000 : 16'(pick(1, 8191)), 5, body, $urandom);
        ip_exception(f, CLASS_FRAGMENT);
      end
      default: begin
        body = {};
        for (int k = 0; k < pick(8, 100); k++) body.push_back(8'($urandom));
        f = ipv4("tcp_fragment", pick(0, 2), 6, 16'h2000, 5, body, $urandom);
        ip_exception(f, CLASS_OTHER);
      end
    endcase
    return f;
  endfunction

  function automatic frame_t malformed_random();
    frame_t f;
    byte unsigned body [$];
    int choice = int'($urandom % 12);
    case (choice)
      0: begin
        f = pppoe(0, 16'h0021, pick(0, 60));
        f.data[14] = 8'h12;
      end
      1: begin
        f = pppoe(1, 16'hC021, pick(0, 60));
        f.data[19] = 8'h09;
      end
      2: begin
        f = pppoe(2, 16'h0021, pick(0, 60));
        f.set16(26, pick(0, 1));
      end
      3: begin
        f = ethernet("runt", 0, 16'h0800, {$urandom, 16'($urandom)});
        while (f.data.size() > pick(5, 13)) void'(f.data.pop_back());
        f.errors = 6'b000100;
      end
      4: begin
        f = pppoe(1, 16'h0021, 10);
        while (f.data.size() > 23) void'(f.data.pop_back());
        f.errors = 6'b000100;
      end
      5: begin
        body = {};
        for (int k = 0; k < 40; k++) body.push_back(8'($urandom));
        f = ipv4("ip_version", pick(0, 2), 17, 16'h4000, 5, body, $urandom);
        f.data[f.ip_start] = 8'h65;
      end
      6: begin
        body = {};
        for (int k = 0; k < 40; k++) body.push_back(8'($urandom));
        f = ipv4("ip_words", 0, 6, 16'h4000, 5, body, $urandom);
        f.data[f.ip_start] = 8'h44;
      end
      7: begin
        body = {};
        for (int k = 0; k < 40; k++) body.push_back(8'($urandom));
        f = ipv4("ip_total", 1, 17, 16'h4000, 6, body, $urandom);
        f.set16(f.ip_start + 2, 24 + pick(0, 7));
      end
      8: begin
        f = l2tp(pick(0, 2), 1'($urandom), 1'($urandom), 1'($urandom), pick(0, 3), 1'b1, 16'h0021, pick(0, 40));
        f.data[f.payload_start - 3] = 8'h05;
      end
      9: begin
        f = l2tp(0, 1'b1, 1'b1, 1'b1, 3, 1'b1, 16'h0057, 30);
        f.set16(f.ip_start + 2, 20 + 8 + pick(2, 20));
      end
      10: begin
        f = l2tp(1, 1'b1, 1'b1, 1'b1, 5, 1'b1, 16'h0057, 0);
        while (f.data.size() > f.payload_start - pick(1, 10)) void'(f.data.pop_back());
        f.errors = 6'b000100;
      end
      default: begin
        f = l2tp(0, 1'b0, 1'b0, 1'b1, 400, 1'b0, 16'h0021, 0);
        f.set16(f.ip_start + 2, 20 + 8 + 10 + 400 + 2);
        while (f.data.size() > 120) void'(f.data.pop_back());
      end
    endcase
    f.name = $sformatf("malformed%0d_%s", choice, f.name);
    f.outcome = DROP_MALFORMED;
    return f;
  endfunction

  function automatic frame_t pfc_random();
    frame_t f;
    case ($urandom % 5)
      0: f = pppoe(pick(0, 2), 16'h0021, pick(0, 100), 1'b1);
      1: f = l2tp(pick(0, 2), 1'($urandom), 1'($urandom), 1'($urandom), pick(0, 5), 1'b1, 16'h0057, pick(0, 50), 5, 1'b1);
      2: f = l2tp(pick(0, 2), 1'($urandom), 1'($urandom), 1'($urandom), pick(0, 5), 1'b0, 16'h0021, pick(0, 50), 5, 1'b1);
      3: begin
        f = pppoe(0, 16'h0021, 4, 1'b1);
        while (f.data.size() > 21) void'(f.data.pop_back());
        f.errors = 6'b000100;
      end
      default: begin
        f = l2tp(0, 1'b0, 1'b0, 1'b0, 0, 1'b1, 16'h0021, 0, 5, 1'b1);
        while (f.data.size() > f.payload_start) void'(f.data.pop_back());
        f.errors = 6'b000100;
      end
    endcase
    f.name = {"pfc_", f.name};
    f.outcome = DROP_PFC;
    return f;
  endfunction

  function automatic frame_t session_random(int largest);
    if ($urandom % 2)
      return pppoe(pick(0, 2), ppp_protocol(), pick(0, largest));
    return l2tp_random(pick(0, largest));
  endfunction

  // receive fifo model
  fifo_word_t rx_queue [$];
  int         valid_percent = 80;
  int         largest_backlog = 0;
  int         expected_count [16];
  int         seen_count [16];

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready)
      void'(rx_queue.pop_front());
    if (rx_queue.size() > largest_backlog)
      largest_backlog = rx_queue.size();
    if (rx_queue.size() != 0 && pick(1, 100) <= valid_percent) begin
      rx_valid <= 1'b1;
      rx_word  <= rx_queue[0];
    end else begin
      rx_valid <= 1'b0;
      rx_word  <= fifo_word_t'({4'($urandom), $urandom});
    end
  end

  function automatic fifo_word_t data_word(frame_t f, int word);
    fifo_word_t w;
    int bytes = f.data.size() - 4 * word;
    w = '0;
    for (int k = 0; k < 4; k++)
      if (k < bytes)
        w.data[8*k +: 8] = f.data[4 * word + k];
    w.start = word == 0;
    w.last  = bytes <= 4;
    w.count = 2'((bytes >= 4 ? 4 : bytes) - 1);
    return w;
  endfunction

  function automatic fifo_word_t status_word(frame_t f);
    fifo_word_t w;
    rx_status_t status;
    status = '0;
    status.length          = 11'(f.data.size());
    status.fcs_error       = f.errors[0];
    status.too_long        = f.errors[1];
    status.too_short       = f.errors[2];
    status.overflow        = f.errors[3];
    status.phy_error       = f.errors[4];
    status.alignment_error = f.errors[5];
    w = '0;
    w.data  = status;
    w.start = 1'b1;
    w.last  = 1'b1;
    return w;
  endfunction

  frame_t tag_expect [$];
  frame_t end_expect [$];

  task automatic wait_drained();
    while (rx_queue.size() != 0 || rx_valid)
      @(negedge core_clk);
  endtask

  task automatic push_words(frame_t f, int first, int last);
    for (int word = first; word < last; word++) begin
      while (rx_queue.size() > 300)
        @(negedge core_clk);
      rx_queue.push_back(data_word(f, word));
    end
  endtask

  function automatic void count_status(frame_t f);
    expected_count[CNT_RX_FRAMES]++;
    if (f.errors[0]) expected_count[CNT_RX_FCS_ERRORS]++;
    if (f.errors[1] || f.errors[2]) expected_count[CNT_RX_LENGTH_ERRORS]++;
    if (f.errors[3]) expected_count[CNT_RX_OVERFLOWS]++;
    if (f.errors[4] || f.errors[5]) expected_count[CNT_RX_PHY_ERRORS]++;
  endfunction

  task automatic deliver(frame_t f);
    int words = (f.data.size() + 3) / 4;
    if (f.lost || f.disabled) begin
      f.outcome = NO_TAG;
      expected_count[CNT_RX_DISCARDS]++;
    end else if (f.flush_at >= 0 && !f.flush_late) begin
      f.outcome = NO_TAG;
      expected_count[CNT_RX_DISCARDS]++;
    end else if (f.flush_at >= 0) begin
      expected_count[CNT_RX_FRAMES]++;
    end
    if (f.outcome == GOOD_TAG)
      tag_expect.push_back(f);
    if (f.outcome == DROP_PFC && !f.lost)
      expected_count[CNT_PFC_DROPS]++;
    if (f.outcome == DROP_MALFORMED && !f.lost)
      expected_count[CNT_MALFORMED_DROPS]++;

    if (f.disabled) begin
      wait_drained();
      enable <= 1'b0;
      push_words(f, 0, words);
      rx_queue.push_back(status_word(f));
      wait_drained();
      enable <= 1'b1;
      return;
    end

    if (f.flush_at >= 0) begin
      push_words(f, 0, f.flush_at);
      wait_drained();
      if (f.flush_late)
        while (dut.has_tag !== 1'b1)
          @(negedge core_clk);
      repeat (pick(0, 3)) @(negedge core_clk);
      if (f.abandon) begin
        return;
      end
      rx_flush <= 1'b1;
      repeat (pick(1, 6)) begin
        rx_queue.push_back(fifo_word_t'({4'($urandom), $urandom}));
        @(negedge core_clk);
      end
      wait_drained();
      rx_flush <= 1'b0;
      rx_queue.push_back(data_word(f, words - 1));
      rx_queue.push_back(status_word(f));
      return;
    end

    if (f.cut_at >= 0) begin
      push_words(f, 0, f.cut_at);
      rx_queue.push_back(status_word(f));
      count_status(f);
      return;
    end

    push_words(f, 0, words);
    rx_queue.push_back(status_word(f));
    if (!f.lost)
      count_status(f);
  endtask

  // tagger model
  frame_t       granting;
  int           grant_wait;
  logic [15:0]  next_seq [256];
  frame_t       storing;
  int           grant_latest = 6;
  int           request_ready_percent = 70;

  always @(posedge core_clk) begin
    grant_valid <= 1'b0;
    grant       <= grant_t'(25'($urandom));
    if (tag_request_valid && tag_request_ready) begin
      if (tag_expect.size() == 0) begin
        // The request is refused, so that the parser discards the frame and the frames behind it are
        // still checked.
        automatic frame_t f = new;
        f.name = "unexpected";
        f.refuse = 1'b1;
        f.datagram = reassembly_request;
        fail(f, $sformatf("unexpected tag request class %0d index %h", tag_request.frame_class, tag_request.index));
        granting = f;
        grant_wait = pick(0, grant_latest);
      end else begin
        automatic frame_t f = tag_expect.pop_front();
        if (tag_request.frame_class !== f.frame_class || tag_request.encap !== f.encap
            || tag_request.protocol !== f.protocol || tag_request.index !== f.index
            || tag_request.key !== f.key)
          fail(f, $sformatf("tag request class %0d/%0d encap %0d/%0d protocol %0d/%0d index %h/%h key %h/%h",
                            tag_request.frame_class, f.frame_class, tag_request.encap, f.encap,
                            tag_request.protocol, f.protocol, tag_request.index, f.index,
                            tag_request.key, f.key));
        if (granting != null)
          fail(f, "second tag request before the grant");
        if (f.datagram && !f.handed_off)
          fail(f, "tag request of a datagram before its hand-off");
        granting = f;
        grant_wait = pick(0, grant_latest);
      end
    end else if (granting != null) begin
      if (grant_wait == 0) begin
        automatic frame_t f = granting;
        granting = null;
        f.queue = (f.encap == ENCAP_NONE) ? 8'd255 : queue_hash(f.index, 16'd0);
        f.seq   = next_seq[f.queue];
        grant_valid   <= 1'b1;
        grant.refused <= f.refuse;
        grant.queue   <= f.queue;
        grant.seq     <= f.seq;
        if (f.datagram)
          result_expect.push_back(f);
        if (f.datagram && f.refuse)
          refused_datagram = f;
        if (f.datagram && !reassembly_request)
          fail(f, "reassembly_request low during the request of a datagram");
        if (!f.datagram && reassembly_request)
          fail(f, "reassembly_request high during the request of an unfragmented frame");
        if (!f.refuse) begin
          next_seq[f.queue] = next_seq[f.queue] + 16'd1;
          f.granted = 1'b1;
          end_expect.push_back(f);
          storing = f;
          if (f.datagram) expected_reassembly[RE_REASSEMBLED]++;
          if (f.encap == ENCAP_PPPOE) expected_count[CNT_PPPOE_FRAMES]++;
          if ((f.encap == ENCAP_L2TPV2 || f.encap == ENCAP_L2TPV3) && !f.datagram)
            expected_count[CNT_L2TP_FRAMES]++;
          if (f.encap == ENCAP_NONE && !f.datagram) expected_count[CNT_EXCEPTION_FRAMES]++;
          if (f.frame_class == CLASS_FRAGMENT && !f.datagram) expected_count[CNT_FRAGMENTS]++;
          if (f.starve_after >= 0 && f.expect_bad() && f.errors == 0 && !f.short_frame
              && f.flush_at < 0 && f.cut_at < 0 && !f.drop_notice)
            expected_count[CNT_NO_CELL_DROPS]++;
        end else begin
          if (f.datagram)
            expected_reassembly[RE_DROP]++;
          seen_refused++;
          frames_checked++;
          if (f.failed) failed++; else passed++;
        end
      end else begin
        grant_wait--;
      end
    end
    tag_request_ready <= pick(1, 100) <= request_ready_percent;
  end

  // drop notices, the frame's own after its delay and unrelated ones at random
  frame_t noticing;
  int     notice_wait;
  frame_t notice_check;
  int     notice_check_wait;

  always @(posedge core_clk) begin
    notice_valid <= 1'b0;
    notice       <= verdict_t'(26'($urandom));
    if (notice_check != null) begin
      if (notice_check_wait == 0) begin
        notice_check.notice_effective = int'(dut.store.state) == STORE_STATE;
        notice_check = null;
      end else begin
        notice_check_wait--;
      end
    end
    if (grant_valid && !grant.refused && storing != null) begin
      if (storing.drop_notice) begin
        noticing = storing;
        notice_wait = storing.notice_delay;
      end
    end
    if (noticing != null && notice_check == null) begin
      if (notice_wait == 0) begin
        notice_valid    <= 1'b1;
        notice.drop     <= 1'b1;
        notice.queue    <= noticing.queue;
        notice.seq      <= noticing.seq;
        notice_check      = noticing;
        notice_check_wait = 1;
        noticing = null;
      end else begin
        notice_wait--;
      end
    end else if (storing != null && pick(1, 100) <= 5) begin
      notice_valid <= 1'b1;
      case ($urandom % 3)
        0: begin
          notice.drop  <= 1'b0;
          notice.queue <= storing.queue;
          notice.seq   <= storing.seq;
        end
        1: begin
          notice.drop  <= 1'b1;
          notice.queue <= storing.queue ^ 8'(pick(1, 255));
          notice.seq   <= storing.seq;
        end
        default: begin
          notice.drop  <= 1'b1;
          notice.queue <= storing.queue;
          notice.seq   <= storing.seq ^ 16'(pick(1, 65535));
        end
      endcase
    end
  end

  // packet buffer model
  bit          reassembly_phase;
  bit          starve_all;
  int          parser_frees [$];
  frame_t      refused_datagram;
  cell_t       free_list [$];
  bit          cell_held [POOL];
  logic [71:0] memory [16384];
  cell_t       links [POOL];
  int          alloc_gap;
  int          write_ready_percent = 70;
  int          free_ready_percent = 60;
  frame_t      freeing;
  length_t     freeing_length;

  function automatic bit starving();
    if (starve_all)
      return 1'b1;
    if (storing == null)
      return 1'b0;
    return storing.starve_after >= 0 && storing.cells.size() >= storing.starve_after;
  endfunction

  function automatic bit held_by_storing(cell_t cell_number);
    if (storing == null || !cell_held[cell_number])
      return 1'b0;
    foreach (storing.cells[k])
      if (storing.cells[k] == cell_number)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void release_cell(frame_t f, cell_t cell_number);
    if (!cell_held[cell_number])
      fail(f, $sformatf("cell %0d freed while free", cell_number));
    cell_held[cell_number] = 1'b0;
    free_list.push_back(cell_number);
  endfunction

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (alloc_take) begin
        if (!alloc_valid) begin
          fail(storing, "cell taken without alloc_valid");
        end else if (storing == null) begin
          // a cell of the segment answered Store longest ago and not yet reported
          automatic cell_t cell_number = free_list.pop_front();
          automatic frame_t segment_frame = segment_expect.size() != 0 ? segment_expect[0] : null;
          if (segment_frame == null)
            fail(null, "cell taken outside a granted frame and without a Store answer");
          if (cell_number !== alloc_cell)
            fail(segment_frame, "taken cell differs from the offered one");
          if (cell_held[cell_number])
            fail(segment_frame, $sformatf("cell %0d handed out twice", cell_number));
          cell_held[cell_number] = 1'b1;
          for (int word = 0; word < 8; word++)
            memory[{cell_number, 3'(word)}] = {8'hE5, 64'hA5C3_5A3C_0FF0_F00F};
          if (segment_frame != null) begin
            segment_frame.cells.push_back(cell_number);
            if (int'(held_cells) + segment_frame.cells.size() > int'(reassembly_cell_limit))
              fail(segment_frame, $sformatf("segment cell %0d taken with %0d held against a limit of %0d",
                                            segment_frame.cells.size(), held_cells, reassembly_cell_limit));
          end
          alloc_gap = pick(0, 3);
        end else begin
          automatic cell_t cell_number = free_list.pop_front();
          if (storing.datagram)
            fail(storing, "cell taken for a reassembled datagram");
          if (cell_number !== alloc_cell)
            fail(storing, "taken cell differs from the offered one");
          if (cell_held[cell_number])
            fail(storing, $sformatf("cell %0d handed out twice", cell_number));
          cell_held[cell_number] = 1'b1;
          storing.cells.push_back(cell_number);
          alloc_gap = pick(0, 3);
        end
      end else if (alloc_gap != 0) begin
        alloc_gap--;
      end

      if (write_valid && write_ready) begin
        automatic cell_t cell_number = write.addr[13:3];
        if (storing != null && storing.datagram) begin
          if (!storing.handed_off || write.addr !== {storing.handoff.first_cell, 3'd0})
            fail(storing, $sformatf("datagram write to word %0d of cell %0d, not the tag word", write.addr[2:0],
                                    cell_number));
        end else if (storing == null) begin
          if (segment_expect.size() == 0 || !(cell_number inside {segment_expect[0].cells}))
            fail(null, $sformatf("write to cell %0d outside a granted frame and its segment", cell_number));
          else if (segment_expect[0].fragment_first == 0 && write.addr[2:0] == 3'd0
                   && cell_number == segment_expect[0].cells[0])
            fail(segment_expect[0], "first fragment wrote word 0 of its first cell");
        end else if (!held_by_storing(cell_number)) begin
          fail(storing, $sformatf("write to cell %0d not held by the frame", cell_number));
        end
        if (write.data[71:69] != 3'd0)
          fail(storing, "sideband bits 71:69 set");
        if (write.data[WORD_SEGMENT_END] && (storing != null || !reassembly_phase))
          fail(storing, "segment end bit outside a segment");
        memory[write.addr] = write.data;
      end

      if (link_valid) begin
        automatic int position = -1;
        if (storing != null)
          foreach (storing.cells[k])
            if (storing.cells[k] == link_next)
              position = k;
        if (storing == null) begin
          automatic frame_t segment_frame = segment_expect.size() != 0 ? segment_expect[0] : null;
          automatic int at = -1;
          if (segment_frame != null)
            foreach (segment_frame.cells[k])
              if (segment_frame.cells[k] == link_next)
                at = k;
          if (at < 1 || segment_frame.cells[at - 1] != link_cell)
            fail(segment_frame, $sformatf("link %0d to %0d out of segment order", link_cell, link_next));
        end else if (position < 1 || storing.cells[position - 1] != link_cell) begin
          fail(storing, $sformatf("link %0d to %0d out of chain order", link_cell, link_next));
        end
        links[link_cell] = link_next;
      end

      if (free_valid && free_ready) begin
        if (freeing == null) begin
          // a chain freed by the parser itself, which only a reassembly does
          automatic cell_t cell_number = free_request.first_cell;
          if (refused_datagram == null) begin
            fail(null, "free request without a stale answer or a refused datagram");
          end else begin
            if (free_request.first_cell !== refused_datagram.handoff.first_cell
                || free_request.count !== refused_datagram.handoff.chain_cells)
              fail(refused_datagram, $sformatf("refused datagram freed %0d+%0d, expected %0d+%0d",
                                               free_request.first_cell, free_request.count,
                                               refused_datagram.handoff.first_cell,
                                               refused_datagram.handoff.chain_cells));
            refused_datagram = null;
          end
          parser_frees.push_back(int'(free_request.count));
          for (int k = 0; k < int'(free_request.count); k++) begin
            release_cell(null, cell_number);
            cell_number = links[cell_number];
          end
        end else begin
          automatic cell_t cell_number = free_request.first_cell;
          automatic int count = freeing.datagram ? freeing.cells.size() : int'(cell_count(freeing_length));
          if (free_request.first_cell !== freeing.cells[0] || int'(free_request.count) != count)
            fail(freeing, $sformatf("free request %0d+%0d, expected %0d+%0d", free_request.first_cell,
                                    free_request.count, freeing.cells[0], count));
          for (int k = 0; k < int'(free_request.count); k++) begin
            release_cell(freeing, cell_number);
            cell_number = links[cell_number];
          end
          seen_stale_frees++;
          frames_checked++;
          if (freeing.failed) failed++; else passed++;
          freeing = null;
        end
      end
    end

    alloc_valid <= 1'b0;
    if (free_list.size() != 0 && alloc_gap == 0 && !(alloc_take && alloc_valid) && !starving()) begin
      alloc_valid <= 1'b1;
      alloc_cell  <= free_list[0];
    end
    write_ready <= pick(1, 100) <= write_ready_percent;
    free_ready  <= pick(1, 100) <= free_ready_percent;
  end

  // window model
  frame_t  answering;
  int      answer_wait;
  bit      answer_accept;
  length_t answer_length;

  function automatic void check_report(frame_t f);
    bit     bad = f.expect_bad();
    int     length = int'(end_report.length);
    int     words = (length + 7) / 8;
    int     stored = length - 8;
    int     available = f.available();
    logic [63:0] tag = pack_tag(f.frame_class, f.encap, 1'b0, f.queue, f.seq, f.index, port_t'(PORT), f.protocol);

    if (end_report.queue !== f.queue || end_report.seq !== f.seq)
      fail(f, "end report queue or sequence number");
    if (end_report.bad !== bad)
      fail(f, $sformatf("end report bad %0d, expected %0d (length %0d of %0d)", end_report.bad, bad, length, 8 + f.payload_length));
    if (!bad && length != 8 + f.payload_length)
      fail(f, $sformatf("stored length %0d, expected %0d", length, 8 + f.payload_length));
    if (bad && length > 8 + available)
      fail(f, $sformatf("bad frame stored %0d bytes of %0d available", length, 8 + available));
    if (int'(cell_count(length_t'(length))) != f.cells.size())
      fail(f, $sformatf("length %0d against %0d cells taken", length, f.cells.size()));
    if (length != 0 && end_report.first_cell !== f.cells[0])
      fail(f, "first cell");

    for (int word = 0; word < words; word++) begin
      logic [71:0] stored_word;
      int          valid = (word == words - 1) ? length - 8 * word : 8;
      if (word / 8 >= f.cells.size())
        break;
      stored_word = memory[{f.cells[word / 8], 3'(word % 8)}];
      for (int k = 0; k < valid; k++) begin
        logic [7:0] expected = (word == 0) ? tag[8*k +: 8] : f.data[f.payload_start + 8 * (word - 1) + k];
        if (stored_word[8*k +: 8] !== expected) begin
          fail(f, $sformatf("stored byte %0d is %h, expected %h", 8 * word + k, stored_word[8*k +: 8], expected));
          break;
        end
      end
      if (!bad) begin
        if (stored_word[64] !== (word == words - 1))
          fail(f, $sformatf("frame end marker on word %0d", word));
        if (int'(stored_word[67:65]) != valid - 1)
          fail(f, $sformatf("byte count %0d on word %0d", stored_word[67:65], word));
        for (int k = valid; k < 8; k++)
          if (stored_word[8*k +: 8] !== 8'd0)
            fail(f, "unused bytes of the last word are not zero");
      end
    end
    if (stored < 0 && length != 0)
      fail(f, "stored length below the tag");
  endfunction

  // a reassembled datagram, read as the framer reads it: word 1 on, each segment end to the next linked cell
  function automatic void check_datagram(frame_t f);
    datagram_t    d = f.owner;
    byte unsigned expected [$];
    byte unsigned read [$];
    cell_t        visited [$];
    cell_t        cell_number = end_report.first_cell;
    int           word = 1;
    int           chain = 0;
    int           length;
    logic [63:0]  tag = pack_tag(f.frame_class, f.encap, 1'b0, f.queue, f.seq, f.index, port_t'(PORT), f.protocol);
    logic [71:0]  tag_word = memory[{end_report.first_cell, 3'd0}];

    if (!d.session)
      repeat (d.start_offset) expected.push_back(8'd0);
    if (!d.session)
      foreach (d.first_headers[k]) expected.push_back(d.first_headers[k]);
    foreach (d.ip_payload[k]) expected.push_back(d.ip_payload[k]);
    length = 8 + expected.size() - d.start_offset;
    d.pieces.sort() with (item.fragment_first);
    foreach (d.pieces[k]) chain += d.pieces[k].cells.size();

    if (end_report.queue !== f.queue || end_report.seq !== f.seq || end_report.bad !== 1'b0)
      fail(f, "datagram end report queue, sequence number or bad flag");
    if (end_report.first_cell !== f.handoff.first_cell || d.pieces.size() == 0
        || d.pieces[0].cells.size() == 0 || end_report.first_cell !== d.pieces[0].cells[0])
      fail(f, $sformatf("datagram first cell %0d, hand-off %0d", end_report.first_cell, f.handoff.first_cell));
    if (int'(end_report.length) != length || int'(f.handoff.length) != length)
      fail(f, $sformatf("datagram length %0d, hand-off %0d, expected %0d", end_report.length, f.handoff.length, length));
    if (int'(end_report.start_offset) != d.start_offset || int'(f.handoff.start_offset) != d.start_offset)
      fail(f, $sformatf("datagram start offset %0d, hand-off %0d, expected %0d", end_report.start_offset,
                        f.handoff.start_offset, d.start_offset));
    if (int'(end_report.chain_cells) != chain || int'(f.handoff.chain_cells) != chain)
      fail(f, $sformatf("datagram chain cells %0d, hand-off %0d, expected %0d", end_report.chain_cells,
                        f.handoff.chain_cells, chain));
    if (tag_word[63:0] !== tag || tag_word[WORD_FRAME_END] !== 1'b0 || tag_word[WORD_SEGMENT_END] !== 1'b0)
      fail(f, $sformatf("datagram tag word %h, expected %h without frame or segment end", tag_word, tag));

    visited.push_back(cell_number);
    while (visited.size() <= 40) begin
      logic [71:0] stored_word = memory[{cell_number, 3'(word)}];
      int valid = stored_word[WORD_FRAME_END] ? int'(stored_word[67:65]) + 1 : 8;
      for (int k = 0; k < valid; k++)
        read.push_back(stored_word[8*k +: 8]);
      if (stored_word[WORD_FRAME_END])
        break;
      if (stored_word[WORD_SEGMENT_END] || word == 7) begin
        cell_number = links[cell_number];
        if (!cell_held[cell_number])
          fail(f, $sformatf("chain of the datagram reaches free cell %0d", cell_number));
        visited.push_back(cell_number);
        word = 0;
      end else begin
        word++;
      end
    end
    if (read.size() != expected.size())
      fail(f, $sformatf("datagram of %0d bytes read to its frame end, expected %0d", read.size(), expected.size()));
    foreach (expected[k])
      if (k < read.size() && read[k] !== expected[k]) begin
        fail(f, $sformatf("datagram byte %0d is %h, expected %h", k, read[k], expected[k]));
        break;
      end
    if (visited.size() != chain)
      fail(f, $sformatf("datagram chain of %0d cells read, %0d expected", visited.size(), chain));
    f.cells = visited;
  endfunction

  always @(posedge core_clk) begin
    end_answer_valid <= 1'b0;
    end_accepted     <= 1'($urandom);
    if (end_valid && end_ready) begin
      if (end_expect.size() == 0) begin
        fail(null, "unexpected end report");
      end else begin
        automatic frame_t f = end_expect.pop_front();
        if (f != storing)
          fail(f, "end report for a frame that is not being stored");
        if (f.datagram)
          check_datagram(f);
        else
          check_report(f);
        seen_class[f.frame_class]++;
        if (f.encap != ENCAP_NONE) seen_offsets[f.payload_start % 4]++;
        if (f.drop_notice && f.notice_effective) seen_notice_effective++;
        if (f.drop_notice && !f.notice_effective) seen_notice_late++;
        if (end_report.bad) seen_bad_reports++;
        if (end_report.length == 0) seen_empty_chains++;
        storing = null;
        answering = f;
        answer_length = end_report.length;
        answer_wait = pick(0, 6);
        case (f.answer)
          ANSWER_ACCEPTED: answer_accept = 1'b1;
          ANSWER_STALE:    answer_accept = 1'b0;
          default:         answer_accept = 1'($urandom);
        endcase
      end
    end else if (answering != null) begin
      if (answer_wait == 0) begin
        end_answer_valid <= 1'b1;
        end_accepted     <= answer_accept;
        if (answer_accept || answer_length == 0) begin
          seen_accepted++;
          foreach (answering.cells[k])
            release_cell(answering, answering.cells[k]);
          frames_checked++;
          if (answering.failed) failed++; else passed++;
        end else begin
          freeing = answering;
          freeing_length = answer_length;
          if ($test$plusargs("trace"))
            $display("%0t stale answer for %s", $time, freeing.name);
        end
        answering = null;
      end else begin
        answer_wait--;
      end
    end
    end_ready <= pick(1, 100) <= 70;
  end

  always @(posedge core_clk) begin
    if (!core_reset) begin
      for (int b = 0; b < 16; b++)
        if (events[b])
          seen_count[b]++;
    end
  end

  // requests of either kind, for the cases that expect none
  int tag_requests_seen;
  int fragment_requests_seen;

  always @(posedge core_clk) begin
    if (!core_reset && tag_request_valid && tag_request_ready)
      tag_requests_seen++;
    if (!core_reset && fragment_request_valid && fragment_request_ready)
      fragment_requests_seen++;
  end

  int seen_reassembly [7];
  int expected_reassembly [7];

  // reassembly unit, this parser on its port and the other three idle
  fragment_request_t [3:0] unit_request;
  logic [3:0]              unit_request_valid;
  logic [3:0]              unit_request_ready;
  fragment_answer_t        unit_answer;
  logic [3:0]              unit_answer_valid;
  segment_report_t [3:0]   unit_segment;
  logic [3:0]              unit_segment_valid;
  logic [3:0]              unit_segment_ready;
  logic [3:0]              unit_segment_answer_valid;
  logic [3:0]              unit_result_valid;
  logic [3:0]              unit_result_refused;
  logic [3:0][7:0]         unit_held_cells;
  cell_t                   unit_link_cell;
  cell_t                   unit_link_next;
  logic                    unit_link_valid;
  logic                    unit_link_ready = 1'b0;
  free_request_t           unit_free_request;
  logic                    unit_free_valid;
  logic                    unit_free_ready = 1'b0;
  logic [3:0][6:0]         unit_events;

  // Outside the fragment cases the requests go to a responder that answers Whole, as a unit with no
  // entry left does, so the fragments of the random streams keep class 6. Switched only while idle.
  bit               unit_connected;
  fragment_answer_t whole_answer;
  logic             whole_answer_valid = 1'b0;
  logic             whole_ready = 1'b0;
  int               whole_wait = -1;

  always_comb begin
    unit_request             = '0;
    unit_request_valid       = '0;
    unit_segment             = '0;
    unit_segment_valid       = '0;
    unit_result_valid        = '0;
    unit_result_refused      = '0;
    unit_request[PORT]       = fragment_request;
    unit_request_valid[PORT] = fragment_request_valid && unit_connected;
    unit_segment[PORT]       = segment;
    unit_segment_valid[PORT] = segment_valid;
    unit_result_valid[PORT]  = result_valid;
    unit_result_refused[PORT] = result_refused;
  end

  assign fragment_request_ready = unit_connected ? unit_request_ready[PORT] : whole_ready;
  assign fragment_answer        = unit_connected ? unit_answer : whole_answer;
  assign fragment_answer_valid  = unit_connected ? unit_answer_valid[PORT] : whole_answer_valid;
  assign segment_ready          = unit_segment_ready[PORT];
  assign segment_answer_valid   = unit_segment_answer_valid[PORT];
  assign held_cells             = unit_held_cells[PORT];

  reassembly_unit unit (
    .core_clk, .core_reset, .max_frame_length,
    .request(unit_request), .request_valid(unit_request_valid), .request_ready(unit_request_ready),
    .answer(unit_answer), .answer_valid(unit_answer_valid),
    .segment(unit_segment), .segment_valid(unit_segment_valid), .segment_ready(unit_segment_ready),
    .handoff, .handoff_complete, .segment_answer_valid(unit_segment_answer_valid),
    .result_valid(unit_result_valid), .result_refused(unit_result_refused), .held_cells(unit_held_cells),
    .link_cell(unit_link_cell), .link_next(unit_link_next), .link_valid(unit_link_valid), .link_ready(unit_link_ready),
    .free_request(unit_free_request), .free_valid(unit_free_valid), .free_ready(unit_free_ready),
    .events(unit_events)
  );

  always @(posedge core_clk) begin
    whole_answer_valid <= 1'b0;
    whole_answer       <= fragment_answer_t'($urandom);
    if (!unit_connected && fragment_request_valid && whole_ready) begin
      whole_wait = pick(1, 6);
    end else if (whole_wait == 0) begin
      whole_wait = -1;
      whole_answer_valid <= 1'b1;
      whole_answer       <= '{entry: entry_t'($urandom), action: FRAGMENT_WHOLE};
    end else if (whole_wait > 0) begin
      whole_wait--;
    end
    whole_ready <= whole_wait < 0 && pick(1, 100) <= 70;
  end

  // The packet buffer takes a link of the unit at least once in any five cycles, and the unit's
  // free requests at random.
  int unit_link_waits;
  int unit_free_cells [$];
  int timeout_cycles [$];

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (unit_link_valid && unit_link_ready) begin
        if (!cell_held[unit_link_cell] || !cell_held[unit_link_next])
          fail(null, $sformatf("unit link %0d to %0d between cells not held", unit_link_cell, unit_link_next));
        links[unit_link_cell] = unit_link_next;
      end
      if (unit_free_valid && unit_free_ready) begin
        automatic cell_t cell_number = unit_free_request.first_cell;
        if (!unit_connected)
          fail(null, "free request of the unit outside the fragment cases");
        if ($test$plusargs("trace"))
          $display("%0t unit free %0d+%0d", $time, unit_free_request.first_cell, unit_free_request.count);
        unit_free_cells.push_back(int'(unit_free_request.count));
        for (int k = 0; k < int'(unit_free_request.count); k++) begin
          release_cell(null, cell_number);
          cell_number = links[cell_number];
        end
      end
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 7; b++)
          if (unit_events[p][b]) begin
            if (p == PORT && b == RE_TIMEOUT)
              timeout_cycles.push_back(table_cycle);
            if (p == PORT)
              seen_reassembly[b]++;
            else
              fail(null, $sformatf("reassembly event %0d on port %0d, which sends nothing", b, p));
          end
    end
    unit_link_waits = unit_link_ready ? 0 : unit_link_waits + 1;
    unit_link_ready <= unit_link_waits >= 3 || pick(1, 100) <= 50;
    unit_free_ready <= pick(1, 100) <= 60;
  end

  // fragment requests and answers, checked against the fragment that the testbench sent
  frame_t request_expect [$];
  frame_t requesting;
  frame_t segment_expect [$];
  frame_t reported;
  frame_t result_expect [$];
  int     table_cycle;
  int     decide_cycle;
  int     cells_held_peak;

  function automatic void check_request(frame_t f);
    fragment_request_t r = fragment_request;
    datagram_t d = f.owner;
    if (r.key !== {d.lac, d.lns, d.identification, 1'(d.ip_protocol == 115)})
      fail(f, $sformatf("request key %h, expected %h", r.key, {d.lac, d.lns, d.identification, 1'(d.ip_protocol == 115)}));
    if (int'(r.offset) != f.fragment_first / 8 || r.more !== f.fragment_more
        || int'(r.payload_length) != f.fragment_length)
      fail(f, $sformatf("request offset %0d more %0d payload %0d, expected %0d %0d %0d", r.offset, r.more,
                        r.payload_length, f.fragment_first / 8, f.fragment_more, f.fragment_length));
    if (f.fragment_first == 0) begin
      if (r.session !== d.session || int'(r.start_offset) != d.start_offset
          || int'(r.header_bytes) != d.first_headers.size())
        fail(f, $sformatf("request session %0d start offset %0d header bytes %0d, expected %0d %0d %0d", r.session,
                          r.start_offset, r.header_bytes, d.session, d.start_offset, d.first_headers.size()));
      if (d.session && (r.tag.frame_class !== d.whole.frame_class || r.tag.encap !== d.whole.encap
                        || r.tag.protocol !== d.whole.protocol || r.tag.index !== d.whole.index
                        || r.tag.key !== d.whole.key))
        fail(f, $sformatf("request tag fields class %0d encap %0d protocol %0d index %h key %h, expected %0d %0d %0d %h %h",
                          r.tag.frame_class, r.tag.encap, r.tag.protocol, r.tag.index, r.tag.key,
                          d.whole.frame_class, d.whole.encap, d.whole.protocol, d.whole.index, d.whole.key));
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_reset && unit_connected) begin
      if (fragment_request_valid && fragment_request_ready) begin
        decide_cycle = table_cycle;
        if (request_expect.size() == 0) begin
          fail(null, $sformatf("unexpected fragment request offset %0d", fragment_request.offset));
        end else begin
          requesting = request_expect.pop_front();
          check_request(requesting);
          if ($test$plusargs("trace"))
            $display("%0t request %s", $time, requesting.name);
        end
      end
      if (fragment_answer_valid) begin
        if ($test$plusargs("trace"))
          $display("%0t answer %0d entry %0d", $time, fragment_answer.action, fragment_answer.entry);
        if (requesting == null) begin
          fail(null, "fragment answer without a request");
        end else begin
          if (fragment_answer.action !== requesting.fragment_action)
            fail(requesting, $sformatf("answer %0d, expected %0d", fragment_answer.action, requesting.fragment_action));
          requesting.entry = int'(fragment_answer.entry);
          if (fragment_answer.action == FRAGMENT_STORE)
            segment_expect.push_back(requesting);
          requesting.answered = 1'b1;
          requesting = null;
        end
      end
    end
  end

  // segment reports, checked at the falling edge once the writes of the same cycle are in memory
  frame_t          report_checks [$];
  segment_report_t report_values [$];
  logic [7:0]      report_held [$];

  always @(posedge core_clk) begin
    if (!core_reset && segment_valid && segment_ready) begin
      if (segment_expect.size() == 0) begin
        fail(null, "segment report without a Store answer");
      end else begin
        reported = segment_expect.pop_front();
        report_checks.push_back(reported);
        report_values.push_back(segment);
        report_held.push_back(held_cells);
        if ($test$plusargs("trace"))
          $display("%0t segment %s entry %0d cells %0d..%0d count %0d bad %0d limit %0d", $time, reported.name,
                   segment.entry, segment.first_cell, segment.last_cell, segment.count, segment.bad, segment.limit);
      end
    end
    if (!core_reset && segment_answer_valid) begin
      if (reported == null) begin
        fail(null, "segment answer without a report");
      end else begin
        if (handoff_complete !== (reported.completes != null))
          fail(reported, $sformatf("hand-off %0d at this report, expected %0d", handoff_complete,
                                   reported.completes != null));
        if (handoff_complete && reported.completes != null) begin
          reported.completes.whole.handoff = handoff;
          reported.completes.whole.handed_off = 1'b1;
          if ($test$plusargs("trace"))
            $display("%0t hand-off %s first cell %0d length %0d start offset %0d chain cells %0d", $time,
                     reported.completes.whole.name, handoff.first_cell, handoff.length, handoff.start_offset,
                     handoff.chain_cells);
        end
        reported = null;
      end
    end
    if (result_valid) begin
      if (result_expect.size() == 0) begin
        fail(null, "datagram result without a grant or refusal");
      end else begin
        automatic frame_t f = result_expect.pop_front();
        if (result_refused !== f.refuse)
          fail(f, $sformatf("datagram result refused %0d, expected %0d", result_refused, f.refuse));
      end
    end
  end

  // the bytes of a segment as the segment layout gives them, word 0 of a first fragment excepted
  function automatic void check_segment(frame_t f, segment_report_t r, logic [7:0] held);
    bit bad = f.expect_bad() || f.expect_limit || f.starved;
    int first_word = f.fragment_first == 0 ? 1 : 0;
    int words = first_word + (f.segment_bytes.size() + 7) / 8;
    if (int'(r.entry) != f.entry)
      fail(f, $sformatf("segment report entry %0d, answered %0d", r.entry, f.entry));
    if (int'(r.count) != f.cells.size())
      fail(f, $sformatf("segment report count %0d, %0d cells taken", r.count, f.cells.size()));
    if (f.cells.size() != 0 && (r.first_cell !== f.cells[0] || r.last_cell !== f.cells[$]))
      fail(f, $sformatf("segment report cells %0d..%0d, taken %0d..%0d", r.first_cell, r.last_cell, f.cells[0],
                        f.cells[$]));
    if (r.bad !== bad || r.limit !== f.expect_limit)
      fail(f, $sformatf("segment report bad %0d limit %0d, expected %0d %0d", r.bad, r.limit, bad, f.expect_limit));
    if (r.limit && int'(held) + f.cells.size() + 1 <= int'(reassembly_cell_limit))
      fail(f, $sformatf("limit reported with %0d held and %0d cells against %0d", held, f.cells.size(),
                        reassembly_cell_limit));
    if (bad)
      return;
    if (f.cells.size() != (words + 7) / 8)
      fail(f, $sformatf("segment of %0d words in %0d cells", words, f.cells.size()));
    for (int word = first_word; word < words && word / 8 < f.cells.size(); word++) begin
      logic [71:0] stored_word = memory[{f.cells[word / 8], 3'(word % 8)}];
      int position = 8 * (word - first_word);
      int valid = f.segment_bytes.size() - position > 8 ? 8 : f.segment_bytes.size() - position;
      bit last = word == words - 1;
      for (int k = 0; k < 8; k++) begin
        logic [7:0] expected = k < valid ? f.segment_bytes[position + k] : 8'd0;
        if (stored_word[8*k +: 8] !== expected) begin
          fail(f, $sformatf("segment byte %0d is %h, expected %h", position + k, stored_word[8*k +: 8], expected));
          return;
        end
      end
      if (stored_word[WORD_SEGMENT_END] !== (last && f.fragment_more)
          || stored_word[WORD_FRAME_END] !== (last && !f.fragment_more))
        fail(f, $sformatf("segment word %0d: segment end %0d, frame end %0d", word, stored_word[WORD_SEGMENT_END],
                          stored_word[WORD_FRAME_END]));
      if (last && !f.fragment_more && int'(stored_word[67:65]) != valid - 1)
        fail(f, $sformatf("byte count %0d on the last word, expected %0d", stored_word[67:65], valid - 1));
    end
  endfunction

  always @(negedge core_clk) begin
    while (report_checks.size() != 0)
      check_segment(report_checks.pop_front(), report_values.pop_front(), report_held.pop_front());
  end

  always @(posedge core_clk) begin
    if (int'(held_cells) > cells_held_peak)
      cells_held_peak = int'(held_cells);
    table_cycle++;
  end

  // dropped frames are checked by the absence of their tag request
  function automatic void settle_drops(frame_t stream [$]);
    foreach (stream[k]) begin
      if (stream[k].outcome != GOOD_TAG) begin
        frames_checked++;
        if (stream[k].failed) failed++; else passed++;
      end
    end
  endfunction

  task automatic wait_idle(int limit);
    int cycles = 0;
    while ((rx_queue.size() != 0 || tag_expect.size() != 0 || end_expect.size() != 0 || granting != null
            || answering != null || freeing != null || storing != null || request_expect.size() != 0
            || requesting != null || segment_expect.size() != 0 || reported != null) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (20) @(posedge core_clk);
    if (cycles >= limit)
      fail(null, $sformatf("traffic did not drain: queue %0d, tags %0d, ends %0d, requests %0d, segments %0d, %s%s%s%s",
                           rx_queue.size(), tag_expect.size(), end_expect.size(), request_expect.size(),
                           segment_expect.size(),
                           granting == null ? "" : " granting", answering == null ? "" : " answering",
                           freeing == null ? "" : " freeing", storing == null ? "" : {" storing ", storing.name}));

    // a frame whose tag request never came fails, and the frames behind it are still checked
    if (cycles >= limit && rx_queue.size() == 0 && granting == null && storing == null && end_expect.size() == 0) begin
      foreach (tag_expect[k]) begin
        fail(tag_expect[k], "no tag request");
        frames_checked++;
        failed++;
      end
      tag_expect = {};
    end
  endtask

  function automatic void global_check(bit ok, string message);
    frames_checked++;
    if (ok) begin
      passed++;
    end else begin
      failed++;
      fail(null, message);
    end
  endfunction

  // directed and random stream
  frame_t stream [$];

  function automatic void add(frame_t f);
    stream.push_back(f);
  endfunction

  function automatic void build_directed();
    frame_t f;
    logic [15:0] protocols [9] = '{16'h0021, 16'h0057, 16'hC021, 16'hC023, 16'hC223,
                                   16'h8021, 16'h8057, 16'h80FD, 16'h0281};
    int sizes [10] = '{0, 1, 7, 8, 9, 38, 56, 57, 100, 1492};

    // pppoe with 0, 1 and 2 vlan tags, every protocol code, sizes around word and cell edges
    for (int vlans = 0; vlans <= 2; vlans++)
      foreach (protocols[p])
        add(pppoe(vlans, protocols[p], sizes[(p + 3 * vlans) % 10]));
    foreach (sizes[s])
      for (int vlans = 0; vlans <= 2; vlans++)
        add(pppoe(vlans, 16'h0021, sizes[s]));

    // every combination of the optional l2tp fields, with and without address and control
    for (int fields = 0; fields < 8; fields++)
      for (int control = 0; control < 2; control++)
        foreach (sizes[s])
          if (s % 3 == (fields + control) % 3)
            add(l2tp((fields + s) % 3, 1'(fields), 1'(fields >> 1), 1'(fields >> 2), (fields >> 2) ? s % 6 : 0,
                     1'(control), protocols[s % 9], sizes[s], 5 + s % 3));
    for (int pad = 0; pad < 9; pad++)
      add(l2tp(pad % 3, 1'b1, 1'b0, 1'b1, pad, 1'(pad), 16'h0021, 20 + pad));
    add(l2tp(2, 1'b1, 1'b1, 1'b1, 7, 1'b1, 16'h0021, 1452, 15));

    // every exception class, malformed case and compressed protocol
    for (int k = 0; k < 40; k++) add(exception_random());
    for (int k = 0; k < 48; k++) add(malformed_random());
    for (int k = 0; k < 15; k++) add(pfc_random());

    // mac errors, each status bit
    for (int bit_number = 0; bit_number < 6; bit_number++) begin
      f = session_random(200);
      f.errors = 6'(1 << bit_number);
      add(f);
      f = exception_random();
      f.errors = 6'(1 << bit_number);
      add(f);
    end

    // frames shorter than their length fields
    add(pppoe(0, 16'h0021, 40, 1'b0, 30));
    add(pppoe(1, 16'h0057, 100, 1'b0, 1));
    add(l2tp(0, 1'b1, 1'b0, 1'b0, 0, 1'b1, 16'h0021, 60, 5, 1'b0, 20));
    add(l2tp(2, 1'b0, 1'b1, 1'b1, 3, 1'b0, 16'h0021, 500, 6, 1'b0, 1));
    begin
      byte unsigned body [$];
      for (int k = 0; k < 80; k++) body.push_back(8'($urandom));
      f = ipv4("tcp_short", 0, 6, 16'h0000, 5, body, $urandom, 50);
      ip_exception(f, CLASS_OTHER);
      add(f);
    end

    // the longest frames
    add(pppoe(2, 16'h0021, 1566));
    f = pppoe(0, 16'h0021, 1578);
    f.errors = 6'b000010;
    add(f);
    f = pppoe(1, 16'h0021, 1700);
    f.errors = 6'b000010;
    add(f);

    // flushes before and after the tag decision
    f = pppoe(1, 16'h0021, 300);  f.flush_at = 2;  add(f);
    f = l2tp_random(400);         f.flush_at = 1;  add(f);
    f = pppoe(0, 16'h0021, 600);  f.flush_at = 40; f.flush_late = 1'b1; add(f);
    f = l2tp_random(800);         f.flush_at = 60; f.flush_late = 1'b1; add(f);
    f = exception_random();
    while (f.data.size() < 200) f = exception_random();
    f.flush_at = 30; f.flush_late = 1'b1; add(f);

    // a start word in the middle of a frame ends it, and the frame it starts is lost
    f = pppoe(0, 16'h0021, 500); f.flush_at = 50; f.flush_late = 1'b1; f.abandon = 1'b1; add(f);
    f = pppoe(0, 16'h0021, 100); f.lost = 1'b1; add(f);
    f = pppoe(1, 16'h0021, 300); f.flush_at = 2; f.abandon = 1'b1; add(f);
    f = pppoe(0, 16'h0021, 100); f.lost = 1'b1; add(f);

    // frames that start while the port is disabled
    f = pppoe(0, 16'h0021, 200); f.disabled = 1'b1; add(f);
    f = l2tp_random(60);         f.disabled = 1'b1; add(f);

    // words lost to an overflow before the status word
    f = pppoe(0, 16'h0021, 400); f.cut_at = 30; f.errors = 6'b001000; add(f);
    f = l2tp_random(40); f.cut_at = 5; f.errors = 6'b001000; f.outcome = DROP_MALFORMED; f.name = {"cut_", f.name}; add(f);

    // refusals
    for (int k = 0; k < 6; k++) begin
      f = (k % 3 == 2) ? exception_random() : session_random(300);
      f.refuse = 1'b1;
      add(f);
    end

    // no free cell at the first cell and later
    for (int k = 0; k < 6; k++) begin
      f = session_random(1400);
      while (f.payload_length < 300) f = session_random(1400);
      f.starve_after = k % 3;
      add(f);
    end

    // drop notices while the frame is written and around its end
    for (int k = 0; k < 12; k++) begin
      f = session_random(1400);
      f.drop_notice = 1'b1;
      f.notice_delay = (k < 6) ? pick(0, 40) : pick(0, 400);
      add(f);
    end

    // both answers to long frames
    for (int k = 0; k < 4; k++) begin
      f = session_random(1400);
      f.answer = (k % 2) ? ANSWER_STALE : ANSWER_ACCEPTED;
      add(f);
    end
  endfunction

  function automatic frame_t random_frame();
    frame_t f;
    int choice = pick(1, 100);
    if (choice <= 50)
      f = session_random(pick(0, 3) == 0 ? 1400 : 120);
    else if (choice <= 70)
      f = exception_random();
    else if (choice <= 78)
      f = malformed_random();
    else if (choice <= 82)
      f = pfc_random();
    else
      f = session_random(600);
    add_trouble(f);
    return f;
  endfunction

  // one frame in 40 meets a mac error, a refusal, a drop notice, a missing cell or a late flush
  function automatic void add_trouble(frame_t f);
    if (f.outcome == GOOD_TAG) begin
      case (pick(1, 40))
        1: f.errors = 6'(1 << pick(0, 5));
        2: f.refuse = 1'b1;
        3: begin
          f.drop_notice = 1'b1;
          f.notice_delay = pick(0, 200);
        end
        4: if (f.payload_length > 200) f.starve_after = pick(0, 2);
        5: if (f.data.size() > 200) begin
          f.flush_at = pick(45, f.data.size() / 4 - 2);
          f.flush_late = 1'b1;
        end
        default: ;
      endcase
    end
  endfunction

  function automatic frame_t minimum_frame(int k);
    frame_t f;
    case (k % 4)
      0: f = pppoe(0, 16'h0021, 38);
      1: f = pppoe(2, 16'hC021, 30);
      2: f = l2tp(0, 1'b1, 1'b1, 1'b0, 0, 1'b1, 16'h0021, 0);
      default: begin
        f = ethernet("arp", 0, 16'h0806, {$urandom, 16'($urandom)});
        f.put_random(28);
        f.pad_to(60);
        as_exception(f, CLASS_ARP);
      end
    endcase
    return f;
  endfunction

  // minimum-size frames timed as on the wire, 84 byte times each
  task automatic wire_stream(int count, bit l2tpv3_frames = 1'b0);
    frame_t f;
    for (int k = 0; k < count; k++) begin
      f = l2tpv3_frames ? minimum_l2tpv3() : minimum_frame(k);
      if (f.data.size() != 60)
        fail(f, $sformatf("wire frame of %0d bytes", f.data.size()));
      stream.push_back(f);
      tag_expect.push_back(f);
      #64ns;
      for (int word = 0; word < 15; word++) begin
        #32ns;
        rx_queue.push_back(data_word(f, word));
      end
      #32ns;
      rx_queue.push_back(status_word(f));
      count_status(f);
      #96ns;
    end
  endtask

  // outer fragments: a datagram is the frame expected at the tag request, its fragments are wire frames
  class datagram_t;
    frame_t       whole;
    byte unsigned ip_payload [$];
    logic [31:0]  lac;
    logic [31:0]  lns;
    logic [15:0]  identification;
    int           ip_protocol = 17;
    int           header_bytes;
    bit           session_header = 1'b1;
    int           shortest_session;
    bit           session;
    int           start_offset;
    byte unsigned first_headers [$];
    frame_t       pieces [$];
  endclass

  int timer_delays [$];
  logic [3:0] store_state_seen;

  always @(posedge core_clk) begin
    if ($test$plusargs("trace") && dut.store.state != store_state_seen)
      $display("%0t store %s", $time, dut.store.state.name());
    store_state_seen <= dut.store.state;
    if ($test$plusargs("trace") && free_valid && free_ready)
      $display("%0t free %0d+%0d", $time, free_request.first_cell, free_request.count);
  end

  // an L2TPv2 datagram; pad >= 0 adds the offset field with that many pad bytes
  function automatic datagram_t make_datagram(int payload, bit with_length = 1'b0, bit with_sequence = 1'b0,
                                              bit address_control = 1'b1, logic [15:0] protocol = 16'h0021,
                                              int pad = -1, logic [15:0] flags_extra = 16'h0000,
                                              logic [15:0] destination_port = L2TP_PORT, bit compressed = 1'b0);
    datagram_t d = new;
    frame_t body = new;
    frame_t f = new;
    logic [15:0] tunnel = 16'($urandom);
    logic [15:0] session = 16'($urandom);
    int flags = 16'h0002 | (with_length ? 16'h4000 : 0) | (with_sequence ? 16'h0800 : 0) | (pad >= 0 ? 16'h0200 : 0)
              | int'(flags_extra);
    int l2tp_bytes = 6 + (with_length ? 2 : 0) + (with_sequence ? 4 : 0) + (pad >= 0 ? 2 + pad : 0);
    int ppp_bytes = (address_control ? 2 : 0) + (compressed ? 1 : 2) + payload;
    d.lac = $urandom;
    d.lns = $urandom;
    d.identification = 16'($urandom);
    body.put16(1701);
    body.put16(int'(destination_port));
    body.put16(8 + l2tp_bytes + ppp_bytes);
    body.put16(0);
    body.put16(flags);
    if (with_length)
      body.put16(l2tp_bytes + ppp_bytes);
    body.put16(int'(tunnel));
    body.put16(int'(session));
    if (with_sequence)
      body.put32($urandom);
    if (pad >= 0) begin
      body.put16(pad);
      body.put_random(pad);
    end
    if (address_control) begin
      body.put8(8'hFF);
      body.put8(8'h03);
    end
    if (compressed)
      body.put8(int'(protocol[7:0]) | 1);
    else
      body.put16(int'(protocol));
    d.header_bytes = body.data.size();
    body.put_random(payload);
    d.ip_payload = body.data;
    d.session_header = flags[15] == 1'b0 && flags[3:0] == 4'd2 && destination_port == L2TP_PORT && d.header_bytes <= 63;
    f.name = $sformatf("datagram#%0d", frames_built);
    frames_built++;
    f.datagram = 1'b1;
    f.owner = d;
    f.outcome = GOOD_TAG;
    f.errors = '0;
    f.answer = ANSWER_RANDOM;
    f.frame_class = protocol[15] ? CLASS_SESSION_CONTROL : CLASS_SESSION_DATA;
    f.encap = ENCAP_L2TPV2;
    f.protocol = protocol_code(protocol);
    f.index = session;
    f.key = 96'({d.lac, tunnel});
    d.whole = f;
    return d;
  endfunction

  // One fragment carrying IP payload bytes first to first + length - 1 and the answer it should get. A
  // fragment of protocol 17, or 115 with L2TPv3 enabled, sends a request; any other is class 5.
  function automatic frame_t fragment(datagram_t d, int first, int length, bit more, int vlans = 0,
                                      int ip_words = 5, int ip_protocol = -1,
                                      fragment_action_t action = FRAGMENT_STORE);
    frame_t f = ethernet("fragment", vlans, 16'h0800, {$urandom, 16'($urandom)});
    int header;
    if (ip_protocol < 0)
      ip_protocol = d.ip_protocol;
    f.name = $sformatf("%s_%0d+%0d", f.name, first, length);
    f.ip_start = f.data.size();
    f.put8(8'h40 | ip_words);
    f.put8(0);
    f.put16(4 * ip_words + length);
    f.put16(int'(d.identification));
    f.put16((more ? 16'h2000 : 0) | (first / 8));
    f.put8(64);
    f.put8(ip_protocol);
    f.put16(int'($urandom));
    f.put32(d.lac);
    f.put32(d.lns);
    f.put_random(4 * (ip_words - 5));
    header = f.data.size();
    for (int k = first; k < first + length; k++)
      f.put8(int'(d.ip_payload[k]));
    f.pad_to(60);

    f.owner = d;
    f.fragment_first = first;
    f.fragment_length = length;
    f.fragment_more = more;
    f.fragment_action = action;
    f.request = ip_protocol == 17 || ip_protocol == 115 && settings.enable;
    f.outcome = GOOD_TAG;
    if (!f.request)
      ip_exception(f, CLASS_OTHER);
    else if (action == FRAGMENT_WHOLE)
      ip_exception(f, CLASS_FRAGMENT);
    else
      f.outcome = NO_TAG;

    // the first fragment decides what the datagram is and how it is stored
    if (first == 0 && f.request) begin
      d.session = d.session_header && length >= d.shortest_session;
      d.first_headers = f.data[0:header - 1];
      d.start_offset = d.session ? d.header_bytes : (8 - header % 8) % 8;
      if (!d.session) begin
        d.whole.frame_class = CLASS_FRAGMENT;
        d.whole.encap = ENCAP_NONE;
        d.whole.protocol = PROTO_NONE;
        d.whole.index = '0;
        d.whole.key = '0;
      end
    end
    if (first == 0 && !d.session) begin
      repeat (d.start_offset) f.segment_bytes.push_back(8'd0);
      for (int k = 0; k < header; k++)
        f.segment_bytes.push_back(f.data[k]);
    end
    for (int k = first; k < first + length; k++)
      f.segment_bytes.push_back(d.ip_payload[k]);
    return f;
  endfunction

  // the datagram's tag request follows the fragment that completes it, before any later frame
  task automatic send(frame_t f, datagram_t completes = null);
    if (f.request && unit_connected) begin
      request_expect.push_back(f);
      if (f.fragment_action != FRAGMENT_WHOLE)
        expected_reassembly[RE_FRAGMENT]++;
      if (f.fragment_action == FRAGMENT_STORE)
        f.owner.pieces.push_back(f);
    end
    f.completes = completes;
    stream.push_back(f);
    deliver(f);
    if (completes != null) begin
      stream.push_back(completes.whole);
      tag_expect.push_back(completes.whole);
    end
  endtask

  // the fragments of sizes in the order given by order (indices, the last fragment is sizes.size())
  task automatic send_datagram(datagram_t d, int sizes [$], int vlans = 0, int ip_words = 5, int order [$] = {});
    int starts [$];
    int first = 0;
    foreach (sizes[k]) begin
      starts.push_back(first);
      first += sizes[k];
    end
    starts.push_back(first);
    sizes.push_back(d.ip_payload.size() - first);
    if (order.size() == 0)
      foreach (sizes[k]) order.push_back(k);
    foreach (order[k])
      send(fragment(d, starts[order[k]], sizes[order[k]], order[k] != sizes.size() - 1, vlans, ip_words),
           k == order.size() - 1 ? d : null);
  endtask

  // the unit's events of this phase against those expected, so a fault is counted in its own phase only
  int seen_before [7];
  int expected_before [7];

  function automatic void check_reassembly_events();
    for (int b = 0; b < 7; b++) begin
      global_check(seen_reassembly[b] - seen_before[b] == expected_reassembly[b] - expected_before[b],
                   $sformatf("reassembly event %0d counted %0d times, expected %0d", b,
                             seen_reassembly[b] - seen_before[b], expected_reassembly[b] - expected_before[b]));
      seen_before[b] = seen_reassembly[b];
      expected_before[b] = expected_reassembly[b];
    end
  endfunction

  task automatic wait_timeouts();
    wait_idle(100000);
    repeat (37 * 256) @(posedge core_clk);
    wait_idle(100000);
  endtask

  function automatic void expect_drop(int timeouts, int overlaps, int limits, int drops);
    expected_reassembly[RE_TIMEOUT] += timeouts;
    expected_reassembly[RE_ORDER]   += overlaps;
    expected_reassembly[RE_LIMIT]   += limits;
    expected_reassembly[RE_DROP]    += drops;
  endfunction

  // cells freed by the unit's own free requests since mark
  function automatic int unit_freed(int mark);
    int cells = 0;
    for (int k = mark; k < unit_free_cells.size(); k++)
      cells += unit_free_cells[k];
    return cells;
  endfunction

  function automatic int segment_cells(frame_t f);
    return (f.segment_bytes.size() + (f.fragment_first == 0 ? 8 : 0) + 63) / 64;
  endfunction

  // four datagrams of 1,600 bytes unfragmented in fragments of 1,480, 72 and 10 bytes, 24, 2 and 1 cells
  task automatic interleaved_datagrams(int limit);
    datagram_t full [4];
    frame_t f;
    int mark = unit_free_cells.size();
    int last = 1480 + 72;

    wait_idle(200000);
    reassembly_cell_limit = 8'(limit);
    cells_held_peak = 0;
    for (int k = 0; k < 4; k++) begin
      full[k] = make_datagram(1544);
      send(fragment(full[k], 0, 1480, 1'b1));
    end
    for (int k = 0; k < 4; k++)
      send(fragment(full[k], 1480, 72, 1'b1));
    for (int k = 0; k < 4; k++) begin
      f = fragment(full[k], last, full[k].ip_payload.size() - last, 1'b0);
      if (k == 0 && limit < 105) begin
        f.expect_limit = 1'b1;
        send(f);
      end else begin
        send(f, full[k]);
      end
    end
    wait_idle(200000);
    repeat (200) @(posedge core_clk);

    if (limit >= 105) begin
      global_check(cells_held_peak >= 104 && cells_held_peak <= 105,
                   $sformatf("limit %0d: %0d cells held at most, expected 104 or 105", limit, cells_held_peak));
      global_check(unit_freed(mark) == 0, $sformatf("limit %0d: four full-size datagrams freed %0d cells", limit,
                                                    unit_freed(mark)));
      foreach (full[k])
        global_check(full[k].whole.cells.size() == 27, $sformatf("limit %0d: full-size datagram in %0d cells", limit,
                                                                 full[k].whole.cells.size()));
    end else begin
      expect_drop(0, 0, 1, 1);
      global_check(cells_held_peak == 104, $sformatf("limit %0d: %0d cells held at most", limit, cells_held_peak));
      global_check(unit_freed(mark) == 26 && unit_free_cells.size() == mark + 1,
                   $sformatf("limit %0d: the first datagram freed %p, expected one chain of 26 cells", limit,
                             unit_free_cells[mark:$]));
    end
    $display("reassembly cell limit %0d: four interleaved full-size datagrams, %0d cells held at most", limit,
             cells_held_peak);
    reassembly_cell_limit = 8'(REASSEMBLY_CELL_LIMIT_MAX);
  endtask

  // The last fragment's request reaches the unit shift cycles after the 36th tick of its entry's timer.
  // A request that waits when the timer falls due is served first, so its segment is pending when the
  // timer drops the entry and is freed at its report; a request behind the timer job opens a new entry.
  task automatic expiry_cycle_case(int shift);
    datagram_t d = make_datagram(400);
    datagram_t probe = make_datagram(400);
    frame_t f;
    int push_cycle;
    int latency;
    int ahead;
    int mark;
    int expired = seen_reassembly[RE_EXPIRED];

    // the latency from the push to the request, on a last fragment that arrives first
    valid_percent = 100;
    wait_idle(200000);
    f = fragment(probe, 200, probe.ip_payload.size() - 200, 1'b0);
    @(negedge core_clk);
    push_cycle = table_cycle;
    send(f);
    wait_idle(200000);
    latency = decide_cycle - push_cycle;
    send(fragment(probe, 0, 200, 1'b1), probe);
    wait_idle(200000);

    f = fragment(d, 0, 200, 1'b1);
    send(f);
    wait_idle(10000);
    mark = unit_free_cells.size();
    while (unit.timer[f.entry] != 6'd35)
      @(negedge core_clk);
    ahead = (256 - int'(unit.tick_count)) % 256;
    repeat (ahead + shift - latency) @(negedge core_clk);
    f = fragment(d, 200, d.ip_payload.size() - 200, 1'b0);
    send(f);
    wait_idle(200000);
    repeat (200) @(posedge core_clk);
    if (shift <= 0) begin
      expected_reassembly[RE_EXPIRED]++;
      expect_drop(1, 0, 0, 1);
      global_check(seen_reassembly[RE_EXPIRED] == expired + 1 && unit_freed(mark) == 8,
                   $sformatf("request %0d cycles after the timer fell due: %0d expired fragments, %0d cells freed",
                             shift, seen_reassembly[RE_EXPIRED] - expired, unit_freed(mark)));
    end else begin
      expect_drop(2, 0, 0, 2);
      global_check(seen_reassembly[RE_EXPIRED] == expired && unit_freed(mark) == 4,
                   $sformatf("request %0d cycles after the timer fell due: %0d expired fragments, %0d cells freed",
                             shift, seen_reassembly[RE_EXPIRED] - expired, unit_freed(mark)));
    end
    $display("last fragment requested %0d cycles after its entry's 36th tick (latency %0d cycles): %s", shift,
             latency, seen_reassembly[RE_EXPIRED] > expired ? "freed at its report" : "opened a new entry");
    valid_percent = 80;
    wait_timeouts();
  endtask

  // first fragments that are not session data, each datagram delivered whole as class 6
  function automatic datagram_t non_session_datagram(int kind);
    case (kind)
      0: return make_datagram(pick(100, 500), 1'b1, 1'b1, 1'b0, 16'hC021, -1, 16'h8000);
      1: return make_datagram(pick(100, 500), 1'b0, 1'b0, 1'b1, 16'h0021, -1, 16'h0000, 16'd53);
      2: return make_datagram(pick(100, 500), 1'b0, 1'b0, 1'b1, 16'h0021, -1, 16'h0001);
      default: return make_datagram(pick(100, 500), 1'b1, 1'b1, 1'b1, 16'h0021, 38);
    endcase
  endfunction

  task automatic reassembly_cases();
    datagram_t d;
    datagram_t other [24];
    frame_t f;
    int mark;
    int sizes [$];
    int opened [$];
    int expired [$];
    int timeouts;

    wait_idle(200000);
    reassembly_phase = 1'b1;
    unit_connected = 1'b1;
    stream = {};

    // two and three fragments, every partial word length and ring offset, vlans and ip options, in order
    for (int k = 0; k < 48; k++) begin
      d = make_datagram(pick(40, 900), 1'(k % 2), 1'(k / 2 % 2), 1'(k / 4 % 2), ppp_protocol());
      sizes = {8 * pick(4, 16)};
      if (k % 3 == 2)
        sizes.push_back(8 * pick(1, 12));
      if (sizes[0] + (sizes.size() > 1 ? sizes[1] : 0) >= d.ip_payload.size())
        sizes = {32};
      send_datagram(d, sizes, k % 3, (k % 4 == 3) ? 6 : 5);
    end
    wait_idle(200000);

    // the same with the last fragment first, the middle one first and in reverse
    for (int k = 0; k < 24; k++) begin
      d = make_datagram(pick(120, 900), 1'(k % 2), 1'(k / 2 % 2), 1'(k / 4 % 2), ppp_protocol());
      sizes = {8 * pick(4, 10), 8 * pick(1, 4)};
      case (k % 4)
        0: send_datagram(d, sizes, k % 3, 5 + k % 3, '{2, 0, 1});
        1: send_datagram(d, sizes, k % 3, 5 + k % 3, '{1, 0, 2});
        2: send_datagram(d, sizes, k % 3, 5 + k % 3, '{2, 1, 0});
        default: send_datagram(d, sizes, k % 3, 5 + k % 3, '{1, 2, 0});
      endcase
    end
    wait_idle(200000);

    // an 8-byte middle fragment and last fragments of 1 to 7 bytes
    for (int last = 1; last <= 7; last++) begin
      d = make_datagram(88 + last);
      send_datagram(d, '{88, 8}, 0, 5, last % 2 ? '{2, 1, 0} : '{0, 1, 2});
    end

    // eight fragments in a shuffled order, and a ninth fragment drops its datagram
    d = make_datagram(600);
    send_datagram(d, '{64, 64, 64, 64, 64, 64, 64}, 1, 5, '{3, 7, 0, 5, 1, 6, 2, 4});
    d = make_datagram(700);
    mark = unit_free_cells.size();
    for (int k = 0; k < 8; k++)
      send(fragment(d, 64 * k, 64, 1'b1));
    f = fragment(d, 512, d.ip_payload.size() - 512, 1'b0);
    f.fragment_action = FRAGMENT_DISCARD;
    send(f);
    expect_drop(0, 1, 0, 1);
    wait_idle(200000);
    repeat (200) @(posedge core_clk);
    global_check(unit_freed(mark) == 2 + 7 * 1, $sformatf("eight segments of a ninth fragment's datagram freed %0d cells",
                                                         unit_freed(mark)));

    // other frames between the fragments of a datagram
    mark = unit_free_cells.size();
    d = make_datagram(600);
    send(fragment(d, 0, 304, 1'b1));
    for (int k = 0; k < 3; k++) begin
      f = pppoe(0, 16'h0021, pick(100, 1400));
      stream.push_back(f);
      deliver(f);
    end
    send(fragment(d, 304, d.ip_payload.size() - 304, 1'b0), d);
    wait_idle(200000);
    global_check(unit_freed(mark) == 0, $sformatf("%0d cells freed by complete datagrams", unit_freed(mark)));

    // a fragment of another protocol with the same key is class 5 and leaves the reassembly alone
    d = make_datagram(300);
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 200, 40, 1'b0, 0, 5, 6));
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0), d);
    wait_idle(200000);

    // a duplicate, a duplicate first fragment, an overlap and a payload not a multiple of 8: each drops its
    // datagram at that fragment, and the rest of the datagram is discarded
    mark = unit_free_cells.size();
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 200, 200, 1'b1));
    send(fragment(d, 200, 200, 1'b1, 0, 5, -1, FRAGMENT_DISCARD));
    send(fragment(d, 400, d.ip_payload.size() - 400, 1'b0, 0, 5, -1, FRAGMENT_DISCARD));
    expect_drop(0, 1, 0, 1);
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 0, 200, 1'b1, 0, 5, -1, FRAGMENT_DISCARD));
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0, 0, 5, -1, FRAGMENT_DISCARD));
    expect_drop(0, 1, 0, 1);
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 192, d.ip_payload.size() - 192, 1'b0, 0, 5, -1, FRAGMENT_DISCARD));
    expect_drop(0, 1, 0, 1);
    wait_idle(200000);
    repeat (200) @(posedge core_clk);
    global_check(unit_freed(mark) == 4 + 4 + 4 + 4, $sformatf("%0d cells freed for three overlap drops, expected 16",
                                                             unit_freed(mark)));
    mark = unit_free_cells.size();
    d = make_datagram(600);
    send(fragment(d, 0, 203, 1'b1, 0, 5, -1, FRAGMENT_DISCARD));
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0, 0, 5, -1, FRAGMENT_DISCARD));
    expect_drop(0, 1, 0, 1);
    wait_idle(200000);
    repeat (200) @(posedge core_clk);
    global_check(unit_freed(mark) == 0, "a datagram dropped at its first request freed cells");
    wait_timeouts();

    // a gap is no error: a datagram missing its middle fragment waits for it and ends by its timer
    mark = unit_free_cells.size();
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 400, d.ip_payload.size() - 400, 1'b0));
    expect_drop(1, 0, 0, 1);
    wait_timeouts();
    global_check(unit_freed(mark) == 8, $sformatf("a datagram with a gap freed %0d cells at its timeout, expected 8",
                                                 unit_freed(mark)));

    // The port's own entries and the 16 shared ones: three datagrams dropped at their first fragment hold
    // entries 8 to 10, and 17 open datagrams the rest. A new datagram takes the lowest dropped entry, the
    // rest of a dropped datagram whose entry is still held is discarded, and once its entry has been taken
    // and freed the rest of the other opens an entry of its own, which times out.
    for (int k = 0; k < 3; k++) begin
      other[k] = make_datagram(600);
      f = fragment(other[k], 0, 203, 1'b1, 0, 5, -1, FRAGMENT_DISCARD);
      send(f);
      expect_drop(0, 1, 0, 1);
    end
    for (int k = 3; k < 20; k++) begin
      other[k] = make_datagram(600);
      send(fragment(other[k], 0, 200, 1'b1));
    end
    expect_drop(17, 0, 0, 17);
    d = make_datagram(400);
    f = fragment(d, 0, 200, 1'b1);
    send(f);
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0), d);
    send(fragment(other[1], 200, 200, 1'b1, 0, 5, -1, FRAGMENT_DISCARD));
    send(fragment(other[0], 200, 200, 1'b1));
    expect_drop(1, 0, 0, 1);
    wait_idle(200000);
    global_check(f.entry == 4 * PORT, $sformatf("new datagram took entry %0d, expected the dropped entry %0d", f.entry,
                                                4 * PORT));
    wait_timeouts();

    // twenty open datagrams hold every entry that the port can take, so a fragment of a 21st is Whole, and
    // each of the twenty ends 36 ticks after its opening
    timeouts = seen_reassembly[RE_TIMEOUT];
    opened = {};
    for (int k = 0; k < 20; k++) begin
      other[k] = make_datagram(600);
      f = fragment(other[k], 0, 200, 1'b1);
      send(f);
      while (!f.answered)
        @(posedge core_clk);
      opened.push_back(table_cycle);
    end
    d = make_datagram(600);
    send(fragment(d, 200, 200, 1'b1, 0, 5, -1, FRAGMENT_WHOLE));
    send(fragment(d, 0, 200, 1'b1, 0, 5, -1, FRAGMENT_WHOLE));
    expect_drop(20, 0, 0, 20);
    timeout_cycles = {};
    wait_timeouts();
    global_check(timeout_cycles.size() == 20, $sformatf("%0d timeouts for twenty datagrams", timeout_cycles.size()));
    opened.sort();
    timeout_cycles.sort();
    foreach (timeout_cycles[k])
      if (k < opened.size())
        global_check(timeout_cycles[k] - opened[k] >= 35 * 256 && timeout_cycles[k] - opened[k] <= 36 * 256 + 20 * 45,
                     $sformatf("timeout %0d cycles after the opening answer", timeout_cycles[k] - opened[k]));
    $display("reassembly timer: %0d datagrams timed out between %0d and %0d cycles after their opening", opened.size(),
             timeout_cycles[0] - opened[0], timeout_cycles[$] - opened[$]);

    // the last fragment just within the timer completes; just beyond it opens an entry that times out
    d = make_datagram(400);
    send(fragment(d, 0, 200, 1'b1));
    wait_idle(10000);
    repeat (35 * 256 - 400) @(posedge core_clk);
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0), d);
    d = make_datagram(400);
    send(fragment(d, 0, 200, 1'b1));
    wait_idle(10000);
    repeat (36 * 256 + 100) @(posedge core_clk);
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0));
    expect_drop(2, 0, 0, 2);
    wait_timeouts();

    // cell limit of 40: two first fragments of 19 cells fit, a third stops at 2 cells and is dropped
    reassembly_cell_limit = 8'd40;
    mark = unit_free_cells.size();
    for (int k = 0; k < 3; k++) begin
      other[k] = make_datagram(1300);
      f = fragment(other[k], 0, 1200, 1'b1);
      f.expect_limit = k == 2;
      send(f);
    end
    expect_drop(2, 0, 1, 3);
    wait_idle(200000);
    repeat (200) @(posedge core_clk);
    global_check(unit_free_cells.size() == mark + 1 && unit_freed(mark) == 2,
                 $sformatf("cell limit freed %p, expected 2 cells", unit_free_cells[mark:$]));
    wait_timeouts();
    global_check(unit_freed(mark) == 2 + 19 + 19, $sformatf("cell limit case freed %0d cells in all", unit_freed(mark)));
    reassembly_cell_limit = 8'(REASSEMBLY_CELL_LIMIT_MAX);

    // four interleaved full-size datagrams of 27 cells at the reset limit and at 105 all complete, and at
    // 104 the first of them is dropped at its last fragment
    interleaved_datagrams(REASSEMBLY_CELL_LIMIT_MAX);
    interleaved_datagrams(105);
    interleaved_datagrams(104);

    // The last fragment requested just before, at and after its entry's timer falls due.
    // +no_expiry_cases leaves them out for the planted faults, which end at their first failure.
    if (!$test$plusargs("no_expiry_cases")) begin
      expiry_cycle_case(-8);
      expiry_cycle_case(0);
      expiry_cycle_case(8);
    end

    // the unfragmented frame over MAX_FRAME_LENGTH, found at the last fragment
    max_frame_length = 11'd400;
    mark = unit_free_cells.size();
    d = make_datagram(420);
    send(fragment(d, 0, 248, 1'b1));
    send(fragment(d, 248, d.ip_payload.size() - 248, 1'b0, 0, 5, -1, FRAGMENT_DISCARD));
    expect_drop(0, 0, 1, 1);
    wait_idle(200000);
    repeat (200) @(posedge core_clk);
    max_frame_length = 11'd1600;
    global_check(unit_freed(mark) == 4, $sformatf("datagram over the frame limit freed %0d cells, expected 4",
                                                 unit_freed(mark)));
    wait_timeouts();

    // a refused tag frees the chain and is not counted as refused
    d = make_datagram(500);
    d.whole.refuse = 1'b1;
    mark = parser_frees.size();
    send_datagram(d, '{256}, 0, 5, '{1, 0});
    wait_idle(200000);
    global_check(parser_frees.size() == mark + 1 && parser_frees[$] == 5 + 5,
                 $sformatf("refused datagram freed %p, expected one chain of 10 cells", parser_frees[mark:$]));

    // a bad fragment, a missing cell and a flush each drop the datagram at their report
    mark = unit_free_cells.size();
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    f = fragment(d, 200, 200, 1'b1);
    f.errors = 6'h01;
    send(f);
    wait_idle(200000);
    send(fragment(d, 400, d.ip_payload.size() - 400, 1'b0, 0, 5, -1, FRAGMENT_DISCARD));
    expect_drop(0, 0, 0, 1);
    d = make_datagram(600);
    send(fragment(d, 0, 56, 1'b1));
    wait_idle(200000);
    starve_all = 1'b1;
    f = fragment(d, 56, 200, 1'b1);
    f.starved = 1'b1;
    send(f);
    wait_idle(200000);
    starve_all = 1'b0;
    send(fragment(d, 256, d.ip_payload.size() - 256, 1'b0, 0, 5, -1, FRAGMENT_DISCARD));
    expected_count[CNT_NO_CELL_DROPS]++;
    expect_drop(0, 0, 0, 1);
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    f = fragment(d, 200, d.ip_payload.size() - 200, 1'b0);
    f.flush_at = 20;
    f.flush_late = 1'b1;
    send(f);
    expect_drop(0, 0, 0, 1);
    wait_idle(200000);
    wait_timeouts();

    // first fragments that are not session data, first, last and between; the datagram reaches the host whole
    for (int k = 0; k < 12; k++) begin
      d = non_session_datagram(k % 4);
      d.whole.name = $sformatf("not_session_%0d_%s", k % 4, d.whole.name);
      case (k / 4)
        0: send_datagram(d, '{8 * pick(9, 12)}, k % 3, 5 + k % 3);
        1: send_datagram(d, '{8 * pick(9, 12)}, k % 3, 5 + k % 3, '{1, 0});
        default: send_datagram(d, '{8 * pick(9, 11), 8 * pick(1, 3)}, k % 3, 5 + k % 3, '{2, 0, 1});
      endcase
    end
    // the longest session header, 63 bytes to the PPP payload
    d = make_datagram(300, 1'b1, 1'b1, 1'b1, 16'h0021, 37);
    send_datagram(d, '{96});
    wait_idle(200000);

    settle_drops(stream);
    check_reassembly_events();
    $display("reassembly: %0d frames, events %p, cells freed by the unit %0d, chains freed by the parser %p",
             stream.size(), seen_reassembly, unit_freed(0), parser_frees);
    unit_connected = 1'b0;
    reassembly_phase = 1'b0;
  endtask

  // IPv4 datagrams that end with their UDP header to the L2TP port, and Ethernet padding that reads as
  // L2TP flags: none, a data header, a control header, L2TPv3 data over UDP, another version, and data
  // headers whose PPP protocol is compressed, without and with address and control
  typedef enum int {PAD_ZERO, PAD_DATA, PAD_CONTROL, PAD_VERSION_3, PAD_VERSION_OTHER, PAD_COMPRESSED,
                    PAD_ADDRESS_COMPRESSED} padding_t;

  function automatic string padding_name(padding_t kind);
    case (kind)
      PAD_ZERO:      return "zero";
      PAD_DATA:      return "data_header";
      PAD_CONTROL:   return "control_header";
      PAD_VERSION_3: return "l2tpv3_data";
      PAD_COMPRESSED: return "compressed";
      PAD_ADDRESS_COMPRESSED: return "address_compressed";
      default:       return "other_version";
    endcase
  endfunction

  // the padding from start on, random beyond the header it holds
  function automatic void put_padding(frame_t f, int start, padding_t kind);
    byte unsigned header [$];
    int version = pick(0, 14);
    if (version >= 2)
      version++;
    case (kind)
      PAD_DATA:      header = '{8'h00, 8'h02, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom), 8'hFF, 8'h03,
                                8'h00, 8'h21};
      PAD_CONTROL:   header = '{8'hC8, 8'h02, 8'h00, 8'h0C, 8'($urandom), 8'($urandom), 8'h00, 8'h00,
                                8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom)};
      PAD_VERSION_3: header = '{8'h00, 8'h03, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom)};
      PAD_VERSION_OTHER: header = '{8'({1'b0, 7'($urandom)}), 8'({4'($urandom), 4'(version)})};
      PAD_COMPRESSED: header = '{8'h00, 8'h02, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom),
                                 8'({7'($urandom), 1'b1})};
      PAD_ADDRESS_COMPRESSED: header = '{8'h00, 8'h02, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom),
                                         8'hFF, 8'h03, 8'({7'($urandom), 1'b1})};
      default: ;
    endcase
    for (int k = start; k < f.data.size(); k++)
      f.data[k] = kind == PAD_ZERO ? 8'd0 : 8'($urandom);
    foreach (header[k])
      if (start + k < f.data.size())
        f.data[start + k] = header[k];
  endfunction

  // an unfragmented datagram of the UDP header alone, total_extra bytes of its padding inside its total length
  function automatic frame_t udp_header_frame(padding_t kind, int vlans = 0, int ip_words = 5, int total_extra = 0,
                                              logic [15:0] flags = 16'h0000);
    byte unsigned body [$] = '{8'h06, 8'hA5, 8'h06, 8'hA5, 8'h00, 8'h08, 8'h00, 8'h00};
    frame_t f = ipv4("udp_header", vlans, 17, flags, ip_words, body, $urandom, total_extra);
    put_padding(f, f.ip_start + 4 * ip_words + 8, kind);
    f.name = $sformatf("%s_%s_total_%0d", f.name, padding_name(kind), 4 * ip_words + 8 + total_extra);
    f.outcome = DROP_MALFORMED;
    return f;
  endfunction

  // the datagram of a first fragment that holds its UDP header alone, the padding its own next bytes
  function automatic datagram_t padding_datagram(padding_t kind);
    case (kind)
      PAD_CONTROL:   return make_datagram(pick(40, 300), 1'b1, 1'b1, 1'b0, 16'hC021, -1, 16'h8000);
      PAD_VERSION_3: return make_datagram(pick(40, 300), 1'b0, 1'b0, 1'b1, 16'h0021, -1, 16'h0001);
      default:       return make_datagram(pick(40, 300));
    endcase
  endfunction

  // a frame without a tag request: one count of its drop, or none, and its fragment request, or none
  task automatic send_untagged(frame_t f);
    int pfc_drops;
    int malformed_drops;
    int tags;
    int requests;
    string expected = "none";
    if (f.outcome == DROP_PFC)
      expected = "one PFC drop";
    if (f.outcome == DROP_MALFORMED)
      expected = "one malformed drop";
    wait_idle(20000);
    pfc_drops = seen_count[CNT_PFC_DROPS];
    malformed_drops = seen_count[CNT_MALFORMED_DROPS];
    tags = tag_requests_seen;
    requests = fragment_requests_seen;
    send(f);
    wait_idle(20000);
    repeat (50) @(posedge core_clk);
    pfc_drops = seen_count[CNT_PFC_DROPS] - pfc_drops;
    malformed_drops = seen_count[CNT_MALFORMED_DROPS] - malformed_drops;
    global_check(pfc_drops == int'(f.outcome == DROP_PFC) && malformed_drops == int'(f.outcome == DROP_MALFORMED),
                 $sformatf("%s: %0d PFC drops and %0d malformed drops, expected %s", f.name, pfc_drops,
                           malformed_drops, expected));
    global_check(tag_requests_seen == tags, $sformatf("%s: %0d tag requests, expected none", f.name,
                                                      tag_requests_seen - tags));
    global_check(fragment_requests_seen - requests == int'(f.request),
                 $sformatf("%s: %0d fragment requests, expected %0d", f.name, fragment_requests_seen - requests,
                           f.request));
  endtask

  // A UDP header to the L2TP port that ends the IPv4 total length leaves the L2TP flags, and every
  // decision taken from them, to the padding, so the frame is a malformed drop whatever the padding
  // holds. A first fragment of that kind sends no request, and its later fragment opens an entry that
  // times out.
  task automatic padding_cases();
    datagram_t d;
    frame_t f;
    int header;

    wait_idle(200000);
    reassembly_phase = 1'b1;
    unit_connected = 1'b1;
    stream = {};

    // 64-byte frames, IHL 5 and total length 28, without and with DF, and then with VLAN tags and options
    for (int kind = PAD_ZERO; kind <= PAD_VERSION_OTHER; kind++) begin
      send_untagged(udp_header_frame(padding_t'(kind)));
      send_untagged(udp_header_frame(padding_t'(kind), 0, 5, 0, 16'h4000));
      for (int form = 1; form < 6; form++)
        send_untagged(udp_header_frame(padding_t'(kind), form % 3, 5 + form / 3));
    end

    // the first flags byte inside the total length and the second beyond it
    for (int kind = PAD_DATA; kind <= PAD_VERSION_OTHER; kind++)
      send_untagged(udp_header_frame(padding_t'(kind), kind % 3, 5, 1));

    // first fragments of 28 bytes, each followed by its later fragment
    for (int kind = PAD_ZERO; kind <= PAD_VERSION_OTHER; kind++)
      for (int vlans = 0; vlans < 3; vlans += 2) begin
        d = padding_datagram(padding_t'(kind));
        f = fragment(d, 0, 8, 1'b1, vlans);
        header = f.ip_start + 20;
        if (kind == PAD_ZERO || kind == PAD_VERSION_OTHER)
          put_padding(f, header + 8, padding_t'(kind));
        else
          for (int k = header + 8; k < f.data.size(); k++)
            f.data[k] = d.ip_payload[k - header];
        f.name = $sformatf("first_%s_%s", padding_name(padding_t'(kind)), f.name);
        f.request = 1'b0;
        f.outcome = DROP_MALFORMED;
        send_untagged(f);
        send(fragment(d, 8, d.ip_payload.size() - 8, 1'b0, vlans));
        expect_drop(1, 0, 0, 1);
      end
    wait_timeouts();

    settle_drops(stream);
    check_reassembly_events();
    $display("padding: %0d frames whose L2TP flags lie beyond the IPv4 total length", stream.size());
    unit_connected = 1'b0;
    reassembly_phase = 1'b0;
  endtask

  // l2tpv3 over ip, built for the port settings given to each builder
  typedef struct {
    bit          enable;
    int          cookie_bytes;
    bit          sublayer;
    logic [15:0] prefix;
  } l2tpv3_settings_t;

  typedef enum int {SESSION_INSIDE, SESSION_ZERO, SESSION_OUTSIDE} session_kind_t;

  l2tpv3_settings_t settings = '{enable: 1'b0, cookie_bytes: 0, sublayer: 1'b0, prefix: 16'd0};

  function automatic l2tpv3_settings_t make_settings(bit enabled, int cookie_bytes, bit sublayer, logic [15:0] prefix);
    l2tpv3_settings_t s;
    s.enable = enabled;
    s.cookie_bytes = cookie_bytes;
    s.sublayer = sublayer;
    s.prefix = prefix;
    return s;
  endfunction

  function automatic l2tpv3_settings_t random_settings();
    int cookies [3] = '{0, 4, 8};
    return make_settings(1'b1, cookies[pick(0, 2)], 1'($urandom), 16'($urandom));
  endfunction

  function automatic string settings_name(l2tpv3_settings_t s);
    string state = "off";
    if (s.enable)
      state = "on";
    return $sformatf("%s_c%0d%s_p%h", state, s.cookie_bytes, s.sublayer ? "s" : "n", s.prefix);
  endfunction

  task automatic apply_settings(l2tpv3_settings_t s);
    settings = s;
    l2tpv3_enable        <= s.enable;
    l2tpv3_cookie_length <= s.cookie_bytes == 8 ? COOKIE_EIGHT : s.cookie_bytes == 4 ? COOKIE_FOUR : COOKIE_NONE;
    l2tpv3_sublayer      <= s.sublayer;
    l2tpv3_prefix        <= s.prefix;
  endtask

  function automatic int ip_payload_bytes(frame_t f);
    return int'({f.data[f.ip_start + 2], f.data[f.ip_start + 3]}) - 4 * int'(f.data[f.ip_start][3:0]);
  endfunction

  function automatic int header_bytes(l2tpv3_settings_t s);
    return 4 + s.cookie_bytes + (s.sublayer ? 4 : 0);
  endfunction

  // upper half of an outside session, or -1 for any half other than the prefix
  function automatic logic [31:0] session_id(l2tpv3_settings_t s, session_kind_t kind, int upper = -1);
    logic [15:0] high;
    logic [15:0] low;
    case (kind)
      SESSION_ZERO: return 32'd0;
      SESSION_OUTSIDE: begin
        do begin
          high = upper >= 0 ? 16'(upper) : 16'($urandom);
          low = 16'($urandom);
        end while (high == s.prefix || {high, low} == 32'd0);
        return {high, low};
      end
      default: begin
        low = 16'($urandom);
        if (s.prefix == 16'd0 && low == 16'd0)
          low = 16'd1;
        return {s.prefix, low};
      end
    endcase
  endfunction

  function automatic logic [95:0] l2tpv3_key(logic [31:0] lac, int cookie_bytes, logic [63:0] cookie);
    if (cookie_bytes == 8)
      return {lac, cookie};
    if (cookie_bytes == 4)
      return {lac, 32'd0, cookie[31:0]};
    return {lac, 64'd0};
  endfunction

  // session id, cookie and sublayer of s, then the inner bytes
  function automatic frame_t l2tpv3_raw(l2tpv3_settings_t s, int vlans, logic [31:0] session, byte unsigned inner [$],
                                        int ip_words = 5, int total_extra = 0);
    byte unsigned body [$];
    logic [31:0] lac = $urandom;
    logic [63:0] cookie = {$urandom, $urandom};
    frame_t f;
    for (int k = 3; k >= 0; k--)
      body.push_back(session[8*k +: 8]);
    for (int k = s.cookie_bytes - 1; k >= 0; k--)
      body.push_back(cookie[8*k +: 8]);
    if (s.sublayer)
      for (int k = 0; k < 4; k++)
        body.push_back(8'($urandom));
    foreach (inner[k])
      body.push_back(inner[k]);
    f = ipv4("l2tpv3", vlans, 115, 16'h4000, ip_words, body, lac, total_extra);
    f.index = session[15:0];
    f.key = l2tpv3_key(lac, s.cookie_bytes, cookie);
    f.payload_start = f.ip_start + 4 * ip_words + header_bytes(s);
    return f;
  endfunction

  function automatic void ppp_header(ref byte unsigned inner [$], input bit address_control,
                                     input logic [15:0] protocol, input bit compressed);
    if (address_control) begin
      inner.push_back(8'hFF);
      inner.push_back(8'h03);
    end
    if (compressed) begin
      inner.push_back(protocol[7:0] | 8'h01);
    end else begin
      inner.push_back(protocol[15:8]);
      inner.push_back(protocol[7:0]);
    end
  endfunction

  // the expected outcome follows s: a session frame inside the prefix, class 3 or 5 whole otherwise
  function automatic frame_t l2tpv3(l2tpv3_settings_t s, int vlans, session_kind_t kind, bit address_control,
                                    logic [15:0] protocol, int payload, int ip_words = 5, bit compressed = 1'b0,
                                    int total_extra = 0, int upper = -1);
    byte unsigned inner [$];
    frame_t f;
    ppp_header(inner, address_control, protocol, compressed);
    for (int k = 0; k < payload; k++)
      inner.push_back(8'($urandom));
    f = l2tpv3_raw(s, vlans, session_id(s, kind, upper), inner, ip_words, total_extra);

    // an ip payload below 8 bytes fails the ipv4 length rule whatever follows
    if (header_bytes(s) + inner.size() + total_extra < 8) begin
      f.outcome = DROP_MALFORMED;
      f.name = {"ip_total_", f.name};
      return f;
    end
    if (!s.enable || kind != SESSION_INSIDE) begin
      ip_exception(f, !s.enable ? CLASS_OTHER : kind == SESSION_ZERO ? CLASS_L2TP_CONTROL : CLASS_OTHER);
      return f;
    end
    f.payload_start += (address_control ? 2 : 0) + (compressed ? 1 : 2);
    f.payload_length = payload + total_extra;
    f.outcome = compressed ? DROP_PFC : GOOD_TAG;
    f.frame_class = protocol[15] ? CLASS_SESSION_CONTROL : CLASS_SESSION_DATA;
    f.encap = ENCAP_L2TPV3;
    f.protocol = protocol_code(protocol);
    f.short_frame = f.data.size() < f.payload_start + f.payload_length;
    return f;
  endfunction

  // pseudowire payloads of sessions outside the prefix
  function automatic frame_t pseudowire(l2tpv3_settings_t s, int kind, int vlans = 0, int ip_words = 5);
    byte unsigned inner [$];
    logic [47:0] destination;
    frame_t f;
    string names [5] = '{"broadcast", "multicast", "unicast", "hdlc", "odd"};
    case (kind)
      0: destination = 48'hFFFF_FFFF_FFFF;
      1: destination = {8'h01, 8'h00, 8'h5E, 24'($urandom)};
      2: destination = {24'h001B21, 24'($urandom)};
      default: destination = {8'h03, 40'($urandom)};
    endcase
    if (kind == 3) begin
      inner = '{8'h0F, 8'h00, 8'h08, 8'h00};
    end else begin
      for (int k = 5; k >= 0; k--)
        inner.push_back(destination[8*k +: 8]);
      for (int k = 0; k < 6; k++)
        inner.push_back(8'($urandom));
      inner.push_back(8'h08);
      inner.push_back(8'h06);
    end
    for (int k = pick(28, 200); k > 0; k--)
      inner.push_back(8'($urandom));
    f = l2tpv3_raw(s, vlans, session_id(s, SESSION_OUTSIDE), inner, ip_words);
    f.name = {"pseudowire_", names[kind], "_", f.name};
    ip_exception(f, CLASS_OTHER);
    return f;
  endfunction

  // an l2tpv3 session frame that s drops as malformed
  function automatic frame_t l2tpv3_malformed(l2tpv3_settings_t s, int choice);
    frame_t f;
    int ip_words = pick(5, 7);
    int header = header_bytes(s) + 4;
    int payload = pick(0, 40);
    string names [3] = '{"no_control", "ends_early", "beyond_total"};
    if (choice == 2 && header < 9)
      choice = 0;
    case (choice)
      0: begin
        f = l2tpv3(s, pick(0, 2), SESSION_INSIDE, 1'b1, ppp_protocol(), payload, ip_words);
        f.data[f.payload_start - 3] = 8'(pick(4, 254));
      end
      1: begin
        int size;
        f = l2tpv3(s, pick(0, 2), SESSION_INSIDE, 1'($urandom), ppp_protocol(), payload, ip_words);
        size = pick(f.ip_start + 4 * ip_words, f.payload_start - 1);
        while (f.data.size() > size)
          void'(f.data.pop_back());
        if (f.data.size() < 60)
          f.errors = 6'b000100;
      end
      default: begin
        int ip_payload = pick(8, header - 1);
        f = l2tpv3(s, pick(0, 2), SESSION_INSIDE, 1'b1, ppp_protocol(), payload, ip_words, 1'b0,
                   ip_payload - header - payload);
      end
    endcase
    f.name = {"malformed_", names[choice], "_", f.name};
    f.outcome = DROP_MALFORMED;
    return f;
  endfunction

  function automatic frame_t l2tpv3_pfc(l2tpv3_settings_t s);
    frame_t f = l2tpv3(s, pick(0, 2), SESSION_INSIDE, 1'($urandom), pick(0, 1) ? 16'h0021 : 16'h0057, pick(0, 60),
                       pick(5, 6), 1'b1);
    if (pick(0, 3) == 0) begin
      while (f.data.size() > f.payload_start)
        void'(f.data.pop_back());
      if (f.data.size() < 60)
        f.errors = 6'b000100;
    end
    f.name = {"pfc_", f.name};
    return f;
  endfunction

  // a frame built for an enabled port, as a port with l2tpv3 disabled takes it
  function automatic void as_disabled(frame_t f);
    if (ip_payload_bytes(f) >= 8) begin
      ip_exception(f, CLASS_OTHER);
      f.outcome = GOOD_TAG;
    end
    f.name = {"disabled_", f.name};
  endfunction

  // l2tpv3 traffic of a port under s, with the other kinds of frames between
  function automatic frame_t l2tpv3_random(l2tpv3_settings_t s);
    frame_t f;
    l2tpv3_settings_t on = s;
    int choice = pick(1, 100);
    on.enable = 1'b1;
    if (choice <= 50)
      f = l2tpv3(s, pick(0, 2), SESSION_INSIDE, 1'($urandom), ppp_protocol(),
                 pick(0, 3) == 0 ? pick(0, 1400) : pick(0, 120), pick(5, 7));
    else if (choice <= 55)
      f = l2tpv3(s, pick(0, 2), SESSION_ZERO, 1'($urandom), ppp_protocol(), pick(0, 200), pick(5, 7));
    else if (choice <= 60)
      f = l2tpv3(s, pick(0, 2), SESSION_OUTSIDE, 1'($urandom), ppp_protocol(), pick(0, 200), pick(5, 7));
    else if (choice <= 64)
      f = pseudowire(s, pick(0, 4), pick(0, 2), pick(5, 7));
    else if (choice <= 68)
      f = l2tpv3_pfc(on);
    else if (choice <= 74)
      f = l2tpv3_malformed(on, pick(0, 2));
    else
      return random_frame();
    if (!s.enable && choice > 64)
      as_disabled(f);
    add_trouble(f);
    return f;
  endfunction

  function automatic frame_t minimum_l2tpv3();
    frame_t f = l2tpv3(settings, 0, SESSION_INSIDE, 1'b1, ppp_protocol(), 6);
    f.name = {"minimum_", f.name};
    return f;
  endfunction

  // l2tp header over udp with the given flags word, as an l2tpv3 lac would send it
  function automatic frame_t l2tpv3_over_udp(logic [15:0] flags, int payload);
    byte unsigned body [$];
    frame_t f;
    body = '{8'h06, 8'hA5, L2TP_PORT[15:8], L2TP_PORT[7:0], 8'd0, 8'd0, 8'd0, 8'd0, flags[15:8], flags[7:0]};
    for (int k = 0; k < 2 + 4 + payload; k++)
      body.push_back(8'($urandom));
    body[4] = 8'(body.size() >> 8);
    body[5] = 8'(body.size());
    f = ipv4("l2tpv3_udp", pick(0, 2), 17, 16'h4000, pick(5, 6), body, $urandom);
    ip_exception(f, flags[15] ? CLASS_L2TP_CONTROL : CLASS_OTHER);
    return f;
  endfunction

  task automatic deliver_stream(frame_t frames [$]);
    foreach (frames[k]) begin
      stream.push_back(frames[k]);
      deliver(frames[k]);
    end
  endtask

  // every cookie and sublayer form, with and without address and control
  task automatic l2tpv3_forms();
    int cookies [3] = '{0, 4, 8};
    int sizes [8] = '{0, 1, 7, 9, 38, 57, 100, 700};
    logic [15:0] protocols [9] = '{16'h0021, 16'h0057, 16'hC021, 16'hC023, 16'hC223,
                                   16'h8021, 16'h8057, 16'h80FD, 16'h0281};
    frame_t frames [$];
    frame_t f;
    for (int form = 0; form < 6; form++) begin
      l2tpv3_settings_t s = make_settings(1'b1, cookies[form / 2], 1'(form % 2), 16'(pick(1, 65535)));
      wait_idle(200000);
      apply_settings(s);
      frames = {};
      for (int control = 0; control < 2; control++)
        foreach (sizes[k]) begin
          f = l2tpv3(s, (k + control) % 3, SESSION_INSIDE, 1'(control), protocols[(k + 3 * form) % 9], sizes[k],
                     5 + (k + form) % 4);
          f.name = {settings_name(s), "_", f.name};
          frames.push_back(f);
        end

      // ipv4 options up to 40 bytes
      for (int ip_words = 8; ip_words <= 15; ip_words++)
        frames.push_back(l2tpv3(s, ip_words % 3, SESSION_INSIDE, 1'(ip_words % 2), 16'h0021, pick(0, 90), ip_words));

      // the index below the prefix may be zero
      f = l2tpv3(s, 0, SESSION_INSIDE, 1'b1, 16'h0057, 40);
      f.set16(f.ip_start + 22, 0);
      f.index = 16'd0;
      frames.push_back(f);

      // compressed protocols, a 0xFF without 0x03, headers that end early or beyond the total length
      frames.push_back(l2tpv3(s, 0, SESSION_INSIDE, 1'b1, 16'h0021, 30, 5, 1'b1));
      frames.push_back(l2tpv3(s, 1, SESSION_INSIDE, 1'b0, 16'h0057, 30, 6, 1'b1));
      f = l2tpv3(s, 2, SESSION_INSIDE, 1'b0, 16'h0021, 3, 5, 1'b1);
      while (f.data.size() > f.payload_start) void'(f.data.pop_back());
      f.errors = 6'b000100;
      f.name = {"pfc_at_end_", f.name};
      frames.push_back(f);
      for (int k = 0; k < 6; k++)
        frames.push_back(l2tpv3_malformed(s, k % 3));

      // control messages and sessions outside the prefix, stored whole
      frames.push_back(l2tpv3(s, 0, SESSION_ZERO, 1'b1, 16'h0021, 60));
      frames.push_back(l2tpv3(s, 2, SESSION_ZERO, 1'b0, 16'hC021, 200, 7));
      frames.push_back(l2tpv3(s, 1, SESSION_OUTSIDE, 1'b1, 16'h0021, 100, 5, 1'b0, 0, int'(s.prefix ^ 16'h0001)));
      frames.push_back(l2tpv3(s, 0, SESSION_OUTSIDE, 1'b1, 16'h0021, 100, 6, 1'b0, 0, int'(s.prefix ^ 16'h8000)));
      for (int kind = 0; kind < 5; kind++)
        frames.push_back(pseudowire(s, kind, kind % 3, 5 + kind % 2));

      // frames that end right after the session id, and exceptions shorter than their total length
      f = l2tpv3(s, 0, SESSION_ZERO, 1'b1, 16'h0021, 40);
      while (f.data.size() > f.ip_start + 24) void'(f.data.pop_back());
      f.errors = 6'b000100;
      f.name = {"control_cut_", f.name};
      frames.push_back(f);
      f = l2tpv3(s, 1, SESSION_OUTSIDE, 1'b1, 16'h0021, 40);
      while (f.data.size() > f.ip_start + 24) void'(f.data.pop_back());
      f.errors = 6'b000100;
      f.name = {"outside_cut_", f.name};
      frames.push_back(f);
      frames.push_back(l2tpv3(s, 0, SESSION_OUTSIDE, 1'b0, 16'h0021, 90, 5, 1'b0, 40));

      // session frames shorter than their total length
      frames.push_back(l2tpv3(s, 1, SESSION_INSIDE, 1'b1, 16'h0021, 50, 5, 1'b0, 12));
      frames.push_back(l2tpv3(s, 0, SESSION_INSIDE, 1'b0, 16'h0057, 400, 6, 1'b0, 1));

      // l2tp over udp stays as it was
      frames.push_back(l2tpv3_over_udp(16'hC803, pick(20, 80)));
      frames.push_back(l2tpv3_over_udp(16'h0003, pick(20, 80)));
      deliver_stream(frames);
    end
    wait_idle(200000);
    $display("l2tpv3 forms: %0d frames, %0d checks failed so far", stream.size(), errors_seen);
  endtask

  // prefix 0, the reset value
  task automatic l2tpv3_prefix_zero();
    l2tpv3_settings_t s = make_settings(1'b1, 0, 1'b0, 16'd0);
    frame_t frames [$];
    frame_t f;
    byte unsigned inner [$];
    wait_idle(200000);
    apply_settings(s);
    f = l2tpv3(s, 0, SESSION_ZERO, 1'b1, 16'h0021, 50);
    f.name = {"prefix0_control_", f.name};
    frames.push_back(f);
    ppp_header(inner, 1'b1, 16'h0021, 1'b0);
    for (int k = 0; k < 30; k++) inner.push_back(8'($urandom));
    f = l2tpv3_raw(s, 0, 32'd5, inner);
    f.payload_start += 4;
    f.payload_length = 30;
    f.frame_class = CLASS_SESSION_DATA;
    f.encap = ENCAP_L2TPV3;
    f.protocol = PROTO_IPV4;
    f.outcome = GOOD_TAG;
    f.name = {"prefix0_index5_", f.name};
    frames.push_back(f);
    f = l2tpv3_raw(s, 1, 32'h0001_0000, inner);
    ip_exception(f, CLASS_OTHER);
    f.name = {"prefix0_outside_", f.name};
    frames.push_back(f);
    for (int k = 0; k < 20; k++)
      frames.push_back(l2tpv3_random(s));
    deliver_stream(frames);
    wait_idle(200000);
    $display("l2tpv3 prefix 0: %0d frames in all, %0d checks failed so far", stream.size(), errors_seen);
  endtask

  // every kind of l2tpv3 frame on a port where it is disabled is class 5, and l2tp over udp is unchanged
  task automatic l2tpv3_disabled();
    l2tpv3_settings_t on = random_settings();
    l2tpv3_settings_t off = on;
    frame_t frames [$];
    frame_t f;
    off.enable = 1'b0;
    wait_idle(200000);
    apply_settings(off);
    for (int k = 0; k < 36; k++) begin
      case (k % 6)
        0, 1, 2: f = l2tpv3(off, pick(0, 2), session_kind_t'(k % 3), 1'($urandom), ppp_protocol(), pick(0, 300),
                            pick(5, 7), 1'(k % 5 == 4));
        3: f = pseudowire(off, k % 5, pick(0, 2), pick(5, 6));
        4: f = l2tpv3_malformed(on, k % 3);
        default: f = l2tpv3_pfc(on);
      endcase
      if (k % 6 >= 4)
        as_disabled(f);
      else
        f.name = {"disabled_", f.name};
      frames.push_back(f);
      if (k % 4 == 0)
        frames.push_back(random_frame());
    end
    frames.push_back(l2tpv3_over_udp(16'hC803, pick(20, 80)));
    frames.push_back(l2tpv3_over_udp(16'h0003, pick(20, 80)));
    deliver_stream(frames);
    wait_idle(200000);
    $display("l2tpv3 disabled: %0d frames in all, %0d checks failed so far", stream.size(), errors_seen);
  endtask

  // the longest frames of the frame length table
  task automatic l2tpv3_longest();
    l2tpv3_settings_t s = make_settings(1'b1, 8, 1'b1, 16'hA5C3);
    l2tpv3_settings_t shortest = make_settings(1'b1, 0, 1'b0, 16'hA5C3);
    frame_t f;
    wait_idle(200000);
    apply_settings(s);
    f = l2tpv3(s, 2, SESSION_INSIDE, 1'b1, 16'h0021, 1500);
    if (f.data.size() != 1562)
      fail(f, $sformatf("longest l2tpv3 frame of %0d bytes without fcs", f.data.size()));
    add(f);
    deliver(f);
    f = l2tpv3(s, 2, SESSION_INSIDE, 1'b1, 16'h0057, 1500, 13);
    if (f.data.size() != 1594)
      fail(f, $sformatf("longest l2tpv3 frame with options of %0d bytes", f.data.size()));
    add(f);
    deliver(f);
    f = l2tpv3(s, 2, SESSION_INSIDE, 1'b1, 16'h0021, 1500, 14);
    while (f.data.size() > 1596) void'(f.data.pop_back());
    f.errors = 6'b000010;
    f.name = {"cut_at_limit_", f.name};
    add(f);
    deliver(f);
    wait_idle(200000);
    apply_settings(shortest);
    f = l2tpv3(shortest, 0, SESSION_INSIDE, 1'b0, 16'h0021, 1556);
    if (f.data.size() != 1596 || cell_count(length_t'(8 + f.payload_length)) != 25)
      fail(f, $sformatf("longest stored l2tpv3 frame of %0d bytes", f.data.size()));
    add(f);
    deliver(f);
    wait_idle(200000);
  endtask

  // random l2tpv3 traffic, the settings changed between runs
  task automatic l2tpv3_random_runs(int runs, int frames_each);
    for (int run = 0; run < runs; run++) begin
      l2tpv3_settings_t s = random_settings();
      frame_t frames [$];
      if (run == runs - 1)
        s.enable = 1'b0;
      wait_idle(200000);
      apply_settings(s);
      for (int k = 0; k < frames_each; k++)
        frames.push_back(l2tpv3_random(s));
      deliver_stream(frames);
    end
    wait_idle(2000000);
    $display("l2tpv3 random runs: %0d frames in all, %0d checks failed so far", stream.size(), errors_seen);
  endtask

  // starts of frames taken from the receive fifo
  int starts_taken = 0;

  always @(posedge core_clk)
    if (rx_valid && rx_ready && rx_word.start && !rx_word.last)
      starts_taken++;

  // first starts under the settings now applied; delay cycles after its start word has been taken the
  // settings become later, and next follows at once
  task automatic change_in_flight(frame_t first, l2tpv3_settings_t later, frame_t next, int delay,
                                  datagram_t completes = null);
    int starts;
    wait_drained();
    starts = starts_taken;
    send(first);
    while (starts_taken == starts)
      @(negedge core_clk);
    repeat (delay) @(negedge core_clk);
    apply_settings(later);
    send(next, completes);
  endtask

  // each setting changed while an l2tpv3 frame is in flight, both ways
  task automatic l2tpv3_in_flight();
    int delays [6] = '{0, 1, 2, 5, 12, 30};
    for (int setting = 0; setting < 4; setting++)
      for (int way = 0; way < 2; way++)
        foreach (delays[k]) begin
          l2tpv3_settings_t earlier = random_settings();
          l2tpv3_settings_t later = earlier;
          frame_t first;
          frame_t next;
          case (setting)
            0: if (way == 0) later.enable = 1'b0; else earlier.enable = 1'b0;
            1: begin
              earlier.cookie_bytes = way == 0 ? 8 : 0;
              later.cookie_bytes = way == 0 ? 0 : 4 * pick(1, 2);
            end
            2: begin
              earlier.sublayer = 1'(way);
              later.sublayer = !earlier.sublayer;
            end
            default: later.prefix = earlier.prefix ^ 16'(pick(1, 65535));
          endcase
          wait_idle(200000);
          apply_settings(earlier);
          first = l2tpv3(earlier, pick(0, 2), SESSION_INSIDE, 1'($urandom), ppp_protocol(), pick(100, 1400),
                         pick(5, 7));
          first.name = {"before_", settings_name(earlier), "_", first.name};
          if (setting == 3 && k % 2 == 1)
            next = l2tpv3(later, pick(0, 2), SESSION_OUTSIDE, 1'b1, 16'h0021, pick(0, 300), 5, 1'b0, 0,
                          int'(earlier.prefix));
          else
            next = l2tpv3(later, pick(0, 2), SESSION_INSIDE, 1'($urandom), ppp_protocol(), pick(0, 300),
                          pick(5, 7));
          next.name = {"after_", settings_name(later), "_", next.name};
          change_in_flight(first, later, next, delays[k]);
        end
    wait_idle(200000);
    $display("l2tpv3 settings in flight: %0d frames in all, %0d checks failed so far", stream.size(), errors_seen);
  endtask

  function automatic datagram_t make_l2tpv3_datagram(l2tpv3_settings_t s, int payload, bit address_control = 1'b1,
                                                      logic [15:0] protocol = 16'h0021,
                                                      session_kind_t kind = SESSION_INSIDE, bit compressed = 1'b0);
    datagram_t d = new;
    frame_t f = new;
    byte unsigned header [$];
    logic [31:0] session = session_id(s, kind);
    logic [63:0] cookie = {$urandom, $urandom};
    d.lac = $urandom;
    d.lns = $urandom;
    d.identification = 16'($urandom);
    d.ip_protocol = 115;
    for (int k = 3; k >= 0; k--)
      header.push_back(session[8*k +: 8]);
    for (int k = s.cookie_bytes - 1; k >= 0; k--)
      header.push_back(cookie[8*k +: 8]);
    if (s.sublayer)
      for (int k = 0; k < 4; k++)
        header.push_back(8'($urandom));
    ppp_header(header, address_control, protocol, compressed);
    d.ip_payload = header;
    d.header_bytes = header.size();
    d.session_header = kind == SESSION_INSIDE;
    d.shortest_session = header_bytes(s) + 4;
    for (int k = 0; k < payload; k++)
      d.ip_payload.push_back(8'($urandom));
    f.name = $sformatf("l2tpv3_datagram#%0d_%s", frames_built, settings_name(s));
    frames_built++;
    f.datagram = 1'b1;
    f.owner = d;
    f.outcome = GOOD_TAG;
    f.errors = '0;
    f.answer = ANSWER_RANDOM;
    f.frame_class = protocol[15] ? CLASS_SESSION_CONTROL : CLASS_SESSION_DATA;
    f.encap = ENCAP_L2TPV3;
    f.protocol = protocol_code(protocol);
    f.index = session[15:0];
    f.key = l2tpv3_key(d.lac, s.cookie_bytes, cookie);
    d.whole = f;
    return d;
  endfunction

  // the shortest first fragment that holds the header with a four-byte ppp header
  function automatic int first_fragment_bytes(l2tpv3_settings_t s);
    return 8 * ((header_bytes(s) + 4 + 7) / 8);
  endfunction

  // the rest of a datagram in two fragments, which complete it when complete is set
  task automatic send_rest(datagram_t d, int first, bit complete);
    int middle = 8 * pick(1, 8);
    send(fragment(d, first, middle, 1'b1, pick(0, 2), 5));
    send(fragment(d, first + middle, d.ip_payload.size() - first - middle, 1'b0, 0, pick(5, 6)),
         complete ? d : null);
  endtask

  task automatic l2tpv3_reassembly();
    int cookies [3] = '{0, 4, 8};
    datagram_t d;
    datagram_t v2;
    frame_t f;
    int sizes [$];
    int mark;
    int first;
    l2tpv3_settings_t s;
    l2tpv3_settings_t earlier;
    l2tpv3_settings_t later;

    wait_idle(200000);
    reassembly_phase = 1'b1;
    unit_connected = 1'b1;
    stream = {};
    mark = unit_free_cells.size();

    // two and three fragments in every cookie and sublayer form, vlans and ip options, in any order
    for (int k = 0; k < 24; k++) begin
      s = make_settings(1'b1, cookies[k / 2 % 3], 1'(k / 6 % 2), 16'($urandom));
      wait_idle(200000);
      apply_settings(s);
      d = make_l2tpv3_datagram(s, pick(40, 900), 1'(k / 12), ppp_protocol());
      first = first_fragment_bytes(s);
      sizes = {(k % 4 == 0) ? first : 8 * pick(first / 8, 16)};
      if (k % 2 == 1)
        sizes.push_back(8 * pick(1, 12));
      if (sizes[0] + (sizes.size() > 1 ? sizes[1] : 0) >= d.ip_payload.size())
        sizes = {first};
      if ($test$plusargs("trace"))
        $display("%0t %s: header %0d bytes, fragments %p", $time, d.whole.name, d.header_bytes, sizes);
      if (k % 3 == 0)
        send_datagram(d, sizes, k % 3, (k % 4 == 3) ? 6 : 5);
      else if (sizes.size() == 1)
        send_datagram(d, sizes, k % 3, (k % 4 == 3) ? 6 : 5, '{1, 0});
      else
        send_datagram(d, sizes, k % 3, (k % 4 == 3) ? 6 : 5, k % 3 == 1 ? '{2, 0, 1} : '{1, 2, 0});
    end

    // first fragments that hold the header and no packet byte
    for (int k = 0; k < 4; k++) begin
      s = make_settings(1'b1, k == 1 ? 8 : k == 2 ? 4 : 0, 1'(k == 2), 16'($urandom));
      wait_idle(200000);
      apply_settings(s);
      d = make_l2tpv3_datagram(s, pick(16, 300), 1'b1, 16'h0021);
      d.whole.name = {"header_only_first_", d.whole.name};
      if (d.header_bytes % 8 != 0)
        fail(d.whole, $sformatf("header of %0d bytes", d.header_bytes));
      sizes = {d.header_bytes};
      if (k % 2 == 1)
        sizes.push_back(8);
      send_datagram(d, sizes, k % 3);
    end
    wait_idle(200000);
    d = make_datagram(pick(16, 300), 1'b1, 1'b1);
    d.whole.name = {"header_only_first_", d.whole.name};
    send_datagram(d, '{24});
    wait_idle(200000);

    for (int last = 1; last <= 7; last++) begin
      s = make_settings(1'b1, cookies[last % 3], 1'(last % 2), 16'($urandom));
      wait_idle(200000);
      apply_settings(s);
      d = make_l2tpv3_datagram(s, 88 + last - header_bytes(s) - 4);
      send_datagram(d, '{80, 8});
    end
    wait_idle(200000);

    // A first fragment without the whole header is not session data whatever its PPP bytes show, so it is
    // stored whole and its datagram reaches the host whole; first or last.
    for (int form = 0; form < 6; form++) begin
      s = make_settings(1'b1, cookies[form / 2], 1'(form % 2), 16'($urandom));
      if (header_bytes(s) + 4 <= 8)
        continue;
      wait_idle(200000);
      apply_settings(s);
      first = 8 * ((header_bytes(s) + 3) / 8);
      for (int variant = 0; variant < 3; variant++) begin
        d = make_l2tpv3_datagram(s, 300, 1'(variant != 1), 16'h0021, SESSION_INSIDE, 1'(variant == 1));
        if (variant == 2)
          d.ip_payload[header_bytes(s) + 1] = 8'h05;
        d.whole.name = $sformatf("short_first_%0d_%s_%s", variant, settings_name(s), d.whole.name);
        if (variant == 1) begin
          send_rest(d, first, 1'b0);
          send(fragment(d, 0, first, 1'b1, form % 3), d);
        end else begin
          send(fragment(d, 0, first, 1'b1, form % 3));
          send_rest(d, first, 1'b1);
        end
      end
    end

    // first fragments of a control message and of a session outside the prefix are stored whole; a first
    // fragment that is a pfc or malformed drop sends no request, and its later fragments time out
    for (int variant = 0; variant < 4; variant++) begin
      s = random_settings();
      wait_idle(200000);
      apply_settings(s);
      first = first_fragment_bytes(s) + 8 * pick(0, 4);
      d = make_l2tpv3_datagram(s, 300, 1'(variant != 2), 16'h0021,
                               variant == 0 ? SESSION_ZERO : variant == 1 ? SESSION_OUTSIDE : SESSION_INSIDE,
                               1'(variant == 2));
      if (variant == 3)
        d.ip_payload[header_bytes(s) + 1] = 8'h05;
      f = fragment(d, 0, first, 1'b1, variant % 3);
      if (variant == 2) f.outcome = DROP_PFC;
      if (variant == 3) f.outcome = DROP_MALFORMED;
      if (variant >= 2) f.request = 1'b0;
      f.name = $sformatf("first_%0d_%s_%s", variant, settings_name(s), f.name);
      d.whole.name = $sformatf("first_%0d_%s", variant, d.whole.name);
      if (variant == 1) begin
        send_rest(d, first, 1'b0);
        send(f, d);
      end else begin
        send(f);
        send_rest(d, first, variant < 2);
      end
      if (variant >= 2)
        expect_drop(1, 0, 0, 1);
    end
    wait_idle(200000);

    // l2tpv2 and l2tpv3 datagrams of one lac with equal identification are kept apart
    for (int k = 0; k < 4; k++) begin
      s = random_settings();
      wait_idle(200000);
      apply_settings(s);
      v2 = make_datagram(pick(200, 600), 1'(k % 2), 1'(k / 2));
      d = make_l2tpv3_datagram(s, pick(200, 600), 1'(k % 2));
      d.lac = v2.lac;
      d.lns = v2.lns;
      d.identification = v2.identification;
      d.whole.key[95:64] = v2.lac;
      first = first_fragment_bytes(s) + 8 * pick(2, 4);
      if (k % 2 == 0) begin
        send(fragment(v2, 0, first + 8, 1'b1));
        send(fragment(d, 0, first, 1'b1));
        send(fragment(v2, first + 8, v2.ip_payload.size() - first - 8, 1'b0), v2);
        send(fragment(d, first, d.ip_payload.size() - first, 1'b0), d);
      end else begin
        send(fragment(d, first, 64, 1'b1));
        send(fragment(v2, 0, first, 1'b1));
        send(fragment(d, 0, first, 1'b1));
        send(fragment(v2, first, 128, 1'b1));
        send(fragment(d, first + 64, d.ip_payload.size() - first - 64, 1'b0), d);
        send(fragment(v2, first + 128, v2.ip_payload.size() - first - 128, 1'b0), v2);
      end
    end
    wait_idle(200000);

    // fragments of protocol 115 on a port where l2tpv3 is disabled are class 5 and send no request
    s = random_settings();
    s.enable = 1'b0;
    wait_idle(200000);
    apply_settings(s);
    for (int k = 0; k < 2; k++) begin
      d = make_l2tpv3_datagram(s, 400);
      first = first_fragment_bytes(s) + 8 * k;
      f = fragment(d, 0, first, 1'b1, k, 5);
      f.name = {"disabled_first_", f.name};
      send(f);
      send(fragment(d, first, 8 * pick(1, 8), 1'b1, pick(0, 2), 5));
    end
    wait_idle(200000);
    global_check(unit_freed(mark) == 0, $sformatf("%0d cells freed by complete l2tpv3 datagrams", unit_freed(mark)));

    // cookie length, sublayer and prefix written while a reassembly is open; the first fragments from here on
    // carry packet bytes, because the header-only ones have their own case above
    wait_timeouts();
    mark = unit_free_cells.size();
    for (int setting = 0; setting < 4; setting++) begin
      earlier = random_settings();
      later = earlier;
      if (setting == 0 || setting == 3) later.cookie_bytes = (earlier.cookie_bytes + 4) % 12;
      if (setting == 1 || setting == 3) later.sublayer = !earlier.sublayer;
      if (setting == 2 || setting == 3) later.prefix = earlier.prefix ^ 16'(pick(1, 65535));
      wait_idle(200000);
      apply_settings(earlier);
      d = make_l2tpv3_datagram(earlier, pick(300, 900), 1'($urandom), ppp_protocol());
      first = first_fragment_bytes(earlier) + 8 * pick(1, 8);
      send(fragment(d, 0, first, 1'b1, setting % 3));
      wait_idle(200000);
      apply_settings(later);
      f = l2tpv3(later, 0, SESSION_INSIDE, 1'b1, 16'h0021, pick(20, 200));
      f.name = {"between_fragments_", f.name};
      send(f);
      send(fragment(d, first, 64, 1'b1, setting % 3));
      send(fragment(d, first + 64, d.ip_payload.size() - first - 64, 1'b0, setting % 3), d);
    end

    // the same writes while the first or a middle fragment is in flight
    for (int k = 0; k < 8; k++) begin
      earlier = random_settings();
      later = earlier;
      later.cookie_bytes = (earlier.cookie_bytes + 4 * pick(1, 2)) % 12;
      later.sublayer = 1'($urandom);
      later.prefix = 16'($urandom);
      wait_idle(200000);
      apply_settings(earlier);
      d = make_l2tpv3_datagram(earlier, pick(400, 1200), 1'($urandom), ppp_protocol());
      first = first_fragment_bytes(earlier) + 8 * pick(1, 30);
      if (k % 2 == 0) begin
        f = l2tpv3(later, 0, SESSION_INSIDE, 1'b1, 16'h0057, pick(20, 200));
        change_in_flight(fragment(d, 0, first, 1'b1), later, f, k);
        send(fragment(d, first, d.ip_payload.size() - first, 1'b0), d);
      end else begin
        send(fragment(d, 0, first, 1'b1));
        change_in_flight(fragment(d, first, 96, 1'b1), later, fragment(d, first + 96, d.ip_payload.size() - first - 96, 1'b0),
                         k, d);
      end
    end
    wait_idle(200000);
    global_check(unit_freed(mark) == 0,
                 $sformatf("%0d cells freed by l2tpv3 datagrams across writes", unit_freed(mark)));

    // enable cleared while a reassembly is open: later fragments are class 5 and the timer ends it
    for (int k = 0; k < 3; k++) begin
      earlier = random_settings();
      later = earlier;
      later.enable = 1'b0;
      wait_idle(200000);
      apply_settings(earlier);
      d = make_l2tpv3_datagram(earlier, pick(300, 600));
      first = first_fragment_bytes(earlier) + 8 * pick(1, 8);
      send(fragment(d, 0, first, 1'b1));
      if (k == 0) begin
        wait_idle(200000);
        apply_settings(later);
        send(fragment(d, first, d.ip_payload.size() - first, 1'b0));
      end else begin
        f = fragment(d, first + 64, d.ip_payload.size() - first - 64, 1'b0);
        f.request = 1'b0;
        f.outcome = GOOD_TAG;
        ip_exception(f, CLASS_OTHER);
        change_in_flight(fragment(d, first, 64, 1'b1), later, f, 3 * k);
      end
      expect_drop(1, 0, 0, 1);
    end
    wait_timeouts();

    // a full-size datagram of 26 cells, and one byte more is over the frame limit
    s = make_settings(1'b1, 8, 1'b1, 16'($urandom));
    wait_idle(200000);
    apply_settings(s);
    d = make_l2tpv3_datagram(s, 1600 - 14 - 20 - 4 - 20);
    send_datagram(d, '{1480});
    wait_idle(200000);
    global_check(d.whole.cells.size() == 26, $sformatf("full-size l2tpv3 datagram in %0d cells", d.whole.cells.size()));
    d = make_l2tpv3_datagram(s, 1600 - 14 - 20 - 4 - 20 + 1);
    mark = unit_free_cells.size();
    send(fragment(d, 0, 1480, 1'b1));
    send(fragment(d, 1480, d.ip_payload.size() - 1480, 1'b0, 0, 5, -1, FRAGMENT_DISCARD));
    expect_drop(0, 0, 1, 1);
    wait_idle(200000);
    repeat (200) @(posedge core_clk);
    global_check(unit_free_cells.size() == mark + 1 && unit_freed(mark) == 24,
                 $sformatf("l2tpv3 datagram over the frame limit freed %p, expected 24 cells", unit_free_cells[mark:$]));
    wait_timeouts();

    settle_drops(stream);
    check_reassembly_events();
    $display("l2tpv3 reassembly: %0d frames, events %p", stream.size(), seen_reassembly);
    unit_connected = 1'b0;
    reassembly_phase = 1'b0;
  endtask

  // the bytes of its datagram after the IP payload of first fragment f, over its padding and then past the
  // frame end, so that the frame holds at least extra bytes beyond the IPv4 end
  function automatic void continue_datagram(frame_t f, int extra);
    int start = f.ip_start + 4 * int'(f.data[f.ip_start][3:0]);
    for (int k = start + f.fragment_length; k < f.data.size() || k < start + f.fragment_length + extra; k++)
      if (k < f.data.size())
        f.data[k] = f.owner.ip_payload[k - start];
      else
        f.data.push_back(f.owner.ip_payload[k - start]);
  endfunction

  // A PPP protocol whose first byte is odd is a PFC drop when that byte is inside the IPv4 total length,
  // its last byte included, and a malformed drop when it lies beyond, with the L2TP header inside or in
  // the padding. A first fragment of either kind sends no request. An L2TPv3 first fragment that ends
  // inside its PPP header is shorter than its header with four PPP bytes, and that test comes first, so
  // it sends its request and is stored whole, or discarded when its payload is not a multiple of 8 bytes.
  task automatic compressed_protocol_cases();
    int cookies [5] = '{4, 8, 0, 4, 8};
    bit sublayers [5] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
    string places [2] = '{"last", "beyond"};
    l2tpv3_settings_t saved = settings;
    l2tpv3_settings_t s;
    datagram_t d;
    frame_t f;
    int tail;
    int length;
    int pad;

    wait_idle(200000);
    reassembly_phase = 1'b1;
    unit_connected = 1'b1;
    stream = {};

    // the l2tpv2 data header in the padding of total length 28, and of 29 with the first flags byte inside
    for (int kind = PAD_COMPRESSED; kind <= PAD_ADDRESS_COMPRESSED; kind++) begin
      send_untagged(udp_header_frame(padding_t'(kind)));
      send_untagged(udp_header_frame(padding_t'(kind), 0, 5, 0, 16'h4000));
      for (int form = 1; form < 5; form++)
        send_untagged(udp_header_frame(padding_t'(kind), form % 3, 5 + form / 3));
      send_untagged(udp_header_frame(padding_t'(kind), kind % 3, 5, 1));
    end

    // the l2tpv2 header inside, the odd byte the last of the total length or the first beyond it, followed
    // by zero padding or by random bytes
    for (int beyond = 0; beyond < 2; beyond++)
      for (int address_control = 0; address_control < 2; address_control++)
        for (int form = 0; form < 4; form++) begin
          tail = form % 2 == 1 ? pick(1, 40) : 0;
          f = l2tp(form % 3, 1'(form % 2), 1'(form >= 2), 1'(form == 3), pick(0, 9), 1'(address_control),
                   16'($urandom), tail, 5 + form / 2, 1'b1, -tail - beyond);
          if (beyond == 1)
            f.outcome = DROP_MALFORMED;
          f.name = $sformatf("compressed_%s_%s", places[beyond], f.name);
          send_untagged(f);
        end

    // first fragments of the same two kinds, each followed by its later fragment
    for (int kind = PAD_COMPRESSED; kind <= PAD_ADDRESS_COMPRESSED; kind++)
      for (int vlans = 0; vlans < 3; vlans += 2) begin
        d = make_datagram(pick(40, 300), 1'b0, 1'b0, 1'(kind == PAD_ADDRESS_COMPRESSED), 16'($urandom), -1,
                          16'h0000, L2TP_PORT, 1'b1);
        f = fragment(d, 0, 8, 1'b1, vlans);
        continue_datagram(f, d.header_bytes - 7);
        f.name = $sformatf("first_%s_%s", padding_name(padding_t'(kind)), f.name);
        f.request = 1'b0;
        f.outcome = DROP_MALFORMED;
        send_untagged(f);
        send(fragment(d, 8, d.ip_payload.size() - 8, 1'b0, vlans));
        expect_drop(1, 0, 0, 1);
      end

    // The offset pad makes the payload of each first fragment a multiple of 8 bytes, so that its later
    // fragment would complete the datagram had the first one been stored.
    for (int beyond = 0; beyond < 2; beyond++)
      for (int address_control = 0; address_control < 2; address_control++)
        for (int form = 0; form < 2 + beyond; form++) begin
          pad = form == 2 ? -1 : (8 - (17 + 6 * form + 2 * address_control - beyond) % 8) % 8;
          d = make_datagram(pick(40, 300), 1'(form == 1 || form == 2 && address_control == 0), 1'(form == 1),
                            1'(address_control), 16'($urandom), pad, 16'h0000, L2TP_PORT, 1'b1);
          length = d.header_bytes - beyond;
          f = fragment(d, 0, length, 1'b1, form, 5 + beyond);
          continue_datagram(f, beyond + 1);
          f.name = $sformatf("first_compressed_%s_%s", places[beyond], f.name);
          f.request = 1'b0;
          f.outcome = beyond == 1 ? DROP_MALFORMED : DROP_PFC;
          send_untagged(f);
          send(fragment(d, length, d.ip_payload.size() - length, 1'b0, form));
          expect_drop(1, 0, 0, 1);
        end
    wait_timeouts();

    // l2tpv3 over ip in the forms whose header has 8 bytes or more, so that the IPv4 payload is never below 8
    for (int form = 0; form < 5; form++) begin
      s = make_settings(1'b1, cookies[form], sublayers[form], 16'($urandom));
      wait_idle(200000);
      apply_settings(s);
      for (int beyond = 0; beyond < 2; beyond++)
        for (int address_control = 0; address_control < 2; address_control++) begin
          tail = pick(0, 1) == 1 ? pick(1, 40) : 0;
          f = l2tpv3(s, pick(0, 2), SESSION_INSIDE, 1'(address_control), 16'($urandom), tail, pick(5, 6), 1'b1,
                     -tail - beyond);
          if (beyond == 1)
            f.outcome = DROP_MALFORMED;
          f.name = $sformatf("compressed_%s_%s_%s", places[beyond], settings_name(s), f.name);
          send_untagged(f);
        end

      // the header partly in the padding, the session ID and the next four bytes inside
      if (header_bytes(s) > 8) begin
        f = l2tpv3(s, form % 3, SESSION_INSIDE, 1'(form % 2), 16'($urandom), 0, 5, 1'b1,
                   8 - header_bytes(s) - (form % 2 == 1 ? 3 : 1));
        f.outcome = DROP_MALFORMED;
        f.name = $sformatf("compressed_header_beyond_%s_%s", settings_name(s), f.name);
        send_untagged(f);
      end

      // first fragments that end with the odd byte or right before it
      for (int beyond = 0; beyond < 2; beyond++)
        for (int address_control = 0; address_control < 2; address_control++) begin
          d = make_l2tpv3_datagram(s, pick(40, 300), 1'(address_control), 16'($urandom), SESSION_INSIDE, 1'b1);
          length = d.header_bytes - beyond;
          f = fragment(d, 0, length, 1'b1, pick(0, 2));
          continue_datagram(f, beyond + 1);
          f.name = $sformatf("first_compressed_%s_%s_%s", places[beyond], settings_name(s), f.name);
          if (length % 8 == 0) begin
            expect_drop(1, 0, 0, 1);
          end else begin
            f.fragment_action = FRAGMENT_DISCARD;
            expect_drop(0, 1, 0, 1);
          end
          send_untagged(f);
        end
    end
    wait_timeouts();
    apply_settings(saved);

    settle_drops(stream);
    check_reassembly_events();
    $display("compressed protocols: %0d frames with the odd byte at the IPv4 end or beyond it", stream.size());
    unit_connected = 1'b0;
    reassembly_phase = 1'b0;
  endtask

  // minimum-size l2tpv3 frames with an 8-byte cookie and the sublayer, at line rate and back to back
  task automatic l2tpv3_line_rate(int count);
    realtime started;
    realtime cycles;
    int burst_frames = 400;
    wait_idle(200000);
    apply_settings(make_settings(1'b1, 8, 1'b1, 16'h5A17));
    stream = {};
    largest_backlog = 0;
    valid_percent = 100;
    write_ready_percent = 25;
    request_ready_percent = 50;
    grant_latest = 10;
    wire_stream(count, 1'b1);
    wait_idle(100000);
    global_check(largest_backlog < 64,
                 $sformatf("receive backlog reached %0d words with minimum-size l2tpv3 frames at line rate",
                           largest_backlog));
    $display("l2tpv3 line rate stream: %0d frames, largest receive backlog %0d words", count, largest_backlog);

    while (rx_queue.size() != 0) @(negedge core_clk);
    for (int k = 0; k < burst_frames; k++) begin
      frame_t f = minimum_l2tpv3();
      tag_expect.push_back(f);
      for (int word = 0; word < 15; word++)
        rx_queue.push_back(data_word(f, word));
      rx_queue.push_back(status_word(f));
      count_status(f);
    end
    started = $realtime;
    wait_idle(100000);
    cycles = ($realtime - started) / 11.111;
    $display("l2tpv3 back to back: %0d minimum-size frames in %0.0f cycles, %0.1f cycles a frame (the wire needs 60.5)",
             burst_frames, cycles, cycles / burst_frames);
    global_check(cycles / burst_frames < 60.5,
                 $sformatf("%0.1f cycles a minimum-size l2tpv3 frame back to back", cycles / burst_frames));
    valid_percent = 80;
    write_ready_percent = 70;
    request_ready_percent = 70;
    grant_latest = 6;
  endtask

  // L2TP_PORT and L2TPV3_SESSION_PREFIX written in every cycle around frame starts; each frame is
  // checked against the values of its start cycle, taken from the cycle in which its start word is read
  bit          settings_writes = 1'b0;
  bit          settings_alternate = 1'b1;
  logic [15:0] port_values [2] = '{L2TP_PORT, 16'd1702};
  logic [15:0] prefix_values [2] = '{16'h5A17, 16'h5A18};
  frame_t      settings_frames [$];
  frame_t      settings_others [$];
  int          settings_cycle = 0;
  int          settings_matches [2];

  always @(negedge core_clk)
    if (settings_writes) begin
      settings_cycle++;
      if (settings_alternate) begin
        l2tp_port     <= port_values[settings_cycle % 2];
        l2tpv3_prefix <= prefix_values[settings_cycle % 2];
      end else begin
        l2tp_port     <= port_values[pick(0, 1)];
        l2tpv3_prefix <= prefix_values[pick(0, 1)];
      end
    end

  always @(posedge core_clk)
    if (settings_writes && rx_valid && rx_ready && rx_word.start && !rx_word.last && !rx_flush
        && settings_frames.size() != 0) begin
      automatic frame_t f = settings_frames.pop_front();
      automatic frame_t other = settings_others.pop_front();
      automatic bit own_value = f.encap == ENCAP_L2TPV3 ? l2tpv3_prefix == prefix_values[0] : l2tp_port == L2TP_PORT;
      settings_matches[own_value]++;
      if (!own_value) begin
        f.frame_class    = other.frame_class;
        f.encap          = other.encap;
        f.protocol       = other.protocol;
        f.index          = other.index;
        f.key            = other.key;
        f.payload_start  = other.payload_start;
        f.payload_length = other.payload_length;
        f.short_frame    = other.short_frame;
      end
    end

  function automatic void settings_pair(frame_t f);
    frame_t other = new;
    other.data = f.data;
    other.ip_start = f.ip_start;
    ip_exception(other, CLASS_OTHER);
    settings_frames.push_back(f);
    settings_others.push_back(other);
  endfunction

  task automatic settings_at_start(int count);
    l2tpv3_settings_t s = make_settings(1'b1, 8, 1'b1, prefix_values[0]);
    wait_idle(200000);
    apply_settings(s);
    @(negedge core_clk);
    stream = {};
    settings_matches = '{0, 0};
    for (int pass = 0; pass < 2; pass++) begin
      settings_alternate = pass == 0;
      settings_writes = 1'b1;
      for (int k = 0; k < count; k++) begin
        frame_t f;
        if (k % 2 == 0)
          f = l2tp(pick(0, 2), 1'($urandom), 1'($urandom), 1'b0, 0, 1'($urandom), 16'h0021, pick(0, 40));
        else
          f = l2tpv3(s, pick(0, 2), SESSION_INSIDE, 1'($urandom), 16'h0021, pick(0, 40));
        f.name = {"settings_", f.name};
        settings_pair(f);
        stream.push_back(f);
        deliver(f);
      end
      wait_idle(100000);
      settings_writes = 1'b0;
    end
    l2tp_port <= L2TP_PORT;
    settle_drops(stream);
    global_check(settings_frames.size() == 0, $sformatf("%0d frames of the settings case never started",
                                                        settings_frames.size()));
    global_check(settings_matches[0] > count / 4 && settings_matches[1] > count / 4,
                 $sformatf("settings case: %0d frames started with the frame's own value, %0d with the other",
                           settings_matches[1], settings_matches[0]));
    $display("settings at the frame start: %0d frames with the frame's own value, %0d with the other",
             settings_matches[1], settings_matches[0]);
  endtask

  task automatic l2tpv3_cases(int random_frames);
    stream = {};
    l2tpv3_forms();
    l2tpv3_prefix_zero();
    l2tpv3_disabled();
    l2tpv3_longest();
    l2tpv3_random_runs(6, random_frames / 6);
    l2tpv3_in_flight();
    settle_drops(stream);
    $display("l2tpv3 stream: %0d frames", stream.size());
  endtask

  initial begin
    automatic int seed = 1;
    automatic int random_frames = 3000;
    automatic int wire_frames = 2000;
    automatic bit padding_only = $test$plusargs("padding_only");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", random_frames));
    void'($value$plusargs("wire=%d", wire_frames));
    void'($urandom(seed));
    for (int c = 0; c < POOL; c++) begin
      free_list.push_back(cell_t'(c));
      cell_held[c] = 1'b0;
    end
    free_list.shuffle();
    foreach (next_seq[q]) next_seq[q] = 16'($urandom);

    repeat (5) @(posedge core_clk);
    core_reset <= 1'b0;
    repeat (5) @(negedge core_clk);

    // +reassembly_only runs the fragment cases alone, +l2tpv3_only the l2tpv3 cases alone,
    // +settings_only the settings written around frame starts alone, +padding_only the UDP headers
    // that end their IPv4 datagram and the compressed protocols at the IPv4 end alone, and
    // +no_fragments leaves out the reassembly cases of both
    if (!$test$plusargs("reassembly_only") && !$test$plusargs("l2tpv3_only") && !$test$plusargs("settings_only")
        && !padding_only) begin
    build_directed();
    for (int k = 0; k < random_frames; k++)
      add(random_frame());
    foreach (stream[k])
      deliver(stream[k]);
    wait_idle(2000000);
    settle_drops(stream);
    $display("functional stream: %0d frames, largest receive backlog %0d words", stream.size(), largest_backlog);

    // line rate with a quarter of the write port and slower answers
    stream = {};
    largest_backlog = 0;
    valid_percent = 100;
    write_ready_percent = 25;
    request_ready_percent = 50;
    grant_latest = 10;
    wire_stream(wire_frames);
    wait_idle(100000);
    global_check(largest_backlog < 64,
                 $sformatf("receive backlog reached %0d words at minimum-size line rate", largest_backlog));
    $display("line rate stream: %0d frames, largest receive backlog %0d words", wire_frames, largest_backlog);

    // the same frames back to back from a full receive fifo, for the parser's own rate
    begin
      realtime started;
      realtime cycles;
      automatic int burst_frames = 400;
      wait_idle(1000);
      while (rx_queue.size() != 0) @(negedge core_clk);
      for (int k = 0; k < burst_frames; k++) begin
        automatic frame_t f = minimum_frame(k);
        tag_expect.push_back(f);
        for (int word = 0; word < 15; word++)
          rx_queue.push_back(data_word(f, word));
        rx_queue.push_back(status_word(f));
        count_status(f);
      end
      started = $realtime;
      wait_idle(100000);
      cycles = ($realtime - started) / 11.111;
      $display("back to back: %0d minimum-size frames in %0.0f cycles, %0.1f cycles a frame (the wire needs 60.5)",
               burst_frames, cycles, cycles / burst_frames);
      global_check(cycles / burst_frames < 60.5,
                   $sformatf("%0.1f cycles a minimum-size frame back to back", cycles / burst_frames));

      // long headers of two-byte steps and odd pads fill the header window
      for (int k = 0; k < 200; k++) begin
        automatic frame_t f = l2tp(2, 1'b1, 1'($urandom), 1'b1, 4 * pick(0, 3) + pick(1, 3), 1'($urandom),
                                   ppp_protocol(), pick(0, 40), pick(5, 6));
        tag_expect.push_back(f);
        for (int word = 0; word < (f.data.size() + 3) / 4; word++)
          rx_queue.push_back(data_word(f, word));
        rx_queue.push_back(status_word(f));
        count_status(f);
      end
      wait_idle(100000);
    end

    end

    // outer fragments at the usual port rates
    valid_percent = 80;
    write_ready_percent = 70;
    request_ready_percent = 70;
    grant_latest = 6;
    if (!$test$plusargs("l2tpv3_only") && !$test$plusargs("settings_only") && !$test$plusargs("no_fragments")
        && !padding_only)
      reassembly_cases();
    if (!$test$plusargs("l2tpv3_only") && !$test$plusargs("settings_only") && !$test$plusargs("no_fragments")) begin
      padding_cases();
      compressed_protocol_cases();
    end

    // l2tpv3 over ip, then back to the reset settings
    if (!$test$plusargs("reassembly_only") && !$test$plusargs("settings_only") && !padding_only)
      l2tpv3_cases(random_frames);
    if (!$test$plusargs("settings_only") && !$test$plusargs("no_fragments") && !padding_only)
      l2tpv3_reassembly();
    if (!$test$plusargs("reassembly_only") && !$test$plusargs("settings_only") && !padding_only)
      l2tpv3_line_rate(wire_frames / 2);
    if (!$test$plusargs("reassembly_only") && !padding_only)
      settings_at_start(400);
    wait_idle(200000);
    apply_settings(make_settings(1'b0, 0, 1'b0, 16'd0));

    global_check(free_list.size() == POOL, $sformatf("%0d of %0d cells free at the end", free_list.size(), POOL));
    for (int b = 0; b < 16; b++)
      global_check(seen_count[b] == expected_count[b],
                   $sformatf("event %0d counted %0d times, expected %0d", b, seen_count[b], expected_count[b]));
    global_check(errors_seen == 0, $sformatf("%0d checks failed", errors_seen));

    $display("end reports: %0d accepted, %0d stale and freed, %0d bad, %0d without a cell; %0d refused",
             seen_accepted, seen_stale_frees, seen_bad_reports, seen_empty_chains, seen_refused);
    $display("drop notices: %0d while storing, %0d after the report; classes %0d %0d %0d %0d %0d %0d %0d",
             seen_notice_effective, seen_notice_late, seen_class[0], seen_class[1], seen_class[2],
             seen_class[3], seen_class[4], seen_class[5], seen_class[6]);
    $display("session payload start offsets modulo 4: %0d %0d %0d %0d",
             seen_offsets[0], seen_offsets[1], seen_offsets[2], seen_offsets[3]);
    $display("events: %p", seen_count);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

  initial begin
    #200ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
