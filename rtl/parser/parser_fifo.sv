module parser_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 4,
  parameter bit STAGED = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic             room
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [ADDR-1:0]  write_pointer;
  logic [ADDR-1:0]  read_pointer;
  logic [ADDR-1:0]  next_read;
  logic [ADDR:0]    count;

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  // The head is read a cycle ahead into a register, and a record pushed into the head's place
  // is held beside it, so a record is still visible in the cycle after its push and the store
  // side's decisions start one LUT after flops. The choice follows the registers, because yosys
  // moves a register with the choice before it to the address side of the distributed RAM.
  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] pushed_data;
  logic             pushed_head;

  assign next_read = read_pointer + ADDR'(pop);

  always_ff @(posedge clk) begin
    read_data   <= entry[next_read];
    pushed_data <= push_data;
    pushed_head <= push && write_pointer == next_read;
  end

  logic [WIDTH-1:0] chosen;
  logic             staged_valid;
  logic [WIDTH-1:0] staged_head;

  assign chosen = pushed_head ? pushed_data : read_data;

  // The staged head adds a register after the choice, so the reader starts from flops alone. It
  // shows the head a cycle late, and a pop clears its valid for one cycle so that the record
  // just popped is never taken twice.
  always_ff @(posedge clk)
    staged_head <= chosen;

  always_ff @(posedge clk or posedge reset)
    if (reset) staged_valid <= 1'b0;
    else staged_valid <= count != 0 && !pop;

  // Valid and room are flops of their own, formed from the next count, so that the reader and
  // the writer, which sit apart, do not share the count flops.
  logic [ADDR:0] next_count;
  logic          valid_flag;
  logic          room_flag;

  assign next_count = count + (ADDR+1)'(push) - (ADDR+1)'(pop);

  assign head       = STAGED ? staged_head : chosen;
  assign head_valid = STAGED ? staged_valid : valid_flag;
  assign room       = room_flag;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      valid_flag    <= 1'b0;
      room_flag     <= 1'b1;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      read_pointer <= next_read;
      count        <= next_count;
      valid_flag   <= next_count != 0;
      room_flag    <= next_count != (ADDR+1)'(DEPTH);
    end
  end

endmodule
