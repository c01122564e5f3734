module packet_buffer
  import steer_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,

  input  buffer_write_t [3:0]   write,
  input  logic [3:0]            write_valid,
  output logic [3:0]            write_ready,

  output cell_t [3:0]           alloc_cell,
  output logic [3:0]            alloc_valid,
  input  logic [3:0]            alloc_take,

  input  cell_t [3:0]           link_cell,
  input  cell_t [3:0]           link_next,
  input  logic [3:0]            link_valid,
  input  cell_t                 reassembly_link_cell,
  input  cell_t                 reassembly_link_next,
  input  logic                  reassembly_link_valid,
  output logic                  reassembly_link_ready,

  input  logic [3:0][13:0]      read_addr,
  input  logic [3:0]            read_valid,
  output logic [3:0]            read_ready,
  output logic [71:0]           read_data,
  output cell_t                 read_link,
  output logic [3:0]            read_data_valid,

  input  free_request_t [9:0]   free_request,
  input  logic [9:0]            free_valid,
  output logic [9:0]            free_ready,
  output logic [11:0]           free_cells
);

  // The ports close through a local flop, set at once by the core reset and
  // cleared a cycle after it, so the reset net does not feed the port logic.
  logic reset_hold;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) reset_hold <= 1'b1;
    else reset_hold <= 1'b0;

  // cell store
  logic [71:0] store [16384];

  logic [1:0]  write_pointer;
  logic [1:0]  write_grant;
  logic        write_any;
  logic        write_enable;
  logic [13:0] write_addr;
  logic [71:0] write_data;

  always_comb begin
    write_any = 1'b0;
    write_grant = write_pointer;
    for (int step = 0; step < 4; step++) begin
      if (!write_any && write_valid[2'(write_pointer + step)]) begin
        write_any = 1'b1;
        write_grant = 2'(write_pointer + step);
      end
    end
    write_ready = '0;
    if (write_any && !reset_hold)
      write_ready[write_grant] = 1'b1;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      write_pointer <= '0;
      write_enable  <= 1'b0;
    end else begin
      write_enable <= write_any;
      if (write_any)
        write_pointer <= write_grant + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    write_addr <= write[write_grant].addr;
    write_data <= write[write_grant].data;
  end

  always_ff @(posedge core_clk) begin
    if (write_enable)
      store[write_addr] <= write_data;
  end

  // read port: each framer parks one request here, so its ready is a register
  // and no combinational path runs from one framer through the arbiter to another
  logic [3:0]       parked;
  logic [3:0][13:0] parked_addr;
  logic [1:0]       read_pointer;
  logic [1:0]       read_grant;
  logic             read_any;
  logic [13:0]      read_address_held;
  logic [71:0]      read_word;
  cell_t            read_link_word;
  logic [3:0]       read_stage;
  logic [3:0]       read_stage_two;

  assign read_ready = reset_hold ? 4'b0000 : ~parked;

  always_comb begin
    read_any = 1'b0;
    read_grant = read_pointer;
    for (int step = 0; step < 4; step++) begin
      if (!read_any && parked[2'(read_pointer + step)]) begin
        read_any = 1'b1;
        read_grant = 2'(read_pointer + step);
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      parked           <= '0;
      read_pointer     <= '0;
      read_stage       <= '0;
      read_stage_two   <= '0;
      read_data_valid  <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (read_valid[port] && !parked[port])
          parked[port] <= 1'b1;
        else if (read_any && read_grant == 2'(port))
          parked[port] <= 1'b0;
      end
      if (read_any)
        read_pointer <= read_grant + 2'd1;
      read_stage <= '0;
      if (read_any)
        read_stage[read_grant] <= 1'b1;
      read_stage_two   <= read_stage;
      read_data_valid  <= read_stage_two;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 4; port++)
      if (read_valid[port] && !parked[port])
        parked_addr[port] <= read_addr[port];
    read_address_held <= parked_addr[read_grant];
    read_word <= store[read_address_held];
    read_data <= read_word;
  end

  // link tables, one copy for reads and one for the free walk
  cell_t link_read_copy [CELLS];
  cell_t link_walk_copy [CELLS];

  logic [3:0]  link_pending;
  cell_t [3:0] link_pending_cell;
  cell_t [3:0] link_pending_next;
  logic [1:0]  link_pointer;
  logic        link_write;
  cell_t       link_write_cell;
  cell_t       link_write_next;
  logic        reassembly_pending;
  cell_t       reassembly_pending_cell;
  cell_t       reassembly_pending_next;
  logic        reassembly_take;
  logic        reassembly_write;

  // The parsers' links are always taken and keep their turn every fourth cycle.
  // The reassembly link is written in any turn that its parser leaves empty.
  assign reassembly_write      = reassembly_pending && !link_pending[link_pointer];
  assign reassembly_link_ready = !reset_hold && (!reassembly_pending || reassembly_write);
  assign reassembly_take       = reassembly_link_valid && reassembly_link_ready;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      link_pending       <= '0;
      link_pointer       <= '0;
      link_write         <= 1'b0;
      reassembly_pending <= 1'b0;
    end else begin
      link_write <= 1'b0;
      if (link_pending[link_pointer]) begin
        link_write <= 1'b1;
        link_pending[link_pointer] <= 1'b0;
      end else if (reassembly_pending) begin
        link_write <= 1'b1;
        reassembly_pending <= 1'b0;
      end
      link_pointer <= link_pointer + 2'd1;
      for (int port = 0; port < 4; port++)
        if (link_valid[port])
          link_pending[port] <= 1'b1;
      if (reassembly_take)
        reassembly_pending <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (link_valid[port]) begin
        link_pending_cell[port] <= link_cell[port];
        link_pending_next[port] <= link_next[port];
      end
    end
    if (reassembly_take) begin
      reassembly_pending_cell <= reassembly_link_cell;
      reassembly_pending_next <= reassembly_link_next;
    end
    link_write_cell <= link_pending[link_pointer] ? link_pending_cell[link_pointer] : reassembly_pending_cell;
    link_write_next <= link_pending[link_pointer] ? link_pending_next[link_pointer] : reassembly_pending_next;
  end

  always_ff @(posedge core_clk) begin
    if (link_write) begin
      link_read_copy[link_write_cell] <= link_write_next;
      link_walk_copy[link_write_cell] <= link_write_next;
    end
  end

  always_ff @(posedge core_clk) begin
    read_link_word <= link_read_copy[read_address_held[13:3]];
    read_link <= read_link_word;
  end

  // free list: cells never handed out come from a counter, returned cells from a fifo
  cell_t       free_fifo [CELLS];
  logic [11:0] fresh_count;
  logic [10:0] fifo_head;
  logic [10:0] fifo_tail;
  logic [11:0] fifo_count;
  logic        push;
  cell_t       push_cell;
  logic        pop;
  cell_t       fifo_word;

  // allocation slots, one per parser
  logic [1:0]  fill_pointer;
  logic        fill_busy;
  logic [1:0]  fill_port;
  logic        fill_from_fifo;
  cell_t       fill_fresh_cell;

  // cells waiting in the allocation slots still count as free
  always_ff @(posedge core_clk) begin
    free_cells <= fifo_count + (12'd2048 - fresh_count) + 12'(fill_busy)
                  + 12'(alloc_valid[0]) + 12'(alloc_valid[1]) + 12'(alloc_valid[2]) + 12'(alloc_valid[3]);
  end

  always_ff @(posedge core_clk) begin
    if (push)
      free_fifo[fifo_tail] <= push_cell;
    fifo_word <= free_fifo[fifo_head];
  end

  always_comb begin
    pop = 1'b0;
    if (!fill_busy && !alloc_valid[fill_pointer] && fresh_count == 12'd2048 && fifo_count != 0)
      pop = 1'b1;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      fresh_count    <= '0;
      fifo_head      <= '0;
      fifo_tail      <= '0;
      fifo_count     <= '0;
      fill_pointer   <= '0;
      fill_busy      <= 1'b0;
      fill_port      <= '0;
      fill_from_fifo <= 1'b0;
      fill_fresh_cell <= '0;
      alloc_valid    <= '0;
      alloc_cell     <= '0;
    end else begin
      alloc_valid <= alloc_valid & ~alloc_take;
      fill_busy <= 1'b0;

      if (fill_busy) begin
        alloc_valid[fill_port] <= 1'b1;
        alloc_cell[fill_port]  <= fill_from_fifo ? fifo_word : fill_fresh_cell;
      end else if (!alloc_valid[fill_pointer]) begin
        if (fresh_count != 12'd2048) begin
          fill_busy       <= 1'b1;
          fill_port       <= fill_pointer;
          fill_from_fifo  <= 1'b0;
          fill_fresh_cell <= fresh_count[10:0];
          fresh_count     <= fresh_count + 12'd1;
        end else if (fifo_count != 0) begin
          fill_busy      <= 1'b1;
          fill_port      <= fill_pointer;
          fill_from_fifo <= 1'b1;
          fifo_head      <= fifo_head + 11'd1;
        end
      end
      if (!fill_busy)
        fill_pointer <= fill_pointer + 2'd1;

      if (push)
        fifo_tail <= fifo_tail + 11'd1;
      fifo_count <= fifo_count + {11'd0, push} - {11'd0, pop};
    end
  end

  // free walk: one cell every second cycle
  logic [9:0]    free_mask;
  logic [9:0]    free_masked;
  logic [9:0]    free_pick;
  logic          free_any;
  logic [9:0]    slot_valid;
  free_request_t slot_request [10];
  logic          held_valid;
  free_request_t held_request;
  free_request_t picked_request;
  logic          walking;
  logic          walk_wait;
  cell_t         walk_cell;
  logic [5:0]    walk_left;
  cell_t         walk_link;

  // Each requester hands its request to a slot of its own, so free_ready is a
  // flop and the round robin below never reaches back into a requester.
  assign free_ready = reset_hold ? '0 : ~slot_valid;

  // round robin by mask: slots at and above the last winner's successor first
  always_comb begin
    free_masked = slot_valid & free_mask;
    free_pick   = (free_masked != 0) ? free_masked & (~free_masked + 10'd1)
                                     : slot_valid & (~slot_valid + 10'd1);
    free_any    = slot_valid != 0;
    picked_request = '0;
    for (int index = 0; index < 10; index++)
      picked_request |= free_pick[index] ? slot_request[index] : '0;
  end

  always_ff @(posedge core_clk)
    for (int index = 0; index < 10; index++)
      if (free_valid[index] && !slot_valid[index])
        slot_request[index] <= free_request[index];

  always_ff @(posedge core_clk) begin
    walk_link <= link_walk_copy[walk_cell];
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      free_mask    <= '1;
      slot_valid   <= '0;
      held_valid   <= 1'b0;
      held_request <= '0;
      walking      <= 1'b0;
      walk_wait    <= 1'b0;
      walk_left    <= '0;
      walk_cell    <= '0;
      push         <= 1'b0;
      push_cell    <= '0;
    end else begin
      push <= 1'b0;
      slot_valid <= slot_valid | free_valid;
      if (!held_valid && free_any) begin
        slot_valid   <= (slot_valid & ~free_pick) | (free_valid & ~slot_valid);
        held_valid   <= 1'b1;
        held_request <= picked_request;
        free_mask    <= ~((free_pick << 1) - 10'd1);
      end
      // a walk waits for a taken reassembly link, which may belong to its chain
      if (!walking) begin
        if (held_valid && !reassembly_pending) begin
          held_valid <= 1'b0;
          walking    <= held_request.count != 0;
          walk_cell  <= held_request.first_cell;
          walk_left  <= held_request.count;
          walk_wait  <= 1'b1;
        end
      end else if (walk_wait) begin
        walk_wait <= 1'b0;
        push      <= 1'b1;
        push_cell <= walk_cell;
        walk_left <= walk_left - 6'd1;
      end else begin
        if (walk_left == 0) begin
          walking <= 1'b0;
        end else begin
          walk_cell <= walk_link;
          walk_wait <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // every cell is handed out and returned exactly once
  logic [CELLS-1:0] cell_out;
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      cell_out <= '0;
    end else begin
      for (int port = 0; port < 4; port++)
        if (alloc_valid[port] && alloc_take[port]) begin
          assert (!cell_out[alloc_cell[port]]) else $error("cell %0d allocated twice", alloc_cell[port]);
          cell_out[alloc_cell[port]] <= 1'b1;
        end
      for (int port = 0; port < 4; port++)
        assert (!(link_valid[port] && link_pending[port] && 2'(port) != link_pointer))
          else $error("link of port %0d overwritten before it was written", port);
      if (push) begin
        assert (cell_out[push_cell]) else $error("cell %0d freed while free", push_cell);
        cell_out[push_cell] <= 1'b0;
      end
    end
  end

  // no read or free walk follows a link that is taken but not yet written, and
  // a reassembly link gets its turn within five cycles
  logic [CELLS-1:0] link_unwritten;
  logic [2:0]       reassembly_wait;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      link_unwritten  <= '0;
      reassembly_wait <= '0;
    end else begin
      if (link_write)
        link_unwritten[link_write_cell] <= 1'b0;
      for (int port = 0; port < 4; port++)
        if (link_valid[port])
          link_unwritten[link_cell[port]] <= 1'b1;
      if (reassembly_take)
        link_unwritten[reassembly_link_cell] <= 1'b1;
      assert (read_stage == '0 || !link_unwritten[read_address_held[13:3]])
        else $error("cell %0d read before its link was written", read_address_held[13:3]);
      assert (!(walking && walk_wait && walk_left != 6'd1 && link_unwritten[walk_cell]))
        else $error("cell %0d walked before its link was written", walk_cell);
      reassembly_wait <= reassembly_pending && !reassembly_write ? reassembly_wait + 3'd1 : 3'd0;
      assert (reassembly_wait < 3'd5) else $error("reassembly link waited more than five cycles");
    end
  end
`endif

endmodule
