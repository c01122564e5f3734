module framer
  import steer_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic          core_clk,
  input  logic          core_reset,

  input  logic          enable,
  input  logic [10:0]   port_share,
  input  logic [15:0]   steer_ethertype,
  input  logic [47:0]   destination,
  input  logic [47:0]   source,

  input  descriptor_t   descriptor,
  input  logic          descriptor_valid,
  input  logic          epoch_write_valid,
  input  queue_t        epoch_queue,
  input  epoch_t        epoch_value,

  output logic [13:0]   read_addr,
  output logic          read_valid,
  input  logic          read_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]   read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  cell_t         read_link,
  input  logic          read_data_valid,

  output free_request_t free_request,
  output logic          free_valid,
  input  logic          free_ready,

  output fifo_word_t    tx_word,
  output logic          tx_valid,
  input  logic          tx_ready,

  output logic [15:0]   accepted_count,
  output logic [15:0]   checked_count,
  output logic [15:0]   passed_count,
  output logic          idle,
  output logic [7:0]    events
);

  // arrival and share check
  descriptor_t arrival;
  logic        arrival_valid;
  logic [5:0]  arrival_cells;
  logic [11:0] arrival_limit;
  logic [11:0] held_cells;
  logic [11:0] release_cells;
  logic        release_now;
  logic        accept;
  logic        tail_drop;
  logic        queue_full;

  // The share left for the chain is formed as it arrives, so that the check is a
  // single compare. Bit 11 is set when the chain alone is larger than the share.
  always_ff @(posedge core_clk) begin
    arrival       <= descriptor;
    arrival_cells <= descriptor.chain_cells;
    arrival_limit <= {1'b0, port_share} - 12'(descriptor.chain_cells);
  end

  always_comb begin
    accept    = arrival_valid && !queue_full && !arrival_limit[11] && held_cells <= arrival_limit;
    tail_drop = arrival_valid && !accept;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      arrival_valid  <= 1'b0;
      held_cells     <= '0;
      accepted_count <= '0;
    end else begin
      arrival_valid  <= descriptor_valid;
      accepted_count <= accepted_count + 16'(accept);
      held_cells    <= held_cells + (accept ? 12'(arrival_cells) : 12'd0)
                       - (release_now ? release_cells : 12'd0);
    end
  end

  // descriptor queue
  descriptor_t queue_head;
  logic        queue_head_valid;
  logic        queue_pop;
  logic [9:0]  queue_count;
  logic [9:0]  drop_count;
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t frame;
  /* verilator lint_on UNUSEDSIGNAL */

  sync_fifo #(.WIDTH($bits(descriptor_t)), .DEPTH(512)) descriptors (
    .clk        (core_clk),
    .reset      (core_reset),
    .push       (accept),
    .push_data  (arrival),
    .pop        (queue_pop),
    .head       (queue_head),
    .head_valid (queue_head_valid),
    .full       (queue_full),
    .count      (queue_count)
  );

  // tail drops wait here for the free list
  free_request_t drop_head;
  logic          drop_head_valid;
  logic          drop_pop;
  logic          drop_full;

  sync_fifo #(.WIDTH($bits(free_request_t)), .DEPTH(512)) drops (
    .clk        (core_clk),
    .reset      (core_reset),
    .push       (tail_drop),
    .push_data  ({arrival.chain_cells, arrival.first_cell}),
    .pop        (drop_pop),
    .head       (drop_head),
    .head_valid (drop_head_valid),
    .full       (drop_full),
    .count      (drop_count)
  );

  // epoch copy, cleared entry by entry after reset as the windows clear theirs
  epoch_t epochs [QUEUES];
  epoch_t head_epoch;
  logic   clearing;
  queue_t clear_queue;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      clearing    <= 1'b1;
      clear_queue <= '0;
    end else if (clearing) begin
      clear_queue <= clear_queue + 8'd1;
      if (clear_queue == 8'd255)
        clearing <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clearing)
      epochs[clear_queue] <= '0;
    else if (epoch_write_valid)
      epochs[epoch_queue] <= epoch_value;
    head_epoch <= epochs[queue_head.queue];
  end

  // frame state
  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    HEADER,
    BODY,
    FINISH,
    RETURN
  } state_t;

  state_t      state;
  logic [1:0]  header_word;
  logic [8:0]  words_left;
  logic [8:0]  words_issued;
  logic [8:0]  words_returned;
  logic [8:0]  stage_left;
  cell_t       issue_cell;
  logic [2:0]  issue_word;
  logic [2:0]  return_word;
  cell_t       next_cell;
  logic [4:0]  outstanding;
  logic [4:0]  outstanding_next;
  logic [4:0]  discard;
  logic        tag_pending;
  logic [2:0]  skip_left;
  logic        aligned;
  logic [2:0]  rotate_select;
  logic [63:0] held;
  logic        held_valid;
  logic [9:0]  output_left;
  logic        carry_valid;
  logic [15:0] carry;
  logic        half;
  logic        first_half;
  logic        tx_free_pending;
  free_request_t tx_free;
  logic        offer_own;
  logic        offered_own;
  logic        offered_drop;

  // read data staging
  logic [63:0] staging [16];
  logic [3:0]  staging_write;
  logic [3:0]  staging_read;
  logic [4:0]  staging_count;
  logic        staging_pop;
  logic [63:0] staging_word;

  assign staging_word = staging[staging_read];

  // read issue
  logic issuing;
  assign issuing = (state == HEADER || state == BODY) && words_issued != words_left &&
                   (5'(outstanding) + staging_count) < 5'd14;
  assign read_valid = issuing;
  assign read_addr  = {issue_cell, issue_word};
  assign outstanding_next = outstanding + 5'(issuing && read_ready) - 5'(read_data_valid);

  // returns: tag word, words ahead of the packet, then the packet rotated against the held word
  logic         returned;
  logic         segment_jump;
  logic         flush;
  logic         stage_write;
  logic [127:0] pair;
  logic [63:0]  stage_data;

  assign returned     = read_data_valid && discard == 5'd0;
  assign segment_jump = returned && read_data[WORD_SEGMENT_END] && !read_data[WORD_FRAME_END] &&
                        return_word != 3'd7;
  assign flush        = held_valid && !aligned && stage_left == 9'd1 && words_returned == words_left;
  assign stage_write  = (returned && (tag_pending || (skip_left == 3'd0 && (aligned || held_valid)))) || flush;
  assign pair         = {read_data[63:0], held};
  assign stage_data   = pair[8 * (4'(rotate_select) + 4'd1) +: 64];

  always_ff @(posedge core_clk) begin
    if (stage_write)
      staging[staging_write] <= stage_data;
  end

  // output word
  logic        emit;
  logic        last_word;
  logic [1:0]  last_count;
  logic [31:0] body_word;
  logic [31:0] header_data;

  logic [47:0] frame_destination;
  logic [47:0] frame_source;
  logic [15:0] frame_ethertype;

  always_ff @(posedge core_clk) begin
    if (state == CHECK) begin
      frame_destination <= destination;
      frame_source      <= source;
      frame_ethertype   <= steer_ethertype;
    end
  end

  always_comb begin
    case (header_word)
      2'd0:    header_data = {frame_destination[23:16], frame_destination[31:24],
                              frame_destination[39:32], frame_destination[47:40]};
      2'd1:    header_data = {frame_source[39:32], frame_source[47:40],
                              frame_destination[7:0], frame_destination[15:8]};
      default: header_data = {frame_source[7:0], frame_source[15:8],
                              frame_source[23:16], frame_source[31:24]};
    endcase
  end

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] low;
    low = half ? staging_word[63:32] : staging_word[31:0];
    if (first_half)
      low[0] = frame.corrected;
    if (!carry_valid)
      body_word = {low[15:0], frame_ethertype[7:0], frame_ethertype[15:8]};
    else
      body_word = {low[15:0], carry};
    /* verilator lint_on UNUSEDSIGNAL */
  end

  assign last_word  = output_left == 10'd1;
  assign last_count = 2'(frame.length + 11'd1);

  always_comb begin
    emit = 1'b0;
    staging_pop = 1'b0;
    tx_word = '0;
    if (state == HEADER) begin
      emit = 1'b1;
      tx_word.data  = header_data;
      tx_word.start = header_word == 2'd0;
    end else if (state == BODY) begin
      if (output_left == 10'd1 && stage_left == 9'd0 && staging_count == 0 && carry_valid) begin
        emit = 1'b1;
        tx_word.data = {16'h0000, carry};
      end else if (staging_count != 0) begin
        emit = 1'b1;
        tx_word.data = body_word;
        staging_pop = half && tx_ready;
      end
      tx_word.last  = last_word;
      tx_word.count = last_word ? last_count : 2'd0;
    end
  end

  assign tx_valid = emit;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      state           <= IDLE;
      frame           <= '0;
      header_word     <= '0;
      words_left      <= '0;
      words_issued    <= '0;
      words_returned  <= '0;
      stage_left      <= '0;
      issue_cell      <= '0;
      issue_word      <= '0;
      return_word     <= '0;
      next_cell       <= '0;
      outstanding     <= '0;
      discard         <= '0;
      tag_pending     <= 1'b0;
      skip_left       <= '0;
      aligned         <= 1'b1;
      rotate_select   <= 3'd7;
      held            <= '0;
      held_valid      <= 1'b0;
      output_left     <= '0;
      carry_valid     <= 1'b0;
      carry           <= '0;
      half            <= 1'b0;
      first_half      <= 1'b0;
      staging_write   <= '0;
      staging_read    <= '0;
      staging_count   <= '0;
      tx_free_pending <= 1'b0;
      tx_free         <= '0;
      checked_count   <= '0;
      passed_count    <= '0;
      events          <= '0;
    end else begin
      events <= '0;
      events[CNT_TAIL_DROPS] <= tail_drop;

      // staging bookkeeping
      if (stage_write)
        staging_write <= staging_write + 4'd1;
      if (staging_pop)
        staging_read <= staging_read + 4'd1;
      staging_count <= staging_count + 5'(stage_write) - 5'(staging_pop);
      outstanding   <= outstanding_next;
      if (stage_write)
        stage_left <= stage_left - 9'd1;

      // returns
      if (read_data_valid && discard != 5'd0)
        discard <= discard - 5'd1;
      if (returned) begin
        words_returned <= words_returned + 9'd1;
        return_word    <= return_word + 3'd1;
        if (return_word == 3'd0)
          next_cell <= read_link;
        if (tag_pending) begin
          tag_pending   <= 1'b0;
          rotate_select <= frame.start_offset[2:0] - 3'd1;
        end else if (skip_left != 3'd0) begin
          skip_left <= skip_left - 3'd1;
        end else begin
          held       <= read_data[63:0];
          held_valid <= 1'b1;
        end
      end
      if (flush)
        held_valid <= 1'b0;

      // chain walk
      if (issuing && read_ready) begin
        words_issued <= words_issued + 9'd1;
        issue_word   <= issue_word + 3'd1;
        if (issue_word == 3'd7)
          issue_cell <= next_cell;
      end

      // Reads issued past a segment end are dropped as they return, and the walk goes
      // on at word 0 of the linked cell. A segment that ends in word 7 needs neither.
      if (segment_jump) begin
        words_issued <= words_returned + 9'd1;
        issue_cell   <= read_link;
        issue_word   <= '0;
        return_word  <= '0;
        discard      <= outstanding_next;
      end

      if (offer_own && free_ready)
        tx_free_pending <= 1'b0;

      case (state)
        IDLE: begin
          if (queue_head_valid && !tx_free_pending && enable && !clearing)
            state <= CHECK;
        end

        CHECK: begin
          frame          <= queue_head;
          words_left     <= 9'((12'(queue_head.length) + 12'(queue_head.start_offset) + 12'd7) >> 3);
          stage_left     <= 9'((queue_head.length + 11'd7) >> 3);
          words_issued   <= '0;
          words_returned <= '0;
          issue_cell     <= queue_head.first_cell;
          issue_word     <= '0;
          return_word    <= '0;
          tag_pending    <= 1'b1;
          skip_left      <= queue_head.start_offset[5:3];
          aligned        <= queue_head.start_offset[2:0] == 3'd0;
          rotate_select  <= 3'd7;
          held_valid     <= 1'b0;
          output_left    <= 10'((queue_head.length + 11'd17) >> 2);
          header_word    <= '0;
          carry_valid    <= 1'b0;
          half           <= 1'b0;
          first_half     <= 1'b1;
          checked_count  <= checked_count + 16'd1;
          if (head_epoch != queue_head.epoch) begin
            events[CNT_STALE_EPOCH] <= 1'b1;
            tx_free_pending <= 1'b1;
            tx_free <= {queue_head.chain_cells, queue_head.first_cell};
            state <= IDLE;
          end else begin
            passed_count <= passed_count + 16'd1;
            state <= HEADER;
          end
        end

        HEADER: begin
          if (tx_ready) begin
            header_word <= header_word + 2'd1;
            output_left <= output_left - 10'd1;
            if (header_word == 2'd2)
              state <= BODY;
          end
        end

        BODY: begin
          if (emit && tx_ready) begin
            output_left <= output_left - 10'd1;
            if (staging_count != 0) begin
              carry       <= half ? staging_word[63:48] : staging_word[31:16];
              carry_valid <= 1'b1;
              half        <= !half;
              first_half  <= 1'b0;
            end
            if (last_word)
              state <= FINISH;
          end
        end

        FINISH: begin
          // words read beyond the frame end must arrive before the chain is returned
          if (outstanding == 0 && words_issued == words_left) begin
            tx_free_pending <= 1'b1;
            tx_free <= {frame.chain_cells, frame.first_cell};
            state <= RETURN;
          end
        end

        RETURN: begin
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (state == RETURN) begin
        staging_read  <= staging_write;
        staging_count <= '0;
      end
    end
  end

  assign queue_pop = state == CHECK;
  assign idle      = state == IDLE && queue_count == 0 && drop_count == 0 && !tx_free_pending && !arrival_valid;

  // free port: tail drops first, and a request once offered is held until taken

  assign offer_own    = offered_own || (tx_free_pending && !drop_head_valid && !offered_drop);
  assign free_valid   = drop_head_valid || tx_free_pending;
  assign free_request = offer_own ? tx_free : drop_head;
  assign drop_pop     = !offer_own && drop_head_valid && free_ready;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      offered_own  <= 1'b0;
      offered_drop <= 1'b0;
    end else begin
      offered_own  <= free_valid && !free_ready && offer_own;
      offered_drop <= free_valid && !free_ready && !offer_own;
    end
  end

  always_comb begin
    release_now   = offer_own && free_ready;
    release_cells = 12'(tx_free.count);
  end

`ifndef SYNTHESIS
  // the link used at a word 7 issue was returned with word 0 of that cell
  logic        link_known;
  logic [5:0]  cells_seen;
  logic [10:0] arrival_share;

  always_ff @(posedge core_clk)
    arrival_share <= port_share;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      link_known <= 1'b0;
      cells_seen <= '0;
    end else begin
      if (state == CHECK || segment_jump || (issuing && read_ready && issue_word == 3'd7))
        link_known <= 1'b0;
      else if (returned && return_word == 3'd0)
        link_known <= 1'b1;
      if (state == CHECK)
        cells_seen <= '0;
      else if (returned && return_word == 3'd0)
        cells_seen <= cells_seen + 6'd1;
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (!core_reset) begin
      assert (!(tail_drop && drop_full)) else $error("framer %0d lost a tail drop", PORT);
      assert (held_cells <= 12'd2048) else $error("framer %0d share count wrapped", PORT);
      assert (!arrival_valid || queue_full ||
              accept == (13'(held_cells) + 13'(arrival_cells) <= 13'(arrival_share)))
        else $error("framer %0d share check differs from held plus chain cells", PORT);
      assert (words_issued <= words_left && discard <= outstanding)
        else $error("framer %0d issued %0d of %0d words, %0d of %0d outstanding to drop", PORT,
                    words_issued, words_left, discard, outstanding);
      assert (!(issuing && read_ready && issue_word == 3'd7) || link_known)
        else $error("framer %0d left cell %0d before its link returned", PORT, issue_cell);
      assert (!(returned && read_data[WORD_FRAME_END]) || words_returned == words_left - 9'd1)
        else $error("framer %0d read past the frame end at word %0d of %0d", PORT, words_returned, words_left);
      assert (!(returned && read_data[WORD_SEGMENT_END]) || words_returned != words_left - 9'd1)
        else $error("framer %0d found a segment end on the last word", PORT);
      assert (!(returned && words_returned == words_left - 9'd1) ||
              cells_seen + 6'(return_word == 3'd0) == frame.chain_cells)
        else $error("framer %0d walked %0d cells of a chain of %0d", PORT,
                    cells_seen + 6'(return_word == 3'd0), frame.chain_cells);
      assert (!(emit && tx_ready && last_word && state == BODY) || stage_left == 9'd0)
        else $error("framer %0d ended a frame with %0d words not staged", PORT, stage_left);
      assert (!stage_write || staging_count != 5'd16 || staging_pop)
        else $error("framer %0d staging overflow", PORT);
    end
  end
`endif

endmodule
