module reorder_tagger
  import steer_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               pause,
  input  logic [15:0]        hash_seed,
  input  queue_t             exception_queue,

  input  tag_request_t [3:0] request,
  input  logic [3:0]         request_valid,
  output logic [3:0]         request_ready,
  output grant_t             grant,
  output logic [3:0]         grant_valid,
  output logic [3:0]         refused_events,

  output lookup_request_t    lookup_request,
  output logic               lookup_valid,
  input  logic               lookup_ready,

  input  logic               init_active,
  input  queue_t             init_queue,
  input  logic               head_write,
  input  queue_t             head_write_queue,
  input  seq_t               head_write_value,
  input  logic               reserve_block,
  output logic               reserve_valid,
  output queue_t             reserve_queue,
  output seq_t               reserve_seq,
  output logic               reserve_exception,
  output logic               arm_valid,
  output queue_t             arm_queue,
  output logic               idle
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    COUNT,
    ACT
  } stage_t;

  stage_t       stage;
  logic [1:0]   last_parser;
  logic [1:0]   parser;
  logic [95:0]  key;
  logic [15:0]  index;
  encap_t       encap;
  logic         exception;
  queue_t       queue;
  seq_t         head;
  seq_t         tail;
  seq_t         head_held;
  seq_t         seq;
  logic         full;

  // parser round robin
  logic       choose;
  logic [1:0] chosen;

  always_comb begin
    chosen = last_parser;
    for (int step = 4; step >= 1; step--)
      if (request_valid[2'(last_parser + step)])
        chosen = 2'(last_parser + step);
  end

  assign choose = stage == IDLE && !pause && !init_active && |request_valid;

  always_comb begin
    request_ready = '0;
    if (choose)
      request_ready[chosen] = 1'b1;
  end

  // queue tables
  reorder_table #(.WIDTH(16)) head_table (
    .clk         (clk),
    .write       (init_active || head_write),
    .write_index (init_active ? init_queue : head_write_queue),
    .write_data  (init_active ? 16'd0 : head_write_value),
    .read_index  (queue),
    .read_data   (head)
  );

  reorder_table #(.WIDTH(16)) tail_table (
    .clk         (clk),
    .write       (init_active || reserve_valid),
    .write_index (init_active ? init_queue : reserve_queue),
    .write_data  (init_active ? 16'd0 : 16'(reserve_seq + 1'b1)),
    .read_index  (queue),
    .read_data   (tail)
  );

  // act
  logic lookup_free;
  logic act;
  logic refuse;

  // The issue waits for the request register itself to empty, not for the
  // lookup's ready in the same cycle: the ready carries the core reset, and
  // the pick table and map write hang off the issue.
  assign lookup_free = exception || !lookup_valid;
  assign refuse      = stage == ACT && full;
  assign act         = stage == ACT && !full && !reserve_block && lookup_free;

  assign reserve_valid     = act;
  assign reserve_queue     = queue;
  assign reserve_seq       = seq;
  assign reserve_exception = exception;
  assign idle              = stage == IDLE && !choose;

  always_ff @(posedge clk) begin
    if (choose) begin
      key       <= request[chosen].key;
      index     <= request[chosen].index;
      encap     <= request[chosen].encap;
      parser    <= chosen;
      exception <= !(request[chosen].frame_class == CLASS_SESSION_DATA ||
                     request[chosen].frame_class == CLASS_SESSION_CONTROL);
      queue     <= (request[chosen].frame_class == CLASS_SESSION_DATA ||
                    request[chosen].frame_class == CLASS_SESSION_CONTROL)
                   ? queue_hash(request[chosen].index, hash_seed) : exception_queue;
    end

    if (stage == READ) begin
      head_held <= head;
      seq       <= tail;
    end

    if (stage == COUNT)
      full <= 16'(seq - head_held) > 16'd63;

    if (act || refuse) begin
      grant.refused <= refuse;
      grant.queue   <= queue;
      grant.seq     <= seq;
    end

    if (act && !exception) begin
      lookup_request.key   <= key;
      lookup_request.index <= index;
      lookup_request.port  <= parser;
      lookup_request.encap <= encap;
      lookup_request.queue <= queue;
      lookup_request.seq   <= seq;
    end
  end

  // arming; in the cycle after the reservation HEAD_T shows the releases
  // decided up to two cycles before, and the head write of this cycle is the
  // release decided in the cycle of the reservation
  logic       reserved_last;
  logic [6:0] head_after;

  assign head_after = head_write && head_write_queue == queue ? head_write_value[6:0] : head[6:0];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reserved_last <= 1'b0;
      arm_valid     <= 1'b0;
    end else begin
      reserved_last <= act;
      arm_valid     <= reserved_last && head_after == seq[6:0];
    end

  always_ff @(posedge clk)
    arm_queue <= queue;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      stage          <= IDLE;
      last_parser    <= 2'd3;
      grant_valid    <= '0;
      refused_events <= '0;
      lookup_valid   <= 1'b0;
    end else begin
      grant_valid    <= '0;
      refused_events <= '0;

      case (stage)
        IDLE: if (choose) begin
          stage       <= READ;
          last_parser <= chosen;
        end
        READ: stage <= COUNT;
        COUNT: stage <= ACT;
        default: if (act || refuse) stage <= IDLE;
      endcase

      if (act || refuse)
        grant_valid[parser] <= 1'b1;
      if (refuse)
        refused_events[parser] <= 1'b1;

      if (act && !exception)
        lookup_valid <= 1'b1;
      else if (lookup_ready)
        lookup_valid <= 1'b0;
    end

endmodule
