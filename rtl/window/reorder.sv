module reorder
  import steer_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_reset,
  input  logic               tagger_pause,
  input  logic [15:0]        hash_seed,
  input  queue_t             exception_queue,
  input  logic [7:0]         hole_timeout,

  input  tag_request_t [3:0] tag_request,
  input  logic [3:0]         tag_request_valid,
  output logic [3:0]         tag_request_ready,
  output grant_t             grant,
  output logic [3:0]         grant_valid,

  output lookup_request_t    lookup_request,
  output logic               lookup_valid,
  input  logic               lookup_ready,
  input  verdict_t           verdict,
  input  logic               verdict_valid,

  input  end_report_t [3:0]  end_report,
  input  logic [3:0]         end_valid,
  output logic [3:0]         end_ready,
  output logic [3:0]         end_answer_valid,
  output logic               end_accepted,

  output descriptor_t        descriptor,
  output logic [3:0]         descriptor_valid,
  output free_request_t      free_request,
  output logic               free_valid,
  input  logic               free_ready,

  input  logic               map_write_valid,
  input  queue_t             map_queue,
  input  port_t              map_port,
  output logic [8:0]         map_pending_count,
  output logic               epoch_write_valid,
  output queue_t             epoch_queue,
  output epoch_t             epoch_value,
  input  logic [3:0][15:0]   accepted_count,
  input  logic [3:0][15:0]   checked_count,
  input  logic [3:0][15:0]   passed_count,
  input  logic [3:0][15:0]   sent_count,

  output logic               windows_empty,
  output logic [3:0]         refused_events,
  output logic [3:0]         stale_end_events,
  output logic [3:0]         fence_discard_events,
  output logic [7:0]         window_events
);

  logic   init_active;
  queue_t init_queue;
  logic   head_write;
  queue_t head_write_queue;
  seq_t   head_write_value;
  logic   reserve_block;
  logic   reserve_valid;
  queue_t reserve_queue;
  seq_t   reserve_seq;
  logic   reserve_exception;
  logic   arm_valid;
  queue_t arm_queue;
  logic   tagger_idle;

  reorder_tagger tagger (
    .clk               (core_clk),
    .reset             (core_reset),
    .pause             (tagger_pause),
    .hash_seed         (hash_seed),
    .exception_queue   (exception_queue),
    .request           (tag_request),
    .request_valid     (tag_request_valid),
    .request_ready     (tag_request_ready),
    .grant             (grant),
    .grant_valid       (grant_valid),
    .refused_events    (refused_events),
    .lookup_request    (lookup_request),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .init_active       (init_active),
    .init_queue        (init_queue),
    .head_write        (head_write),
    .head_write_queue  (head_write_queue),
    .head_write_value  (head_write_value),
    .reserve_block     (reserve_block),
    .reserve_valid     (reserve_valid),
    .reserve_queue     (reserve_queue),
    .reserve_seq       (reserve_seq),
    .reserve_exception (reserve_exception),
    .arm_valid         (arm_valid),
    .arm_queue         (arm_queue),
    .idle              (tagger_idle)
  );

  reorder_windows windows (
    .clk                  (core_clk),
    .reset                (core_reset),
    .hole_timeout         (hole_timeout),
    .verdict              (verdict),
    .verdict_valid        (verdict_valid),
    .end_report           (end_report),
    .end_valid            (end_valid),
    .end_ready            (end_ready),
    .end_answer_valid     (end_answer_valid),
    .end_accepted         (end_accepted),
    .descriptor           (descriptor),
    .descriptor_valid     (descriptor_valid),
    .free_request         (free_request),
    .free_valid           (free_valid),
    .free_ready           (free_ready),
    .map_write_valid      (map_write_valid),
    .map_queue            (map_queue),
    .map_port             (map_port),
    .map_pending_count    (map_pending_count),
    .epoch_write_valid    (epoch_write_valid),
    .epoch_queue          (epoch_queue),
    .epoch_value          (epoch_value),
    .accepted_count       (accepted_count),
    .checked_count        (checked_count),
    .passed_count         (passed_count),
    .sent_count           (sent_count),
    .init_active          (init_active),
    .init_queue           (init_queue),
    .head_write           (head_write),
    .head_write_queue     (head_write_queue),
    .head_write_value     (head_write_value),
    .reserve_block        (reserve_block),
    .reserve_valid        (reserve_valid),
    .reserve_queue        (reserve_queue),
    .reserve_seq          (reserve_seq),
    .reserve_exception    (reserve_exception),
    .arm_valid            (arm_valid),
    .arm_queue            (arm_queue),
    .tagger_idle          (tagger_idle),
    .windows_empty        (windows_empty),
    .stale_end_events     (stale_end_events),
    .fence_discard_events (fence_discard_events),
    .window_events        (window_events)
  );

endmodule
