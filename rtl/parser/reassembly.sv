module reassembly
  import steer_pkg::*;
#(
  parameter int ENTRIES       = 4,
  parameter int TIMEOUT_TICKS = 36,
  parameter int TICK_CYCLES   = 256
) (
  input  logic                core_clk,
  input  logic                core_reset,

  // fragment fields, stable from the cycle before decide
  input  logic [31:0]         source,
  input  logic [31:0]         destination,
  input  logic [15:0]         identification,
  input  logic                l2tpv3,
  input  logic                decide,
  input  logic                first,
  input  logic                session,
  input  logic                more,
  input  logic [15:0]         offset_bytes,
  input  logic [15:0]         payload_length,
  input  logic [10:0]         header_bytes,
  input  logic [10:0]         max_length,
  output reassembly_action_t  action,
  output logic                taking,
  output logic [1:0]          entry,
  output logic                cause_limit,
  output logic                expired,

  // store side
  input  logic [ENTRIES-1:0]  store_drop,
  input  logic                record_done,
  input  logic [1:0]          record_entry,
  output logic [ENTRIES-1:0]  expire_request,
  input  logic                expire_ack,
  input  logic [1:0]          expire_entry
);

  typedef enum logic [1:0] {
    FREE,
    OPEN,
    DROPPED,
    CLOSED
  } entry_state_t;

  entry_state_t state [ENTRIES];
  logic [80:0]  key [ENTRIES];
  logic [15:0]  received [ENTRIES];
  logic [10:0]  header [ENTRIES];
  logic [5:0]   timer [ENTRIES];
  logic [2:0]   pending [ENTRIES];
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] entry_order_bad;
  logic [ENTRIES-1:0] entry_length_bad;
  logic [ENTRIES-1:0] expiring;
  logic         own_order_bad;
  logic         own_length_bad;

  logic [$clog2(TICK_CYCLES)-1:0] tick_count;
  logic         tick;

  logic         hit;
  logic [1:0]   hit_entry;
  logic         free_found;
  logic [1:0]   free_entry;
  logic         dropped_found;
  logic [1:0]   dropped_entry;
  logic         order_error;
  logic         length_error;
  reassembly_action_t decided_action;
  logic [1:0]   decided_entry;

  // key compare and the checks against every entry a cycle ahead of the decision
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e]            <= key[e] == {source, destination, identification, l2tpv3};
      entry_order_bad[e]  <= (more && payload_length[2:0] != 3'd0) || offset_bytes != received[e];
      entry_length_bad[e] <= 17'(header[e]) + 17'(offset_bytes) + 17'(payload_length) + 17'd4 > 17'(max_length);
    end
    own_order_bad  <= more && payload_length[2:0] != 3'd0;
    own_length_bad <= 17'(header_bytes) + 17'(payload_length) + 17'd4 > 17'(max_length);
  end

  always_comb begin
    hit = 1'b0;
    hit_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (match[e] && (state[e] == OPEN || state[e] == DROPPED)) begin
        hit = 1'b1;
        hit_entry = 2'(e);
      end

  end

  // Entries for a new first fragment are chosen in the cycle before the decision. An entry
  // can only leave FREE by a decision, and a dropped entry that expires meanwhile is closed
  // with nothing in flight, so it may still be taken.
  always_ff @(posedge core_clk) begin
    free_found    <= 1'b0;
    free_entry    <= '0;
    dropped_found <= 1'b0;
    dropped_entry <= '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == FREE) begin
        free_found <= 1'b1;
        free_entry <= 2'(e);
      end
      if (state[e] == DROPPED && pending[e] == 3'd0) begin
        dropped_found <= 1'b1;
        dropped_entry <= 2'(e);
      end
    end
  end

  // checks of the fragment against its entry, or against itself for a first fragment
  assign order_error  = hit ? entry_order_bad[hit_entry] : own_order_bad;
  assign length_error = hit ? entry_length_bad[hit_entry] : own_length_bad;

  always_comb begin
    action      = ACT_NONE;
    entry       = hit_entry;
    cause_limit = !order_error && length_error;
    if (decide) begin
      if (hit && state[hit_entry] == DROPPED)
        action = ACT_DISCARD;
      else if (hit && (order_error || length_error))
        action = ACT_DROP;
      else if (hit && more)
        action = ACT_APPEND;
      else if (hit)
        action = ACT_LAST;
      else if (first && session && (free_found || dropped_found)) begin
        entry = free_found ? free_entry : dropped_entry;
        if (order_error || length_error)
          action = ACT_DROP_NEW;
        else
          action = ACT_OPEN;
      end
    end
  end

  assign taking = decide && (hit || (first && session && (free_found || dropped_found)));

  // Expiry waits for fragments of the entry still in store, and for one decided in the cycle
  // before. A fragment decided in the very cycle of the expiry is taken and then discarded by the
  // store side, because the chain is freed first, so it is flagged for a count of its own.
  always_comb
    for (int e = 0; e < ENTRIES; e++)
      expiring[e] = timer[e] == 6'(TIMEOUT_TICKS) && pending[e] == 3'd0
                 && !(decided_action != ACT_NONE && decided_entry == 2'(e));

  assign expired = decide && hit && state[hit_entry] == OPEN && expiring[hit_entry];

  // timer ticks
  assign tick = tick_count == '0;

  // the entry is updated in the cycle after the decision, from registers
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      decided_action <= ACT_NONE;
      decided_entry  <= '0;
    end else begin
      decided_action <= action;
      decided_entry  <= entry;
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      tick_count     <= '0;
      expire_request <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        state[e]   <= FREE;
        timer[e]   <= '0;
        pending[e] <= '0;
      end
    end else begin
      tick_count <= tick_count + 1'b1;

      for (int e = 0; e < ENTRIES; e++) begin
        pending[e] <= pending[e] + 3'(decided_action != ACT_NONE && decided_entry == 2'(e))
                    - 3'(record_done && record_entry == 2'(e));

        if (tick && (state[e] == OPEN || state[e] == DROPPED) && timer[e] != 6'(TIMEOUT_TICKS))
          timer[e] <= timer[e] + 6'd1;

        if (store_drop[e] && state[e] == OPEN)
          state[e] <= DROPPED;

        if (expiring[e]) begin
          if (state[e] == OPEN) begin
            state[e]          <= CLOSED;
            expire_request[e] <= 1'b1;
          end else if (state[e] == DROPPED) begin
            state[e] <= CLOSED;
          end
        end

        if (state[e] == CLOSED && pending[e] == 3'd0 && !expire_request[e])
          state[e] <= FREE;

        if (expire_ack && expire_entry == 2'(e))
          expire_request[e] <= 1'b0;
      end

      // decision of the cycle before; the fragment fields are still those of its frame
      case (decided_action)
        ACT_OPEN, ACT_DROP_NEW: begin
          if (decided_action == ACT_OPEN)
            state[decided_entry] <= OPEN;
          else
            state[decided_entry] <= DROPPED;
          received[decided_entry] <= payload_length;
          header[decided_entry]   <= header_bytes;
          timer[decided_entry]    <= '0;
        end
        ACT_APPEND: received[decided_entry] <= received[decided_entry] + payload_length;
        ACT_LAST:   state[decided_entry] <= CLOSED;
        ACT_DROP:
          if (more)
            state[decided_entry] <= DROPPED;
          else
            state[decided_entry] <= CLOSED;
        ACT_DISCARD:
          if (!more)
            state[decided_entry] <= CLOSED;
        default: ;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (decided_action == ACT_OPEN || decided_action == ACT_DROP_NEW)
      key[decided_entry] <= {source, destination, identification, l2tpv3};
  end

endmodule
