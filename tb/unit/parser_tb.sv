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
  logic          fragment_request_ready = 1'b0;
  fragment_answer_t fragment_answer = '0;
  logic          fragment_answer_valid = 1'b0;
  segment_report_t segment;
  logic          segment_valid;
  logic          segment_ready = 1'b0;
  handoff_t      handoff = '0;
  logic          handoff_complete = 1'b0;
  logic          segment_answer_valid = 1'b0;
  logic          result_valid;
  logic          result_refused;
  logic [7:0]    held_cells = '0;
  logic [10:0]   max_frame_length = 11'd1600;
  logic [6:0]    reassembly_cell_limit = 7'(REASSEMBLY_CELL_LIMIT_MAX);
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
        fail(null, $sformatf("unexpected tag request class %0d index %h", tag_request.frame_class, tag_request.index));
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
          if (f.encap == ENCAP_NONE) expected_count[CNT_EXCEPTION_FRAMES]++;
          if (f.frame_class == CLASS_FRAGMENT) expected_count[CNT_FRAGMENTS]++;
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
  int          reassembly_frees [$];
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
          automatic cell_t cell_number = free_list.pop_front();
          if (!reassembly_phase)
            fail(null, "cell taken outside a granted frame");
          if (cell_number !== alloc_cell)
            fail(null, "taken cell differs from the offered one");
          if (cell_held[cell_number])
            fail(null, $sformatf("cell %0d handed out twice", cell_number));
          cell_held[cell_number] = 1'b1;
          alloc_gap = pick(0, 3);
        end else begin
          automatic cell_t cell_number = free_list.pop_front();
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
        if (reassembly_phase ? !cell_held[cell_number] : !held_by_storing(cell_number))
          fail(storing, $sformatf("write to cell %0d not held by the frame", cell_number));
        if (write.data[71:68] != 4'd0)
          fail(storing, "sideband bits 71:68 set");
        memory[write.addr] = write.data;
      end

      if (link_valid) begin
        automatic int position = -1;
        if (storing != null)
          foreach (storing.cells[k])
            if (storing.cells[k] == link_next)
              position = k;
        if (storing == null) begin
          if (!reassembly_phase || !cell_held[link_cell] || !cell_held[link_next])
            fail(null, $sformatf("link %0d to %0d between cells not held", link_cell, link_next));
        end else if (position < 1 || storing.cells[position - 1] != link_cell) begin
          fail(storing, $sformatf("link %0d to %0d out of chain order", link_cell, link_next));
        end
        links[link_cell] = link_next;
      end

      if (free_valid && free_ready) begin
        if (freeing == null) begin
          // a chain freed by the parser itself, which only a reassembly does
          automatic cell_t cell_number = free_request.first_cell;
          if (!reassembly_phase)
            fail(null, "free request without a stale answer");
          reassembly_frees.push_back(int'(free_request.count));
          for (int k = 0; k < int'(free_request.count); k++) begin
            release_cell(null, cell_number);
            cell_number = links[cell_number];
          end
        end else begin
          automatic cell_t cell_number = free_request.first_cell;
          if (free_request.first_cell !== freeing.cells[0]
              || free_request.count !== cell_count(freeing_length))
            fail(freeing, $sformatf("free request %0d+%0d, expected %0d+%0d", free_request.first_cell,
                                    free_request.count, freeing.cells[0], cell_count(freeing_length)));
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
        if (f.datagram) begin
          automatic cell_t cell_number = end_report.first_cell;
          f.cells = {};
          for (int k = 0; k < int'(cell_count(end_report.length)); k++) begin
            if (!cell_held[cell_number])
              fail(f, $sformatf("chain of the datagram reaches free cell %0d", cell_number));
            f.cells.push_back(cell_number);
            cell_number = links[cell_number];
          end
        end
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

  int seen_reassembly [7];
  int expected_reassembly [7];

  // Stand-in for the reassembly unit at one parser's slice of its ports, after the rules of the
  // unit: 32 entries (four of this port's own and 16 shared), overlap, end and length checks,
  // completion with the links between segments in offset order, drops that free the reported
  // segments, a pending segment freed at its report, and the 36-tick timer from the opening. Outside
  // the fragment cases every fragment is answered WHOLE, as by a unit with no free entry.
  class unit_segment_t;
    int    offset;
    int    length;
    bit    reported;
    cell_t first_cell;
    cell_t last_cell;
    int    count;
  endclass

  class unit_entry_t;
    int            state;
    logic [80:0]   key;
    int            ticks;
    int            opened;
    bit            expired;
    unit_segment_t segments [$];
    bit            have_first;
    bit            session;
    int            start_offset;
    int            header_bytes;
    tag_request_t  tag;
    int            total = -1;
    int            held;
  endclass

  localparam int UNIT_FREE = 0;
  localparam int UNIT_OPEN = 1;
  localparam int UNIT_DROPPED = 2;

  unit_entry_t       unit_entries [REASSEMBLY_ENTRIES];
  int                unit_tick_count;
  int                unit_held;
  int                unit_answer_wait = -1;
  fragment_request_t unit_request;
  int                unit_segment_wait = -1;
  segment_report_t   unit_report;
  unit_segment_t     unit_stored [$];
  int                unit_handoffs;
  int                unit_results;

  initial
    foreach (unit_entries[e])
      unit_entries[e] = new;

  function automatic void unit_free_chain(cell_t first_cell, int count);
    cell_t cell_number = first_cell;
    for (int k = 0; k < count; k++) begin
      release_cell(null, cell_number);
      cell_number = links[cell_number];
    end
  endfunction

  // the reported segments of a dropped entry are linked in offset order and freed as one chain
  function automatic void unit_drop(int e, int cause);
    unit_entry_t entry = unit_entries[e];
    unit_segment_t reported [$];
    int count = 0;
    foreach (entry.segments[k])
      if (entry.segments[k].reported && entry.segments[k].count != 0)
        reported.push_back(entry.segments[k]);
    reported.sort() with (item.offset);
    foreach (reported[k]) begin
      if (k != 0)
        links[reported[k - 1].last_cell] = reported[k].first_cell;
      count += reported[k].count;
    end
    if (count != 0) begin
      reassembly_frees.push_back(count);
      unit_free_chain(reported[0].first_cell, count);
    end
    unit_held -= entry.held;
    entry.held = 0;
    entry.state = UNIT_DROPPED;
    seen_reassembly[RE_DROP]++;
    if (cause >= 0)
      seen_reassembly[cause]++;
  endfunction

  function automatic int unit_pick_entry();
    for (int e = 4 * PORT; e < 4 * PORT + 4; e++)
      if (unit_entries[e].state == UNIT_FREE) return e;
    for (int e = 16; e < REASSEMBLY_ENTRIES; e++)
      if (unit_entries[e].state == UNIT_FREE) return e;
    for (int pass = 0; pass < 2; pass++)
      for (int e = 0; e < REASSEMBLY_ENTRIES; e++)
        if ((pass == 0) == (e / 4 == PORT) && (pass == 1 || e < 16) && unit_entries[e].state == UNIT_DROPPED) begin
          automatic bit pending = 1'b0;
          foreach (unit_entries[e].segments[k])
            if (!unit_entries[e].segments[k].reported) pending = 1'b1;
          if (!pending) return e;
        end
    return -1;
  endfunction

  function automatic fragment_answer_t unit_decide(fragment_request_t r);
    fragment_answer_t answer = '{entry: '0, action: FRAGMENT_WHOLE};
    unit_entry_t entry;
    int hit = -1;
    int start = 8 * int'(r.offset);
    int stop = start + int'(r.payload_length);
    bit overlap = 1'b0;
    int header = -1;
    unit_segment_t added;

    if (!reassembly_phase)
      return answer;
    foreach (unit_entries[e])
      if (unit_entries[e].state != UNIT_FREE && unit_entries[e].key == r.key)
        hit = e;
    if (hit < 0) begin
      hit = unit_pick_entry();
      if (hit < 0)
        return answer;
      unit_entries[hit] = new;
      unit_entries[hit].state = UNIT_OPEN;
      unit_entries[hit].key = r.key;
      unit_entries[hit].opened = table_cycle;
      opened_entry = hit;
    end
    entry = unit_entries[hit];
    answer.entry = entry_t'(hit);
    seen_reassembly[RE_FRAGMENT]++;
    if (entry.state == UNIT_DROPPED) begin
      answer.action = FRAGMENT_DISCARD;
      return answer;
    end

    foreach (entry.segments[k])
      if (start < entry.segments[k].offset + entry.segments[k].length && entry.segments[k].offset < stop)
        overlap = 1'b1;
    if (entry.segments.size() == REASSEMBLY_SEGMENTS)
      overlap = 1'b1;
    if (!r.more && entry.total >= 0 && entry.total != stop)
      overlap = 1'b1;
    if (entry.total >= 0 && stop > entry.total)
      overlap = 1'b1;
    if (!r.more)
      foreach (entry.segments[k])
        if (entry.segments[k].offset + entry.segments[k].length > stop)
          overlap = 1'b1;
    if (r.more && r.payload_length % 8 != 0)
      overlap = 1'b1;
    if (overlap) begin
      unit_drop(hit, RE_ORDER);
      answer.action = FRAGMENT_DISCARD;
      return answer;
    end

    if (entry.have_first)
      header = entry.header_bytes;
    if (start == 0)
      header = int'(r.header_bytes);
    if (header >= 0 && (entry.total >= 0 || !r.more)
        && header + (r.more ? entry.total : stop) + 4 > int'(max_frame_length)) begin
      unit_drop(hit, RE_LIMIT);
      answer.action = FRAGMENT_DISCARD;
      return answer;
    end

    added = new;
    added.offset = start;
    added.length = int'(r.payload_length);
    entry.segments.push_back(added);
    unit_stored.push_back(added);
    if (start == 0) begin
      entry.have_first = 1'b1;
      entry.session = r.session;
      entry.start_offset = int'(r.start_offset);
      entry.header_bytes = int'(r.header_bytes);
      entry.tag = r.tag;
    end
    if (!r.more)
      entry.total = stop;
    answer.action = FRAGMENT_STORE;
    return answer;
  endfunction

  // the answer to a segment report: 1 when the datagram is complete and handed to the parser
  function automatic bit unit_report_segment(segment_report_t r, output handoff_t given);
    unit_entry_t entry = unit_entries[r.entry];
    unit_segment_t stored = unit_stored.pop_front();
    unit_segment_t ordered [$];
    int covered = 0;
    int count = 0;

    given = handoff_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    stored.reported = 1'b1;
    stored.first_cell = r.first_cell;
    stored.last_cell = r.last_cell;
    stored.count = int'(r.count);
    if (entry.state != UNIT_OPEN || r.bad) begin
      if (r.count != 0) begin
        reassembly_frees.push_back(int'(r.count));
        unit_free_chain(r.first_cell, int'(r.count));
      end
      stored.count = 0;
      if (entry.state == UNIT_OPEN)
        unit_drop(int'(r.entry), r.limit ? RE_LIMIT : -1);
      else if (entry.expired)
        seen_reassembly[RE_EXPIRED]++;
      return 1'b0;
    end

    unit_held += int'(r.count);
    entry.held += int'(r.count);
    if (!entry.have_first || entry.total < 0)
      return 1'b0;
    ordered = entry.segments;
    ordered.sort() with (item.offset);
    foreach (ordered[k]) begin
      if (!ordered[k].reported || ordered[k].offset != covered)
        return 1'b0;
      covered += ordered[k].length;
    end
    if (covered != entry.total)
      return 1'b0;

    foreach (ordered[k]) begin
      if (k != 0)
        links[ordered[k - 1].last_cell] = ordered[k].first_cell;
      count += ordered[k].count;
    end
    given.tag = entry.tag;
    given.session = entry.session;
    given.start_offset = start_offset_t'(entry.start_offset);
    given.chain_cells = chain_cells_t'(count);
    given.length = length_t'(entry.session ? 8 + entry.total - entry.start_offset
                                           : 8 + entry.header_bytes + entry.total);
    given.first_cell = ordered[0].first_cell;
    unit_held -= entry.held;
    entry.state = UNIT_FREE;
    unit_handoffs++;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    fragment_answer_valid <= 1'b0;
    fragment_answer       <= fragment_answer_t'($urandom);
    segment_answer_valid  <= 1'b0;
    handoff_complete      <= 1'($urandom);
    handoff               <= handoff_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});

    if (!core_reset) begin
      // timer ticks from the opening, and an entry ends when its timer has run out and no segment is pending
      unit_tick_count = (unit_tick_count + 1) % 256;
      foreach (unit_entries[e]) begin
        automatic unit_entry_t entry = unit_entries[e];
        automatic bit pending = 1'b0;
        foreach (entry.segments[k])
          if (!entry.segments[k].reported) pending = 1'b1;
        if (entry.state != UNIT_FREE && unit_tick_count == 0 && entry.ticks < 36) begin
          entry.ticks++;
          if (entry.ticks == 36 && entry.state == UNIT_OPEN) begin
            expiry_cycle[e] = table_cycle;
            timer_delays.push_back(table_cycle - entry.opened);
            entry.expired = pending;
            seen_reassembly[RE_TIMEOUT]++;
            unit_drop(e, -1);
          end
        end
        if (entry.state == UNIT_DROPPED && entry.ticks >= 36 && !pending)
          entry.state = UNIT_FREE;
      end

      if (fragment_request_valid && fragment_request_ready) begin
        unit_request = fragment_request;
        unit_answer_wait = pick(1, 6);
      end else if (unit_answer_wait == 0) begin
        unit_answer_wait = -1;
        fragment_answer_valid <= 1'b1;
        fragment_answer       <= unit_decide(unit_request);
      end else if (unit_answer_wait > 0) begin
        unit_answer_wait--;
      end

      if (segment_valid && segment_ready) begin
        unit_report = segment;
        unit_segment_wait = pick(1, 6);
      end else if (unit_segment_wait == 0) begin
        automatic handoff_t given;
        unit_segment_wait = -1;
        segment_answer_valid <= 1'b1;
        handoff_complete     <= unit_report_segment(unit_report, given);
        handoff              <= given;
      end else if (unit_segment_wait > 0) begin
        unit_segment_wait--;
      end

      if (result_valid) begin
        unit_results++;
        if (unit_results > unit_handoffs)
          fail(null, "datagram result without a hand-off");
        if (result_refused)
          seen_reassembly[RE_DROP]++;
        else
          seen_reassembly[RE_REASSEMBLED]++;
      end
    end

    fragment_request_ready <= unit_answer_wait < 0 && pick(1, 100) <= 70;
    segment_ready          <= unit_segment_wait < 0 && pick(1, 100) <= 70;
    held_cells             <= 8'(unit_held);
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
            || answering != null || freeing != null || storing != null) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (20) @(posedge core_clk);
    if (cycles >= limit)
      fail(null, $sformatf("traffic did not drain: queue %0d, tags %0d, ends %0d, %s%s%s%s",
                           rx_queue.size(), tag_expect.size(), end_expect.size(),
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
  endclass

  int timer_delays [$];
  logic [3:0] store_state_seen;

  always @(posedge core_clk) begin
    if ($test$plusargs("trace") && fragment_answer_valid)
      $display("%0t answer %0d entry %0d", $time, fragment_answer.action, fragment_answer.entry);
    if ($test$plusargs("trace") && dut.store.state != store_state_seen)
      $display("%0t store %s", $time, dut.store.state.name());
    store_state_seen <= dut.store.state;
    if ($test$plusargs("trace") && free_valid && free_ready)
      $display("%0t free %0d+%0d", $time, free_request.first_cell, free_request.count);
  end

  function automatic datagram_t make_datagram(int payload, bit with_length = 1'b0, bit with_sequence = 1'b0,
                                              bit address_control = 1'b1, logic [15:0] protocol = 16'h0021);
    datagram_t d = new;
    frame_t body = new;
    frame_t f = new;
    logic [15:0] tunnel = 16'($urandom);
    logic [15:0] session = 16'($urandom);
    int flags = 16'h0002 | (with_length ? 16'h4000 : 0) | (with_sequence ? 16'h0800 : 0);
    int l2tp_bytes = 6 + (with_length ? 2 : 0) + (with_sequence ? 4 : 0);
    int ppp_bytes = (address_control ? 2 : 0) + 2 + payload;
    d.lac = $urandom;
    d.lns = $urandom;
    d.identification = 16'($urandom);
    body.put16(1701);
    body.put16(int'(L2TP_PORT));
    body.put16(8 + l2tp_bytes + ppp_bytes);
    body.put16(0);
    body.put16(flags);
    if (with_length)
      body.put16(l2tp_bytes + ppp_bytes);
    body.put16(int'(tunnel));
    body.put16(int'(session));
    if (with_sequence)
      body.put32($urandom);
    if (address_control) begin
      body.put8(8'hFF);
      body.put8(8'h03);
    end
    body.put16(int'(protocol));
    f.payload_start = 0;
    for (int k = 0; k < payload; k++) begin
      body.put8(int'($urandom));
      f.data.push_back(body.data[body.data.size() - 1]);
    end
    d.ip_payload = body.data;
    f.name = $sformatf("datagram#%0d", frames_built);
    frames_built++;
    f.datagram = 1'b1;
    f.outcome = GOOD_TAG;
    f.errors = '0;
    f.answer = ANSWER_RANDOM;
    f.payload_length = payload;
    f.frame_class = protocol[15] ? CLASS_SESSION_CONTROL : CLASS_SESSION_DATA;
    f.encap = ENCAP_L2TPV2;
    f.protocol = protocol_code(protocol);
    f.index = session;
    f.key = 96'({d.lac, tunnel});
    d.whole = f;
    return d;
  endfunction

  // one fragment carrying ip payload bytes first to first + length - 1; taken by a reassembly unless told
  function automatic frame_t fragment(datagram_t d, int first, int length, bit more, int vlans = 0,
                                      int ip_words = 5, int ip_protocol = -1, bit taken = 1'b1);
    frame_t f = ethernet("fragment", vlans, 16'h0800, {$urandom, 16'($urandom)});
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
    for (int k = first; k < first + length; k++)
      f.put8(int'(d.ip_payload[k]));
    f.pad_to(60);
    if (taken) begin
      f.outcome = NO_TAG;
    end else begin
      ip_exception(f, ip_protocol == 17 || ip_protocol == 115 && settings.enable ? CLASS_FRAGMENT : CLASS_OTHER);
    end
    return f;
  endfunction

  // the datagram's tag request follows its last fragment, before any later frame
  task automatic send(frame_t f, datagram_t completes = null);
    if (f.outcome == NO_TAG)
      expected_reassembly[RE_FRAGMENT]++;
    stream.push_back(f);
    deliver(f);
    if (completes != null) begin
      stream.push_back(completes.whole);
      tag_expect.push_back(completes.whole);
    end
  endtask

  task automatic send_datagram(datagram_t d, int sizes [$], int vlans = 0, int ip_words = 5);
    int first = 0;
    foreach (sizes[k]) begin
      send(fragment(d, first, sizes[k], 1'b1, vlans, ip_words));
      first += sizes[k];
    end
    send(fragment(d, first, d.ip_payload.size() - first, 1'b0, vlans, ip_words), d);
  endtask

  task automatic wait_timeouts();
    wait_idle(100000);
    repeat (37 * 256) @(posedge core_clk);
    wait_idle(100000);
  endtask

  function automatic void expect_drop(int timeouts, int orders, int limits, int drops);
    expected_reassembly[RE_TIMEOUT] += timeouts;
    expected_reassembly[RE_ORDER]   += orders;
    expected_reassembly[RE_LIMIT]   += limits;
    expected_reassembly[RE_DROP]    += drops;
  endfunction

  // decision and expiry cycles of the reassembly unit, and the most reassembly cells held
  int table_cycle;
  int decide_cycle;
  int expiry_cycle [REASSEMBLY_ENTRIES];
  int opened_entry;
  int cells_held_peak;

  always @(posedge core_clk) begin
    if (fragment_request_valid && fragment_request_ready)
      decide_cycle = table_cycle;
    if (int'(held_cells) > cells_held_peak)
      cells_held_peak = int'(held_cells);
    table_cycle++;
  end

  // four datagrams of 1,600 bytes unfragmented, 25 cells each, cut at 1,480 and 72 bytes
  task automatic interleaved_datagrams(int limit);
    datagram_t full [4];
    int frees = reassembly_frees.size();
    int last = 1480 + 72;

    reassembly_cell_limit = 7'(limit);
    cells_held_peak = 0;
    for (int k = 0; k < 4; k++) begin
      full[k] = make_datagram(1544);
      send(fragment(full[k], 0, 1480, 1'b1));
    end
    for (int k = 0; k < 4; k++)
      send(fragment(full[k], 1480, 72, 1'b1));
    for (int k = 0; k < 4; k++) begin
      if (k < 3 || limit >= 100)
        send(fragment(full[k], last, full[k].ip_payload.size() - last, 1'b0), full[k]);
      else
        send(fragment(full[k], last, full[k].ip_payload.size() - last, 1'b0));
    end
    wait_idle(200000);

    if (limit >= 100) begin
      global_check(cells_held_peak == 100, $sformatf("limit %0d: %0d cells held at most, expected 100", limit,
                                                     cells_held_peak));
      global_check(reassembly_frees.size() == frees, $sformatf("limit %0d: four full-size datagrams freed %p", limit,
                                                               reassembly_frees[frees:$]));
    end else begin
      expect_drop(0, 0, 1, 1);
      global_check(cells_held_peak == limit, $sformatf("limit %0d: %0d cells held at most", limit, cells_held_peak));
      global_check(reassembly_frees.size() == frees + 1 && reassembly_frees[$] == 24,
                   $sformatf("limit %0d: the fourth datagram freed %p, expected 24 cells", limit,
                             reassembly_frees[frees:$]));
    end
    $display("reassembly cell limit %0d: four interleaved full-size datagrams, %0d cells held at most", limit,
             cells_held_peak);
    reassembly_cell_limit = 7'(REASSEMBLY_CELL_LIMIT_MAX);
  endtask

  task automatic interleaved_cases();
    interleaved_datagrams(100);
    interleaved_datagrams(99);
    // a value above the clamp of the register behaves as the largest limit
    interleaved_datagrams(127);
  endtask

  // The last fragment is sent so that its decision falls shift cycles after the cycle in which its
  // reassembly expires. The decision latency is measured first on a fragment of no reassembly.
  task automatic expiry_cycle_case(int shift);
    datagram_t d = make_datagram(400);
    datagram_t probe = make_datagram(400);
    frame_t f;
    int entry;
    int push_cycle;
    int latency;
    int ahead;
    int expiry;
    int frees;

    valid_percent = 100;
    wait_idle(200000);
    f = fragment(probe, 200, probe.ip_payload.size() - 200, 1'b0, 0, 5, 17, 1'b0);
    @(negedge core_clk);
    push_cycle = table_cycle;
    send(f);
    wait_idle(200000);
    latency = decide_cycle - push_cycle;

    send(fragment(d, 0, 200, 1'b1));
    wait_idle(10000);
    entry = opened_entry;
    frees = reassembly_frees.size();
    while (unit_entries[entry].ticks != 35)
      @(negedge core_clk);
    ahead = (256 - unit_tick_count) % 256 + 1;
    expiry = table_cycle + ahead;
    expiry_cycle[entry] = -1;
    repeat (ahead + shift - latency) @(negedge core_clk);
    f = fragment(d, 200, d.ip_payload.size() - 200, 1'b0, 0, 5, 17, shift <= 0);
    if (shift < 0) begin
      send(f, d);
    end else begin
      send(f);
      expect_drop(1, 0, 0, 1);
    end
    if (shift == 0)
      expected_reassembly[RE_EXPIRED]++;
    wait_idle(200000);

    global_check(decide_cycle - expiry == shift,
                 $sformatf("last fragment decided %0d cycles after the expiry cycle, expected %0d",
                           decide_cycle - expiry, shift));
    global_check(expiry_cycle[entry] == (shift < 0 ? -1 : expiry),
                 $sformatf("reassembly expired in cycle %0d, expected %0d", expiry_cycle[entry],
                           shift < 0 ? -1 : expiry));
    if (shift < 0)
      global_check(reassembly_frees.size() == frees, "datagram completed before the expiry freed a chain");
    else
      global_check(reassembly_frees.size() == frees + 1 && reassembly_frees[$] == 3,
                   $sformatf("expiry %0d cycles before the last fragment freed %p", shift, reassembly_frees[frees:$]));
    $display("fragment decided %0d cycles after the expiry cycle of its reassembly (latency %0d cycles)",
             decide_cycle - expiry, latency);
    valid_percent = 80;
    wait_timeouts();
  endtask

  task automatic reassembly_cases();
    datagram_t d;
    datagram_t other [4];
    frame_t f;
    int frees;
    int sizes [$];

    reassembly_phase = 1'b1;
    stream = {};

    // two and three fragments, every partial word length and ring offset, vlans and ip options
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

    // an 8-byte middle fragment and last fragments of 1 to 7 bytes
    for (int last = 1; last <= 7; last++) begin
      d = make_datagram(88 + last);
      send_datagram(d, '{88, 8});
    end

    // other frames between the fragments of a datagram
    d = make_datagram(600);
    send(fragment(d, 0, 304, 1'b1));
    for (int k = 0; k < 3; k++) begin
      f = pppoe(0, 16'h0021, pick(100, 1400));
      stream.push_back(f);
      deliver(f);
    end
    send(fragment(d, 304, d.ip_payload.size() - 304, 1'b0), d);
    wait_idle(200000);
    global_check(reassembly_frees.size() == 0,
                 $sformatf("%0d chains freed by complete datagrams", reassembly_frees.size()));

    // a udp fragment of another protocol with the same key is class 5 and leaves the reassembly alone
    d = make_datagram(300);
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 200, 40, 1'b0, 0, 5, 6, 1'b0));
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0), d);
    wait_idle(200000);

    // missing middle fragment, duplicate, duplicate first fragment, overlap, a payload not a multiple of 8
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 400, d.ip_payload.size() - 400, 1'b0));
    expect_drop(0, 1, 0, 1);
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 200, 200, 1'b1));
    send(fragment(d, 200, 200, 1'b1));
    send(fragment(d, 400, d.ip_payload.size() - 400, 1'b0));
    expect_drop(0, 1, 0, 1);
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0));
    expect_drop(0, 1, 0, 1);
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    send(fragment(d, 192, d.ip_payload.size() - 192, 1'b0));
    expect_drop(0, 1, 0, 1);
    wait_idle(200000);
    frees = reassembly_frees.size();
    global_check(frees == 4, $sformatf("%0d chains freed for four order errors", frees));
    d = make_datagram(600);
    send(fragment(d, 0, 203, 1'b1));
    expect_drop(0, 1, 0, 1);
    wait_idle(200000);
    global_check(reassembly_frees.size() == frees, "a first fragment dropped at its header freed cells");

    // fragments after the drop are taken until the last one; the dropped entry gives way to a new datagram
    for (int k = 0; k < 3; k++) begin
      other[k] = make_datagram(600);
      send(fragment(other[k], 0, 203, 1'b1));
      expect_drop(0, 1, 0, 1);
    end
    d = make_datagram(400);
    send_datagram(d, '{200});
    send(fragment(other[1], 200, 200, 1'b1, 0, 5, 17, 1'b1));
    wait_idle(200000);
    wait_timeouts();

    // reverse order: the last fragment is an exception, the first times out
    d = make_datagram(400);
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0, 0, 5, 17, 1'b0));
    send(fragment(d, 0, 200, 1'b1));
    expect_drop(1, 0, 0, 1);
    wait_timeouts();

    // four open reassemblies, a fifth first fragment is an exception, and the timer of each
    timer_delays = {};
    for (int k = 0; k < 4; k++) begin
      other[k] = make_datagram(600);
      send(fragment(other[k], 0, 200, 1'b1));
    end
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1, 0, 5, 17, 1'b0));
    expect_drop(4, 0, 0, 4);
    wait_timeouts();
    global_check(timer_delays.size() == 4, $sformatf("%0d timer expiries for four reassemblies", timer_delays.size()));
    foreach (timer_delays[k])
      global_check(timer_delays[k] >= 35 * 256 && timer_delays[k] <= 36 * 256 + 2,
                   $sformatf("timer expired %0d cycles after the first fragment", timer_delays[k]));
    $display("reassembly timer: expiries after %p cycles", timer_delays);

    // the last fragment just within the timer is taken, just beyond it is an exception
    d = make_datagram(400);
    send(fragment(d, 0, 200, 1'b1));
    wait_idle(10000);
    repeat (35 * 256 - 400) @(posedge core_clk);
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0), d);
    d = make_datagram(400);
    send(fragment(d, 0, 200, 1'b1));
    wait_idle(10000);
    repeat (36 * 256 + 10) @(posedge core_clk);
    send(fragment(d, 200, d.ip_payload.size() - 200, 1'b0, 0, 5, 17, 1'b0));
    expect_drop(1, 0, 0, 1);
    wait_idle(200000);

    // cell limit of 40: two first fragments of 19 cells fit, a third takes 2 more and is dropped with them
    reassembly_cell_limit = 7'd40;
    frees = reassembly_frees.size();
    for (int k = 0; k < 3; k++) begin
      other[k] = make_datagram(1300);
      send(fragment(other[k], 0, 1200, 1'b1));
    end
    expect_drop(2, 0, 1, 3);
    wait_idle(200000);
    global_check(reassembly_frees.size() == frees + 1 && reassembly_frees[$] == 2,
                 $sformatf("cell limit freed %p", reassembly_frees[frees:$]));
    wait_timeouts();
    reassembly_cell_limit = 7'(REASSEMBLY_CELL_LIMIT_MAX);

    // four interleaved full-size datagrams of 25 cells fill the largest limit and all complete,
    // and one cell less drops the fourth at its 25th cell
    interleaved_cases();

    // a fragment decided in the cycle before, in and after the cycle in which its reassembly expires
    for (int shift = -1; shift <= 1; shift++)
      expiry_cycle_case(shift);

    // the unfragmented frame over MAX_FRAME_LENGTH
    max_frame_length = 11'd400;
    d = make_datagram(420);
    send(fragment(d, 0, 248, 1'b1));
    send(fragment(d, 248, d.ip_payload.size() - 248, 1'b0));
    expect_drop(0, 0, 1, 1);
    wait_idle(200000);
    max_frame_length = 11'd1600;

    // a refused tag frees the chain and is not counted as refused
    d = make_datagram(500);
    d.whole.refuse = 1'b1;
    frees = reassembly_frees.size();
    send_datagram(d, '{256});
    wait_idle(200000);
    global_check(reassembly_frees.size() == frees + 1 && reassembly_frees[$] == cell_count(length_t'(508)),
                 "refused datagram did not free its chain once");

    // a bad fragment, a missing cell and a flush each drop the reassembly
    d = make_datagram(600);
    send(fragment(d, 0, 200, 1'b1));
    f = fragment(d, 200, 200, 1'b1);
    f.errors = 6'h01;
    send(f);
    send(fragment(d, 400, d.ip_payload.size() - 400, 1'b0));
    expect_drop(0, 0, 0, 1);
    d = make_datagram(600);
    send(fragment(d, 0, 56, 1'b1));
    wait_idle(200000);
    starve_all = 1'b1;
    send(fragment(d, 56, 200, 1'b1));
    wait_idle(200000);
    starve_all = 1'b0;
    send(fragment(d, 256, d.ip_payload.size() - 256, 1'b0));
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

    settle_drops(stream);
    for (int b = 0; b < 7; b++)
      global_check(seen_reassembly[b] == expected_reassembly[b],
                   $sformatf("reassembly event %0d counted %0d times, expected %0d", b, seen_reassembly[b],
                             expected_reassembly[b]));
    $display("reassembly: %0d frames, events %p, chains freed by drops %p", stream.size(), seen_reassembly,
             reassembly_frees);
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
    return $sformatf("%s_c%0d%s_p%h", s.enable ? "on" : "off", s.cookie_bytes, s.sublayer ? "s" : "n", s.prefix);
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
    f.payload_start = 0;
    for (int k = 0; k < payload; k++) begin
      d.ip_payload.push_back(8'($urandom));
      f.data.push_back(d.ip_payload[d.ip_payload.size() - 1]);
    end
    f.name = $sformatf("l2tpv3_datagram#%0d_%s", frames_built, settings_name(s));
    frames_built++;
    f.datagram = 1'b1;
    f.outcome = GOOD_TAG;
    f.errors = '0;
    f.answer = ANSWER_RANDOM;
    f.payload_length = payload;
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

  // sends the rest of a datagram that no reassembly takes, in two fragments
  task automatic send_untaken_rest(datagram_t d, int first);
    int middle = 8 * pick(1, 8);
    send(fragment(d, first, middle, 1'b1, pick(0, 2), 5, -1, 1'b0));
    send(fragment(d, first + middle, d.ip_payload.size() - first - middle, 1'b0, 0, pick(5, 6), -1, 1'b0));
  endtask

  task automatic l2tpv3_reassembly();
    int cookies [3] = '{0, 4, 8};
    datagram_t d;
    datagram_t v2;
    frame_t f;
    int sizes [$];
    int frees;
    int first;
    l2tpv3_settings_t s;
    l2tpv3_settings_t earlier;
    l2tpv3_settings_t later;

    reassembly_phase = 1'b1;
    stream = {};
    frees = reassembly_frees.size();

    // two and three fragments in every cookie and sublayer form, vlans and ip options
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
      send_datagram(d, sizes, k % 3, (k % 4 == 3) ? 6 : 5);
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

    // a first fragment without the whole header is class 6 before any ppp test, and its later fragments too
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
        f = fragment(d, 0, first, 1'b1, form % 3, 5, -1, 1'b0);
        f.name = $sformatf("short_first_%0d_%s_%s", variant, settings_name(s), f.name);
        send(f);
        send_untaken_rest(d, first);
      end
    end

    // first fragments of a control message, of a session outside the prefix, a pfc drop and a malformed drop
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
      f = fragment(d, 0, first, 1'b1, variant % 3, 5, -1, variant >= 2);
      if (variant == 2) f.outcome = DROP_PFC;
      if (variant == 3) f.outcome = DROP_MALFORMED;
      f.name = $sformatf("first_%0d_%s_%s", variant, settings_name(s), f.name);
      send(f);
      send_untaken_rest(d, first);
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
        send(fragment(d, 0, first, 1'b1));
        send(fragment(v2, 0, first, 1'b1));
        send(fragment(d, first, 64, 1'b1));
        send(fragment(v2, first, 128, 1'b1));
        send(fragment(d, first + 64, d.ip_payload.size() - first - 64, 1'b0), d);
        send(fragment(v2, first + 128, v2.ip_payload.size() - first - 128, 1'b0), v2);
      end
    end
    wait_idle(200000);
    global_check(reassembly_frees.size() == frees,
                 $sformatf("%0d chains freed by complete l2tpv3 datagrams", reassembly_frees.size() - frees));

    // fragments of protocol 115 on a port where l2tpv3 is disabled are class 5
    s = random_settings();
    s.enable = 1'b0;
    wait_idle(200000);
    apply_settings(s);
    for (int k = 0; k < 2; k++) begin
      d = make_l2tpv3_datagram(s, 400);
      first = first_fragment_bytes(s) + 8 * k;
      f = fragment(d, 0, first, 1'b1, k, 5, -1, 1'b0);
      f.name = {"disabled_first_", f.name};
      send(f);
      send_untaken_rest(d, first);
    end
    wait_idle(200000);

    // cookie length, sublayer and prefix written while a reassembly is open; the first fragments from here on
    // carry packet bytes, because the header-only ones have their own case above
    frees = reassembly_frees.size();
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
    global_check(reassembly_frees.size() == frees,
                 $sformatf("%0d chains freed by l2tpv3 datagrams across writes", reassembly_frees.size() - frees));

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
        send(fragment(d, first, d.ip_payload.size() - first, 1'b0, 0, 5, -1, 1'b0));
      end else begin
        f = fragment(d, first + 64, d.ip_payload.size() - first - 64, 1'b0, 0, 5, -1, 1'b0);
        f.frame_class = CLASS_OTHER;
        change_in_flight(fragment(d, first, 64, 1'b1), later, f, 3 * k);
      end
      expect_drop(1, 0, 0, 1);
    end
    wait_timeouts();

    // a full-size datagram of 25 cells, and one byte more is over the frame limit
    s = make_settings(1'b1, 8, 1'b1, 16'($urandom));
    wait_idle(200000);
    apply_settings(s);
    d = make_l2tpv3_datagram(s, 1600 - 14 - 20 - 4 - 20);
    send_datagram(d, '{1480});
    wait_idle(200000);
    global_check(d.whole.cells.size() == 25, $sformatf("full-size l2tpv3 datagram in %0d cells", d.whole.cells.size()));
    d = make_l2tpv3_datagram(s, 1600 - 14 - 20 - 4 - 20 + 1);
    frees = reassembly_frees.size();
    send(fragment(d, 0, 1480, 1'b1));
    send(fragment(d, 1480, d.ip_payload.size() - 1480, 1'b0));
    expect_drop(0, 0, 1, 1);
    wait_idle(200000);
    for (int spent = 0; spent < 2000 && reassembly_frees.size() == frees; spent++)
      @(posedge core_clk);
    global_check(reassembly_frees.size() == frees + 1 && reassembly_frees[$] == cell_count(length_t'(8 + 1480 - 20)),
                 $sformatf("l2tpv3 datagram over the frame limit freed %p", reassembly_frees[frees:$]));
    wait_timeouts();

    settle_drops(stream);
    for (int b = 0; b < 7; b++)
      global_check(seen_reassembly[b] == expected_reassembly[b],
                   $sformatf("reassembly event %0d counted %0d times, expected %0d", b, seen_reassembly[b],
                             expected_reassembly[b]));
    $display("l2tpv3 reassembly: %0d frames, events %p", stream.size(), seen_reassembly);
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
    // +settings_only the settings written around frame starts alone, and +no_fragments leaves
    // out the reassembly cases of both
    if (!$test$plusargs("reassembly_only") && !$test$plusargs("l2tpv3_only") && !$test$plusargs("settings_only")) begin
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
    if (!$test$plusargs("l2tpv3_only") && !$test$plusargs("settings_only") && !$test$plusargs("no_fragments"))
      reassembly_cases();

    // l2tpv3 over ip, then back to the reset settings
    if (!$test$plusargs("reassembly_only") && !$test$plusargs("settings_only"))
      l2tpv3_cases(random_frames);
    if (!$test$plusargs("settings_only") && !$test$plusargs("no_fragments"))
      l2tpv3_reassembly();
    if (!$test$plusargs("reassembly_only") && !$test$plusargs("settings_only"))
      l2tpv3_line_rate(wire_frames / 2);
    if (!$test$plusargs("reassembly_only"))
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
