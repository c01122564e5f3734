module reorder_fifo #(
  parameter int WIDTH = 17,
  parameter int DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data,
  input  logic                   out_ready,
  output logic [$clog2(DEPTH):0] count
);

  localparam int AW = $clog2(DEPTH);

  logic [AW-1:0] write_pointer;
  logic [AW-1:0] read_pointer;
  logic [AW:0]   stored;
  logic          load;

  assign load  = stored != 0 && (!out_valid || out_ready);
  assign count = stored + (AW+1)'(out_valid);

  // deep fifos go to block ram, whose output register is the fifo head
  if (DEPTH > 64) begin : block
    (* ram_style = "block" *)
    logic [WIDTH-1:0] cells [DEPTH];

    always_ff @(posedge clk)
      if (push)
        cells[write_pointer] <= push_data;

    always_ff @(posedge clk)
      if (load)
        out_data <= cells[read_pointer];
  end else begin : distributed
    (* ram_style = "distributed" *)
    logic [WIDTH-1:0] cells [DEPTH];

    always_ff @(posedge clk)
      if (push)
        cells[write_pointer] <= push_data;

    always_ff @(posedge clk)
      if (load)
        out_data <= cells[read_pointer];
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (load)
        read_pointer <= read_pointer + 1'b1;
      stored <= stored + (AW+1)'(push) - (AW+1)'(load);
      if (load)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end

endmodule
