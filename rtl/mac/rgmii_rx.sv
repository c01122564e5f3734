module rgmii_rx (
  input  logic       clk,
  input  logic       reset,

  input  logic [3:0] data_rise,
  input  logic [3:0] data_fall,
  input  logic       ctl_rise,
  input  logic       ctl_fall,

  output logic [7:0] data,
  output logic       data_valid,
  output logic       data_first,
  output logic       data_error,
  output logic       misaligned,
  output logic       frame_end,
  output logic       fcs_ok
);

  // byte and control after the i/o registers, rise nibble first on the wire
  logic [7:0] in_data;
  logic       in_dv;
  logic       in_er;

  always_ff @(posedge clk) begin
    in_data <= {data_fall, data_rise};
    in_dv   <= ctl_rise;
    in_er   <= ctl_rise ^ ctl_fall;
  end

  // preamble and sfd
  // After reset the receiver waits for a gap, so it never starts inside a frame.
  // An sfd nibble on the rising edge marks a frame that lost half a byte.
  typedef enum logic [1:0] {
    GAP,
    IDLE,
    PREAMBLE,
    FRAME
  } state_t;

  state_t      state;
  logic        first_pending;
  logic [31:0] crc;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= GAP;
      first_pending <= 1'b0;
      data_valid    <= 1'b0;
      data_first    <= 1'b0;
      frame_end     <= 1'b0;
      misaligned    <= 1'b0;
    end else begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      frame_end  <= 1'b0;

      case (state)
        GAP: begin
          if (!in_dv)
            state <= IDLE;
        end

        IDLE, PREAMBLE: begin
          if (!in_dv) begin
            state <= IDLE;
          end else if (in_data == mac_pkg::SFD_BYTE) begin
            state         <= FRAME;
            first_pending <= 1'b1;
            misaligned    <= 1'b0;
          end else if (in_data == mac_pkg::PREAMBLE_BYTE) begin
            state <= PREAMBLE;
          end else if (state == PREAMBLE && in_data[3:0] == mac_pkg::SFD_BYTE[7:4]) begin
            state         <= FRAME;
            first_pending <= 1'b1;
            misaligned    <= 1'b1;
          end else begin
            state <= GAP;
          end
        end

        FRAME: begin
          if (in_dv) begin
            data_valid    <= 1'b1;
            data_first    <= first_pending;
            first_pending <= 1'b0;
          end else begin
            // an sfd without data ends a frame too, so that the mac counts it
            frame_end <= 1'b1;
            state     <= IDLE;
          end
        end

        default: state <= GAP;
      endcase
    end
  end

  // data and fcs
  always_ff @(posedge clk) begin
    data       <= in_data;
    data_error <= in_er;
    if (state != FRAME)
      crc <= '1;
    else if (in_dv)
      crc <= mac_pkg::crc32_byte(crc, in_data);
    fcs_ok <= crc == mac_pkg::CRC_RESIDUE;
  end

endmodule
