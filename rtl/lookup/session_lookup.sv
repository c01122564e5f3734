module session_lookup
  import steer_pkg::*;
  import hsiao_pkg::*;
#(
  // sram_clk_pll lag behind core_clk in eighths of a PLL A VCO period (0.278 ns), as in card_top
  parameter int SRAM_PHASE = 9
) (
  input  logic             core_clk,
  input  logic             core_reset,

  input  lookup_request_t  request,
  input  logic             request_valid,
  output logic             request_ready,
  output verdict_t         verdict,
  output logic             verdict_valid,

  input  logic             ctx_command_valid,
  output logic             ctx_command_ready,
  input  logic             ctx_write,
  input  logic [15:0]      ctx_index,
  input  logic [134:0]     ctx_write_data,
  output logic             ctx_response_valid,
  output logic [134:0]     ctx_read_data,
  output logic             ctx_corrected,
  output logic             ctx_uncorrectable,

  input  injector_config_t injector,
  input  logic             injector_arm,

  output logic             scrub_done,
  output logic             scrub_bad_seen,
  output logic [15:0]      scrub_first_bad,
  output logic             scrub_clear,
  output logic [16:0]      scrub_progress,

  output logic [18:0]      sram_addr,
  output logic             sram_ce_n,
  output logic             sram_we_n,
  output logic             sram_adv_ld,
  output logic [35:0]      sram_dq_out,
  output logic             sram_dq_oe,
  input  logic [35:0]      sram_dq_in,

  output logic [7:0]       events
);

  localparam int SLOTS = 8;

  // Core cycles from a command on the sram outputs to its read data on sram_dq_in.
  // The input registers take read data at the second core edge after the sram
  // edge that takes the command. Setup and hold at the pins hold for that edge
  // with a lag of 2.28 ns to 2.99 ns only, 9 or 10 eighths of the VCO period.
  localparam int SRAM_READ_LATENCY = 3;
  localparam int LATENCY = SRAM_READ_LATENCY;

  if (SRAM_PHASE < 9 || SRAM_PHASE > 10) begin : phase_check
    $error("SRAM_PHASE %0d leaves no core edge that can take the sram read data", SRAM_PHASE);
  end

  typedef enum logic [1:0] {
    KIND_LOOKUP,
    KIND_SCRUB,
    KIND_HOST_READ
  } kind_t;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_WRITING,
    HOST_READING
  } host_state_t;

  typedef struct packed {
    kind_t           kind;
    logic            scrub_last;
    logic            blank;
    lookup_request_t request;
  } slot_meta_t;

  typedef struct packed {
    logic       valid;
    logic       inject;
    logic [2:0] slot;
    logic [1:0] word;
  } read_tag_t;

  // Reset enters the sram side at a clock edge. The command, write data and
  // write group registers carry no reset, so a group whose first word has been
  // issued completes with its data two cycles later and the chip is deselected.
  // The synchronized reset also gates the ready outputs, which is why it is
  // read as data as well as used as the asynchronous reset of the unit.
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off SYNCASYNCNET */
  logic reset_meta = 1'b1;
  logic reset = 1'b1;
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    reset_meta <= core_reset;
    reset <= reset_meta;
  end

  // Configuration loads table_cleared with zero and only the end of a clear
  // sets it. It has no reset, so a core reset brings the clear back only while
  // it has not finished, and the scrub runs after every later core reset.
  /* verilator lint_off PROCASSINIT */
  logic table_cleared = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // lookup input register
  lookup_request_t input_request;
  logic            input_blank;
  logic            input_valid;
  logic            start_lookup;
  host_state_t     host_state;

  // The ports close as soon as core_reset rises, ahead of the synchronized reset.
  // A host command waits for the end of the clear, and lookups go on meanwhile.
  assign request_ready = !input_valid && (host_state == HOST_IDLE || !table_cleared) && !reset && !core_reset;

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else if (request_valid && request_ready) begin
      input_valid <= 1'b1;
    end else if (start_lookup) begin
      input_valid <= 1'b0;
    end
  end

  // a lookup taken during the clear is answered as an invalid context
  always_ff @(posedge core_clk) begin
    if (request_valid && request_ready) begin
      input_request <= request;
      input_blank   <= !table_cleared;
    end
  end

  // last-seen time base, kept across core resets
  /* verilator lint_off PROCASSINIT */
  logic [30:0] cycle_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) cycle_count <= cycle_count + 31'd1;

  // in-flight contexts, freed in order at the result stage
  logic [SLOTS-1:0] slot_busy;
  logic [15:0]      slot_index [SLOTS];
  slot_meta_t       slot_meta [SLOTS];
  logic [2:0]       slot_head;
  logic [2:0]       slot_tail;
  logic             slot_allocate;
  logic             slot_release;

  // write group engine
  /* verilator lint_off PROCASSINIT */
  logic [3:0]   group_mask = '0;
  logic         guard_tail = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [143:0] group_code;
  logic [15:0]  group_index;
  logic         group_inject;
  logic         group_flipped;
  logic         group_host;
  logic         engine_guard;
  logic         engine_load;
  logic [143:0] load_code;
  logic [3:0]   load_mask;
  logic [15:0]  load_index;
  logic         load_host;
  logic         load_inject;

  assign engine_guard = group_mask != 4'b0000 || guard_tail;

  function automatic logic hazard(input logic [15:0] index, input logic [SLOTS-1:0] busy,
                                  input logic [SLOTS-1:0][15:0] indices, input logic guard,
                                  input logic [15:0] guard_index);
    logic match;
    match = guard && guard_index == index;
    for (int s = 0; s < SLOTS; s++) begin
      if (busy[s] && indices[s] == index) match = 1'b1;
    end
    return match;
  endfunction

  logic [SLOTS-1:0][15:0] slot_indices;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) slot_indices[s] = slot_index[s];
  end

  // command registers, deselected at power-up
  /* verilator lint_off PROCASSINIT */
  logic command_ce_n = 1'b1;
  logic command_we_n = 1'b1;
  logic write_oe_1 = 1'b0;
  logic write_oe_2 = 1'b0;
  logic write_oe_3 = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [18:0] command_addr;
  logic [35:0] write_data_3;

  // read bursts
  logic        burst_active;
  logic [1:0]  burst_word;
  logic        burst_last;
  logic [2:0]  burst_slot;
  logic [15:0] burst_index;
  logic        burst_inject;
  logic        issue_write;
  logic        issue_read;
  logic        burst_start;
  logic        channel_free;
  logic        start_scrub;
  logic        start_host_read;
  logic        drained;
  logic        host_clear;
  logic        read_inject;
  logic [15:0] start_index;
  slot_meta_t  start_meta;

  logic        scrub_running;
  logic [15:0] scrub_index;

  logic        host_write;
  logic [15:0] host_index;
  logic [134:0] host_data;

  // The controller drives write data until after the part would start driving
  // the data of a read issued in the next cycle, so a read never follows a write
  // directly and the cycle between them is a deselect.
  assign issue_write = group_mask != 4'b0000;
  assign issue_read = burst_active && !issue_write && !write_oe_1;
  assign channel_free = !burst_active || (burst_last && issue_read);

  // Nothing new enters while a host command waits, except a lookup taken and a
  // burst started in the cycle in which the command was taken. drained is
  // registered and misses those two, so they are checked as they stand.
  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) drained <= 1'b0;
    else drained <= !input_valid && !burst_active && slot_busy == '0 && !engine_guard;
  end

  assign host_clear = drained && !input_valid && !burst_active && table_cleared;

  // Hazards are registered one cycle ahead from the next busy and guard state.
  // An allocation is left out because a burst that starts keeps the read
  // channel busy for the next three cycles. The guard is taken as set for every
  // result, which may hold a start back by one cycle.
  logic             hazard_input;
  logic             hazard_scrub;
  logic [15:0]      next_input_index;
  logic [SLOTS-1:0] next_busy;
  logic             next_guard;
  logic [15:0]      next_guard_index;
  logic             result_valid;
  logic [15:0]      result_index;

  assign next_input_index = input_valid ? input_request.index : request.index;
  assign next_busy = slot_busy & ~(slot_release ? SLOTS'(1) << slot_head : '0);
  assign next_guard = result_valid || group_mask != 4'b0000;
  assign next_guard_index = result_valid ? result_index : group_index;

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) begin
      hazard_input <= 1'b0;
      hazard_scrub <= 1'b0;
    end else begin
      hazard_input <= hazard(next_input_index, next_busy, slot_indices, next_guard, next_guard_index);
      hazard_scrub <= hazard(scrub_index, next_busy, slot_indices, next_guard, next_guard_index);
    end
  end

  assign start_host_read = host_state == HOST_WAIT && !host_write && host_clear;
  assign start_lookup = input_valid && channel_free && !hazard_input;
  assign start_scrub = scrub_running && table_cleared && host_state == HOST_IDLE && !input_valid &&
      !request_valid && channel_free && !hazard_scrub;
  assign burst_start = start_host_read || start_lookup || start_scrub;

  always_comb begin
    start_index = scrub_index;
    start_meta = '0;
    start_meta.kind = KIND_SCRUB;
    start_meta.scrub_last = scrub_index == 16'hFFFF;
    start_meta.request.index = scrub_index;
    if (start_host_read) begin
      start_index = host_index;
      start_meta.kind = KIND_HOST_READ;
      start_meta.scrub_last = 1'b0;
      start_meta.request.index = host_index;
    end else if (start_lookup) begin
      start_index = input_request.index;
      start_meta.kind = KIND_LOOKUP;
      start_meta.scrub_last = 1'b0;
      start_meta.blank = input_blank;
      start_meta.request = input_request;
    end
  end

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) begin
      burst_active <= 1'b0;
      burst_word   <= '0;
      burst_last   <= 1'b0;
      burst_slot   <= '0;
      burst_index  <= '0;
      burst_inject <= 1'b0;
    end else if (burst_start) begin
      burst_active <= 1'b1;
      burst_word   <= '0;
      burst_last   <= 1'b0;
      burst_slot   <= slot_tail;
      burst_index  <= start_index;
      burst_inject <= read_inject;
    end else if (issue_read) begin
      burst_active <= !burst_last;
      burst_word   <= burst_word + 2'd1;
      burst_last   <= burst_word == 2'd2;
    end
  end

  // clear after configuration, scrub after every later reset, both below lookups
  logic        scrub_result_last;
  logic        scrub_result_bad;
  logic        clear_running;
  logic [15:0] clear_index;
  logic        clear_load;
  logic        clear_end;
  logic        group_clear;
  logic        group_last;

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) begin
      scrub_running   <= 1'b1;
      scrub_index     <= '0;
      scrub_done      <= 1'b0;
      scrub_bad_seen  <= 1'b0;
      scrub_first_bad <= '0;
      scrub_clear     <= 1'b0;
      scrub_progress  <= '0;
      clear_running   <= 1'b1;
      clear_index     <= '0;
    end else begin
      if (!table_cleared) begin
        scrub_running <= 1'b0;
        scrub_clear   <= 1'b1;
      end
      if (start_scrub) begin
        scrub_index <= scrub_index + 16'd1;
        if (scrub_index == 16'hFFFF) scrub_running <= 1'b0;
      end
      if (clear_load) begin
        clear_index <= clear_index + 16'd1;
        if (clear_index == 16'hFFFF) clear_running <= 1'b0;
      end
      if (start_scrub || clear_load) scrub_progress <= scrub_progress + 17'd1;
      if (scrub_result_last || clear_end) scrub_done <= 1'b1;
      if (scrub_result_bad && !scrub_bad_seen) begin
        scrub_bad_seen  <= 1'b1;
        scrub_first_bad <= result_index;
      end
    end
  end

  // The clear ends when the write of the last context has been issued. A burst
  // of that index waits for the guard of its group like one after a host write.
  assign clear_end = group_last && group_clear && group_index == 16'hFFFF;

  always_ff @(posedge core_clk) begin
    if (clear_end) table_cleared <= 1'b1;
  end

  // slot table
  assign slot_allocate = burst_start;

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) begin
      slot_busy <= '0;
      slot_head <= '0;
      slot_tail <= '0;
    end else begin
      if (slot_allocate) begin
        slot_busy[slot_tail] <= 1'b1;
        slot_tail <= slot_tail + 3'd1;
      end
      if (slot_release) begin
        slot_busy[slot_head] <= 1'b0;
        slot_head <= slot_head + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_allocate) begin
      slot_index[slot_tail] <= start_index;
      slot_meta[slot_tail]  <= start_meta;
    end
  end

  // command and write data registers
  logic [1:0]  write_word;
  logic [35:0] write_flip;
  logic [35:0] write_data_issue;
  logic [35:0] write_data_1;
  logic [35:0] write_data_2;
  logic [35:0] read_flip;
  logic        read_flipped;
  logic        write_flipped;

  always_comb begin
    write_word = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (group_mask[w]) write_word = 2'(w);
    end
  end

  always_comb begin
    case (write_word)
      2'd0: write_data_issue = group_code[35:0] ^ write_flip;
      2'd1: write_data_issue = group_code[71:36] ^ write_flip;
      2'd2: write_data_issue = group_code[107:72] ^ write_flip;
      default: write_data_issue = group_code[143:108] ^ write_flip;
    endcase
  end

  always_ff @(posedge core_clk) begin
    command_ce_n <= !(issue_write || issue_read);
    command_we_n <= !issue_write;
    command_addr <= issue_write ? {1'b0, group_index, write_word} : {1'b0, burst_index, burst_word};
    write_data_1 <= write_data_issue;
    write_oe_1   <= issue_write;
    write_data_2 <= write_data_1;
    write_oe_2   <= write_oe_1;
    write_data_3 <= write_data_2;
    write_oe_3   <= write_oe_2;
  end

  assign sram_ce_n = command_ce_n;
  assign sram_we_n = command_we_n;
  assign sram_adv_ld = 1'b0;
  assign sram_addr = command_addr;
  assign sram_dq_out = write_data_3;
  assign sram_dq_oe = write_oe_3;

  // read tags travel with their commands to the data
  read_tag_t tag_line [LATENCY + 1];
  read_tag_t arrival;

  read_tag_t first_tag;

  always_comb begin
    first_tag.valid  = issue_read;
    first_tag.inject = burst_inject;
    first_tag.slot   = burst_slot;
    first_tag.word   = burst_word;
  end

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) begin
      for (int i = 0; i <= LATENCY; i++) tag_line[i] <= '0;
    end else begin
      tag_line[0] <= first_tag;
      for (int i = 1; i <= LATENCY; i++) tag_line[i] <= tag_line[i - 1];
    end
  end

  assign arrival = tag_line[LATENCY];

  // received words, flipped by the injector on the way in
  logic         received_valid;
  logic [1:0]   received_word;
  logic [2:0]   received_slot;
  logic [35:0]  received_data;
  logic         received_flipped;

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) received_valid <= 1'b0;
    else received_valid <= arrival.valid;
  end

  always_ff @(posedge core_clk) begin
    received_word    <= arrival.word;
    received_slot    <= arrival.slot;
    received_data    <= sram_dq_in ^ read_flip;
    received_flipped <= read_flipped;
  end

  // assembly and syndrome
  logic [8:0]   word_share;
  logic [143:0] assembly_code;
  logic [8:0]   assembly_syndrome;
  logic         assembly_flipped;
  logic         code_valid;
  logic [2:0]   code_slot;

  always_comb begin
    case (received_word)
      2'd0: word_share = syndrome_word0(received_data);
      2'd1: word_share = syndrome_word1(received_data);
      2'd2: word_share = syndrome_word2(received_data);
      default: word_share = syndrome_word3(received_data);
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (received_valid) begin
      for (int w = 0; w < 4; w++) begin
        if (received_word == 2'(w)) assembly_code[36*w +: 36] <= received_data;
      end
      assembly_syndrome <= received_word == 2'd0 ? word_share : assembly_syndrome ^ word_share;
      assembly_flipped <= (received_word != 2'd0 && assembly_flipped) || received_flipped;
      code_slot <= received_slot;
    end
  end

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) code_valid <= 1'b0;
    else code_valid <= received_valid && received_word == 2'd3;
  end

  // correction
  logic         corrected_valid;
  logic [143:0] corrected_code;
  logic         corrected_error;
  logic         corrected_bad;
  logic [1:0]   corrected_word;
  slot_meta_t   corrected_meta;

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) corrected_valid <= 1'b0;
    else corrected_valid <= code_valid;
  end

  always_ff @(posedge core_clk) begin
    if (code_valid) begin
      corrected_code  <= assembly_code ^ flip(assembly_syndrome);
      corrected_error <= assembly_syndrome != 9'd0 && correctable(assembly_syndrome);
      corrected_bad   <= !correctable(assembly_syndrome);
      corrected_word  <= error_word(assembly_syndrome);
      corrected_meta  <= slot_meta[code_slot];
    end
  end

  // checks
  logic [134:0] checked_data;
  logic         context_valid;
  logic         context_match;
  slot_meta_t   result_meta;
  logic [143:0] result_code;
  logic         result_error;
  logic         result_bad;
  logic [1:0]   result_word;
  logic         result_valid_context;
  logic         result_match;
  logic [26:0]  result_word3;
  logic [8:0]   result_static_check;

  assign checked_data = corrected_code[134:0];
  assign context_valid = checked_data[CTX_VALID];
  assign context_match =
      checked_data[CTX_ENCAP +: 2] == corrected_meta.request.encap &&
      (checked_data[CTX_FLAGS + CTX_FLAG_ANY_PORT] ||
       checked_data[CTX_PORT +: 2] == corrected_meta.request.port) &&
      checked_data[CTX_KEY +: 96] == corrected_meta.request.key;

  logic result_blank;

  assign result_blank = result_meta.blank;

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) result_valid <= 1'b0;
    else result_valid <= corrected_valid;
  end

  always_ff @(posedge core_clk) begin
    if (corrected_valid) begin
      result_meta          <= corrected_meta;
      result_code          <= corrected_code;
      result_error         <= corrected_error;
      result_bad           <= corrected_bad;
      result_word          <= corrected_word;
      result_valid_context <= context_valid;
      result_match         <= context_match;
      result_word3         <= {cycle_count[30:20], checked_data[CTX_FRAME_COUNT +: 16] + 16'd1};
      result_static_check  <= encode_static(checked_data[107:0]);
    end
  end

  // verdicts and host read responses
  logic verdict_pending;
  logic response_pending;

  assign verdict_valid = verdict_pending && !core_reset;
  assign ctx_response_valid = response_pending && !core_reset;

  logic result_lookup;
  logic result_scrub;
  logic result_host;

  assign result_lookup = result_valid && result_meta.kind == KIND_LOOKUP;
  assign result_scrub = result_valid && result_meta.kind == KIND_SCRUB;
  assign result_host = result_valid && result_meta.kind == KIND_HOST_READ;
  assign result_index = result_meta.request.index;
  assign scrub_result_last = result_scrub && result_meta.scrub_last;
  assign scrub_result_bad = result_scrub && result_bad;
  assign slot_release = result_valid;

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) verdict_pending <= 1'b0;
    else verdict_pending <= corrected_valid && corrected_meta.kind == KIND_LOOKUP;
  end

  always_ff @(posedge core_clk) begin
    if (corrected_valid) begin
      verdict.drop      <= corrected_meta.blank || corrected_bad || !context_valid || !context_match;
      verdict.corrected <= corrected_error && !corrected_meta.blank;
      verdict.queue     <= corrected_meta.request.queue;
      verdict.seq       <= corrected_meta.request.seq;
    end
  end

  // write groups
  logic [3:0] error_onehot;
  logic [3:0] result_mask;
  logic       lookup_load;
  logic       host_load;
  logic       write_inject;
  logic [3:0] write_extra;
  logic       result_load;

  assign error_onehot = result_error ? 4'b0001 << result_word : 4'b0000;
  assign lookup_load = result_lookup && !result_bad && !result_blank;

  // an injected lookup group also writes the words of the chosen bits
  always_comb begin
    result_mask = 4'b0000;
    if (lookup_load) result_mask = error_onehot | 4'b1000 | write_extra;
    if (result_scrub) result_mask = error_onehot;
  end

  assign host_load = host_state == HOST_WAIT && host_write && host_clear;

  // A lookup group always writes word 3 and a scrub group the corrected word, so a result
  // loads the engine exactly when result_mask is not zero; the load decision and the clear's
  // turn are formed from these flags, not from the mask.
  assign result_load = lookup_load || (result_scrub && result_error);

  // A clear group follows the last word of the one before it, so the clear
  // writes a context every four cycles while nothing else wants the SRAM. The
  // engine has no reset, and the reset holds the clear running at index 0, so
  // the load is gated by the reset to keep the SRAM deselected during it.
  assign clear_load = !reset && clear_running && !table_cleared && !result_load && !host_load &&
      (group_mask == 4'b0000 || group_last) && !burst_active && !input_valid && !request_valid;

  always_comb begin
    load_code = result_code;
    load_mask = result_mask;
    load_index = result_index;
    load_host = 1'b0;
    if (result_lookup) begin
      load_code[143:108] = {result_static_check ^ encode_word3(result_word3), result_word3};
    end
    if (host_load) begin
      load_code = {encode(host_data), host_data};
      load_mask = 4'b1111;
      load_index = host_index;
      load_host = 1'b1;
    end
    if (clear_load) begin
      load_code = {encode('0), 135'd0};
      load_mask = 4'b1111;
      load_index = clear_index;
    end
  end

  assign engine_load = result_load || host_load || clear_load;
  assign load_inject = write_inject && !clear_load;

  assign group_last = issue_write && (group_mask & (group_mask - 4'd1)) == 4'b0000;

  always_ff @(posedge core_clk) begin
    if (engine_load) begin
      group_mask    <= load_mask;
      group_code    <= load_code;
      group_index   <= load_index;
      group_host    <= load_host;
      group_clear   <= clear_load;
      group_inject  <= load_inject;
      group_flipped <= 1'b0;
    end else if (issue_write) begin
      group_mask    <= group_mask & (group_mask - 4'd1);
      group_flipped <= group_flipped || write_flipped;
    end
    guard_tail <= group_last;
  end

  // host context port
  logic host_write_done;

  assign host_write_done = group_last && group_host;
  assign ctx_command_ready = host_state == HOST_IDLE && !reset && !core_reset;

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) begin
      host_state <= HOST_IDLE;
    end else begin
      case (host_state)
        HOST_IDLE:    if (ctx_command_valid && ctx_command_ready) host_state <= HOST_WAIT;
        HOST_WAIT:    if (host_load) host_state <= HOST_WRITING;
                      else if (start_host_read) host_state <= HOST_READING;
        HOST_WRITING: if (host_write_done) host_state <= HOST_IDLE;
        HOST_READING: if (result_host) host_state <= HOST_IDLE;
        default:      host_state <= HOST_IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (ctx_command_valid && ctx_command_ready) begin
      host_write <= ctx_write;
      host_index <= ctx_index;
      host_data  <= ctx_write_data;
    end
  end

  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) begin
      response_pending  <= 1'b0;
      ctx_read_data     <= '0;
      ctx_corrected     <= 1'b0;
      ctx_uncorrectable <= 1'b0;
    end else begin
      response_pending <= (corrected_valid && corrected_meta.kind == KIND_HOST_READ) ||
                          (host_write_done && host_state == HOST_WRITING);
      if (corrected_valid && corrected_meta.kind == KIND_HOST_READ) begin
        ctx_read_data     <= checked_data;
        ctx_corrected     <= corrected_error;
        ctx_uncorrectable <= corrected_bad;
      end else if (host_write_done) begin
        ctx_corrected     <= 1'b0;
        ctx_uncorrectable <= 1'b0;
      end
    end
  end

  // error injector
  logic read_flipped_event;
  logic write_flipped_event;

  error_injector injection (
    .clk          (core_clk),
    .reset        (reset),
    .settings     (injector),
    .arm          (injector_arm),
    .read_start   (start_lookup && !input_blank),
    .read_inject  (read_inject),
    .write_start  (lookup_load),
    .write_words  (error_onehot | 4'b1000),
    .write_inject (write_inject),
    .write_extra  (write_extra),
    .read_enable  (arrival.valid && arrival.inject),
    .read_word    (arrival.word),
    .read_flip    (read_flip),
    .read_flipped (read_flipped),
    .write_enable (issue_write && group_inject),
    .write_word   (write_word),
    .write_flip   (write_flip),
    .write_flipped(write_flipped)
  );

  assign read_flipped_event = code_valid && assembly_flipped;
  assign write_flipped_event = group_last && (group_flipped || write_flipped);

  // counter events
  always_ff @(posedge core_clk or posedge reset) begin
    if (reset) begin
      events <= '0;
    end else begin
      events <= '0;
      events[CNT_LOOKUPS]             <= result_lookup;
      events[CNT_CORRECTED]           <= result_lookup && !result_blank && result_error;
      events[CNT_UNCORRECTABLE]       <= result_lookup && !result_blank && result_bad;
      events[CNT_KEY_MISMATCHES]      <= result_lookup && !result_blank && !result_bad && result_valid_context &&
                                         !result_match;
      events[CNT_INVALID_CONTEXTS]    <= result_lookup && (result_blank || (!result_bad && !result_valid_context));
      events[CNT_INJECTED]            <= read_flipped_event || write_flipped_event;
      events[CNT_SCRUB_CORRECTED]     <= result_scrub && result_error;
      events[CNT_SCRUB_UNCORRECTABLE] <= result_scrub && result_bad;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (!core_reset)
      assert (result_load == (result_mask != 4'b0000) && engine_load == (load_mask != 4'b0000))
        else $error("session_lookup: load decision %b %b against masks %b %b", result_load, engine_load,
                    result_mask, load_mask);
`endif

endmodule
