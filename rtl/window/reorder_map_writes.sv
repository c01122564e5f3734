module reorder_map_writes
  import steer_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic       write_valid,
  input  queue_t     write_queue,
  input  port_t      write_port,

  input  logic       take,
  input  logic       done,
  output queue_t     head_queue,
  output logic [15:0] head_group,
  output port_t      head_port,
  output logic       ready,
  output logic       sweep_allowed,
  output logic [8:0] pending_count
);

  localparam int QUEUE_SPACING = 900;
  localparam int TAKE_SPACING  = 25;

  logic         head_valid;
  logic [255:0] pending;
  logic [255:0] recent;
  logic         expire;
  queue_t       applied_queue;
  logic         taken;
  logic         taken_same;
  logic         arrive_valid;
  queue_t       arrive_queue;
  port_t        arrive_port;
  logic         arrive_pending;
  logic         arrive_recent;
  logic         arrive_push;

  // The flags, the count, the applied FIFO and the spacing follow a take one
  // cycle later, in the cycle of taken, because the take comes from the
  // sequencer and would otherwise reach 512 flags and a carry chain. The head
  // stays in place until step 7, so it still names the queue. A write of the
  // queue registered in the cycle of the take keeps its PENDING flag.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      taken      <= 1'b0;
      taken_same <= 1'b0;
    end else begin
      taken      <= take;
      taken_same <= take && arrive_valid && arrive_queue == head_queue;
    end

  // changes of the flags at the end of this cycle, for one queue
  function automatic logic pending_set(input queue_t queue);
    return arrive_valid && arrive_queue == queue;
  endfunction

  function automatic logic pending_clear(input queue_t queue);
    return taken && !taken_same && head_queue == queue;
  endfunction

  function automatic logic recent_set(input queue_t queue);
    return taken && head_queue == queue;
  endfunction

  function automatic logic recent_clear(input queue_t queue);
    return expire && applied_queue == queue;
  endfunction

  // The flags of the written queue are read in two stages, one flag of each
  // group of 16 and then the group, so that no 256-way select lies in a single
  // cycle. The changes made meanwhile are applied to the result, and so is a
  // take in the cycle before the arrival, whose changes land a cycle later.
  logic        early_valid;
  queue_t      early_queue;
  port_t       early_port;
  logic [15:0] early_pending_part;
  logic [15:0] early_recent_part;
  logic        early_pending_set;
  logic        early_pending_clear;
  logic        early_recent_set;
  logic        early_recent_clear;
  logic        early_pending;
  logic        early_recent;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      early_valid  <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      early_valid  <= write_valid;
      arrive_valid <= early_valid;
    end

  always_ff @(posedge clk) begin
    early_queue <= write_queue;
    early_port  <= write_port;
    for (int g = 0; g < 16; g++) begin
      early_pending_part[g] <= pending[{4'(g), write_queue[3:0]}];
      early_recent_part[g]  <= recent[{4'(g), write_queue[3:0]}];
    end
    early_pending_set   <= pending_set(write_queue);
    early_pending_clear <= pending_clear(write_queue);
    early_recent_set    <= recent_set(write_queue);
    early_recent_clear  <= recent_clear(write_queue);
  end

  assign early_pending = early_pending_part[early_queue[7:4]] && !early_pending_clear || early_pending_set;
  assign early_recent  = early_recent_part[early_queue[7:4]] && !early_recent_clear || early_recent_set;

  always_ff @(posedge clk) begin
    arrive_queue   <= early_queue;
    arrive_port    <= early_port;
    arrive_pending <= (early_pending && !pending_clear(early_queue) || pending_set(early_queue))
                   && !(take && head_queue == early_queue);
    arrive_recent  <= early_recent && !recent_clear(early_queue) || recent_set(early_queue)
                   || take && head_queue == early_queue;
  end

  assign arrive_push = arrive_valid && !arrive_pending && !arrive_recent;

  // last written port of every queue
  (* ram_style = "distributed" *)
  port_t written_port [256];

  always_ff @(posedge clk)
    if (arrive_valid)
      written_port[arrive_queue] <= arrive_port;

  assign head_port = written_port[head_queue];

  // applications of the last 900 cycles
  logic [10:0] now;
  logic [5:0]  applied_write_pointer;
  logic [5:0]  applied_read_pointer;
  logic [18:0] applied_read;
  logic        applied_valid;
  logic        applied_settled;
  logic [10:0] applied_due;
  logic        applied_expired;
  logic        applied_pending;
  logic        expire_push;

  reorder_table #(.WIDTH(19), .DEPTH(64)) applied_fifo (
    .clk         (clk),
    .write       (taken),
    .write_index (applied_write_pointer),
    .write_data  ({head_queue, 11'(now + 11'(QUEUE_SPACING - 1))}),
    .read_index  (applied_read_pointer),
    .read_data   (applied_read)
  );

  // The head is loaded in every cycle, its age a cycle ahead and its PENDING
  // flag in two stages like that of a write, so an expiry needs a head that has
  // been in place for three cycles. An expiry waits while a write is
  // registered, so the two never act in one cycle.
  logic        applied_held;
  logic [15:0] applied_pending_part;
  logic        applied_pending_set;
  logic        applied_pending_clear;

  assign expire      = applied_settled && applied_expired && !arrive_valid;
  assign expire_push = expire && applied_pending;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      now                   <= '0;
      applied_write_pointer <= '0;
      applied_read_pointer  <= '0;
      applied_valid         <= 1'b0;
      applied_held          <= 1'b0;
      applied_settled       <= 1'b0;
    end else begin
      now <= now + 1'b1;
      if (taken)
        applied_write_pointer <= applied_write_pointer + 1'b1;
      if (expire)
        applied_read_pointer <= applied_read_pointer + 1'b1;
      applied_valid   <= applied_write_pointer != applied_read_pointer && !expire;
      applied_held    <= applied_valid && !expire;
      applied_settled <= applied_held && !expire;
    end

  always_ff @(posedge clk) begin
    {applied_queue, applied_due} <= applied_read;
    applied_expired <= 11'(now + 1'b1 - applied_due) < 11'd1024;
    for (int g = 0; g < 16; g++)
      applied_pending_part[g] <= pending[{4'(g), applied_queue[3:0]}];
    applied_pending_set   <= pending_set(applied_queue);
    applied_pending_clear <= pending_clear(applied_queue);
    applied_pending <= (applied_pending_part[applied_queue[7:4]] && !applied_pending_clear || applied_pending_set)
                    && !pending_clear(applied_queue) || pending_set(applied_queue);
  end

  // due fifo, a stage behind its block ram output and the head
  logic       push;
  queue_t     push_queue;
  logic       head_free;
  logic       bypass;
  logic       fifo_valid;
  queue_t     fifo_queue;
  logic       fifo_load;
  logic [8:0] fifo_count;
  logic       stage_valid;
  queue_t     stage_queue;
  logic       stage_take;
  logic [7:0] take_delay;
  logic       head_done;
  logic [8:0] due_count;
  logic [8:0] due_count_next;
  logic       due_queued;

  // The head leaves in step 7 of its write, eight cycles after the take. That
  // cycle is counted here rather than taken from the sequencer, and whether
  // the FIFO or its stage holds a value is a flop, so the bypass decision
  // stays local.
  assign head_done  = take_delay[7];
  assign push       = arrive_push || expire_push;
  assign push_queue = arrive_valid ? arrive_queue : applied_queue;
  assign head_free  = !head_valid || head_done;
  assign bypass     = push && head_free && !due_queued;
  assign stage_take = stage_valid && head_free;
  assign fifo_load  = fifo_valid && (!stage_valid || stage_take);
  assign due_count_next = due_count + 9'(push && !bypass) - 9'(stage_take);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      take_delay <= '0;
      due_count  <= '0;
      due_queued <= 1'b0;
    end else begin
      take_delay <= {take_delay[6:0], take};
      due_count  <= due_count_next;
      due_queued <= due_count_next != '0;
    end

  reorder_fifo #(.WIDTH(8), .DEPTH(256)) due_fifo (
    .clk       (clk),
    .reset     (reset),
    .push      (push && !bypass),
    .push_data (push_queue),
    .out_valid (fifo_valid),
    .out_data  (fifo_queue),
    .out_ready (fifo_load),
    .count     (fifo_count)
  );

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      stage_valid <= 1'b0;
      head_valid  <= 1'b0;
    end else begin
      stage_valid <= stage_valid && !stage_take || fifo_load;
      head_valid  <= head_valid && !head_done || bypass || stage_take;
    end

  always_ff @(posedge clk) begin
    if (fifo_load)
      stage_queue <= fifo_queue;
    if (stage_take) begin
      head_queue <= stage_queue;
      head_group <= 16'(1) << stage_queue[7:4];
    end else if (bypass) begin
      head_queue <= push_queue;
      head_group <= 16'(1) << push_queue[7:4];
    end
  end

  // spacing of takes; ready is a flop of its own because the take decision
  // of the sequencer starts from it
  logic [4:0] spacing;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      spacing <= '0;
      ready   <= 1'b0;
    end else begin
      if (taken)
        spacing <= 5'(TAKE_SPACING - 2);
      else if (spacing != '0)
        spacing <= spacing - 1'b1;
      ready <= (head_valid && !head_done || bypass || stage_take) && !taken && spacing <= 5'd1;
    end

  assign sweep_allowed = !head_valid || spacing >= 5'd5;

  // flags and count
  // Each change is decoded into a group and a member one-hot a cycle ahead, so
  // a flag needs only its own group and member bits.
  logic [15:0] set_group;
  logic [15:0] set_member;
  logic [15:0] taken_group;
  logic [15:0] clear_group;
  logic [15:0] taken_member;
  logic [15:0] applied_group;
  logic [15:0] applied_member;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      set_group   <= '0;
      taken_group <= '0;
      clear_group <= '0;
    end else begin
      set_group   <= 16'(early_valid) << early_queue[7:4];
      taken_group <= 16'(take) << head_queue[7:4];
      clear_group <= 16'(take && !(arrive_valid && arrive_queue == head_queue)) << head_queue[7:4];
    end

  always_ff @(posedge clk) begin
    set_member     <= 16'(1) << early_queue[3:0];
    taken_member   <= 16'(1) << head_queue[3:0];
    applied_group  <= 16'(1) << applied_queue[7:4];
    applied_member <= 16'(1) << applied_queue[3:0];
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      pending <= '0;
      recent  <= '0;
    end else
      for (int g = 0; g < 16; g++)
        for (int m = 0; m < 16; m++) begin
          pending[16*g + m] <= pending[16*g + m] && !(clear_group[g] && taken_member[m])
                            || set_group[g] && set_member[m];
          recent[16*g + m]  <= recent[16*g + m] && !(expire && applied_group[g] && applied_member[m])
                            || taken_group[g] && taken_member[m];
        end

  always_ff @(posedge clk or posedge reset)
    if (reset)
      pending_count <= '0;
    else
      pending_count <= pending_count + 9'(arrive_valid && !arrive_pending) - 9'(taken && !taken_same);

`ifndef SYNTHESIS
  // reference of the rule, from the writes and takes alone
  localparam longint QUEUE_GAP = longint'(QUEUE_SPACING);
  localparam longint TAKE_GAP  = longint'(TAKE_SPACING);

  // longest time from an arrival to its take, with 255 values ahead and with
  // writes at the register bus rate
  localparam longint LONGEST_WAIT   = QUEUE_GAP + 1 + 256 * TAKE_GAP;
  localparam longint LONGEST_AT_BUS = QUEUE_GAP + 1 + QUEUE_GAP + 1 + TAKE_GAP;

  longint cycle;
  longint last_take;
  longint last_due;
  logic   last_by_spacing;
  logic   bus_rate;
  longint queue_take [256];
  longint queue_due [256];
  longint queue_first [256];
  logic   queue_by_spacing [256];
  logic [255:0] model_pending;
  logic [255:0] model_pending_next;
  int     model_count_next;
  logic   model_new_value;
  port_t  model_written [256];
  port_t  model_applied [256];
  int     model_count;

  // a write in the cycle of a take of its queue is a new pending value
  always_comb begin
    model_new_value    = arrive_valid && (!model_pending[arrive_queue] || take && head_queue == arrive_queue);
    model_pending_next = model_pending;
    model_count_next   = model_count;
    if (take) begin
      model_pending_next[head_queue] = 1'b0;
      model_count_next               = model_count_next - 1;
    end
    if (arrive_valid)
      model_pending_next[arrive_queue] = 1'b1;
    if (model_new_value)
      model_count_next = model_count_next + 1;
  end

  always @(posedge clk or posedge reset)
    if (reset) begin
      cycle       <= 0;
      last_take   <= -TAKE_GAP;
      last_due    <= 0;
      last_by_spacing <= 1'b0;
      model_count <= 0;
      model_pending <= '0;
      for (int q = 0; q < 256; q++) begin
        queue_take[q]    <= -QUEUE_GAP;
        queue_due[q]     <= 0;
        queue_first[q]   <= 0;
        queue_by_spacing[q] <= 1'b0;
        model_written[q] <= port_t'(q);
        model_applied[q] <= port_t'(q);
      end
    end else begin
      cycle <= cycle + 1;
      if (take) begin
        assert (model_pending[head_queue])
          else $error("reorder_map_writes: queue %0d taken without a pending value", head_queue);
        assert (cycle - last_take >= TAKE_GAP)
          else $error("reorder_map_writes: map writes applied %0d cycles apart", cycle - last_take);
        assert (cycle - queue_take[head_queue] >= QUEUE_GAP)
          else $error("reorder_map_writes: map writes of queue %0d applied %0d cycles apart", head_queue,
                      cycle - queue_take[head_queue]);
        assert (cycle >= queue_due[head_queue] && (queue_due[head_queue] > last_due
                || queue_due[head_queue] == last_due && !(last_by_spacing && !queue_by_spacing[head_queue])))
          else $error("reorder_map_writes: value of queue %0d due in cycle %0d taken in %0d after one due in %0d",
                      head_queue, queue_due[head_queue], cycle, last_due);
        assert (cycle - queue_first[head_queue] <= LONGEST_WAIT
                && (!bus_rate || cycle - queue_first[head_queue] <= LONGEST_AT_BUS))
          else $error("reorder_map_writes: value of queue %0d taken %0d cycles after its write", head_queue,
                      cycle - queue_first[head_queue]);
        assert (head_port == model_written[head_queue])
          else $error("reorder_map_writes: queue %0d applied port %0d, last written %0d", head_queue, head_port,
                      model_written[head_queue]);
        assert (!(expire && applied_queue == head_queue))
          else $error("reorder_map_writes: expiry of queue %0d at its take", head_queue);
        last_take                 <= cycle;
        last_due                  <= queue_due[head_queue];
        last_by_spacing           <= queue_by_spacing[head_queue];
        queue_take[head_queue]    <= cycle;
        model_applied[head_queue] <= head_port;
      end
      if (arrive_valid) begin
        if (model_new_value) begin
          queue_due[arrive_queue] <= take && head_queue == arrive_queue ? cycle + QUEUE_GAP
                                   : cycle > queue_take[arrive_queue] + QUEUE_GAP ? cycle
                                   : queue_take[arrive_queue] + QUEUE_GAP;
          queue_by_spacing[arrive_queue] <= take && head_queue == arrive_queue
                                         || cycle <= queue_take[arrive_queue] + QUEUE_GAP;
          queue_first[arrive_queue] <= cycle;
        end
        model_written[arrive_queue] <= arrive_port;
      end
      model_pending <= model_pending_next;
      model_count   <= model_count_next;

      // the flags and the count follow a take a cycle later
      for (int q = 0; q < 256; q++) begin
        assert ((pending[q] && !(taken && !taken_same && head_queue == queue_t'(q))) == model_pending[q]
                && (model_pending[q] || model_applied[q] == model_written[q]))
          else $error("reorder_map_writes: queue %0d pending %0d against %0d, applied port %0d, last written %0d",
                      q, pending[q], model_pending[q], model_applied[q], model_written[q]);
        assert (!model_pending[q] || cycle - queue_first[q] <= LONGEST_WAIT)
          else $error("reorder_map_writes: value of queue %0d written in cycle %0d not taken", q, queue_first[q]);
      end
      assert (pending_count - 9'(taken && !taken_same) == 9'(model_count))
        else $error("reorder_map_writes: %0d queues counted pending against %0d", pending_count, model_count);
      assert (applied_write_pointer - applied_read_pointer <= 6'd37)
        else $error("reorder_map_writes: %0d applications within 900 cycles", applied_write_pointer - applied_read_pointer);
      assert (!(take && !ready))
        else $error("reorder_map_writes: take without a ready value");
      assert (ready == (head_valid && spacing == '0) && (!head_valid || head_group == 16'(1) << head_queue[7:4]))
        else $error("reorder_map_writes: ready or head group differs from the head");
      assert (head_done == done && due_count == fifo_count + 9'(stage_valid) && due_queued == (due_count != '0))
        else $error("reorder_map_writes: end of the hold or the count of the due FIFO differs");
    end

  // The order of the due FIFO needs writes two cycles apart. The register bus
  // keeps them 25 apart, which shortens the longest wait.
  longint last_write;

  always @(posedge clk or posedge reset)
    if (reset) begin
      last_write <= -TAKE_GAP;
      bus_rate   <= 1'b1;
    end else if (write_valid) begin
      assert (cycle - last_write >= 2)
        else $error("reorder_map_writes: map writes %0d cycles apart", cycle - last_write);
      if (cycle - last_write < TAKE_GAP)
        bus_rate <= 1'b0;
      last_write <= cycle;
    end
`endif

endmodule
