`timescale 1ns / 1ps

// A transfer is valid and ready at a rising edge of clk. For a valid-only port
// ready is tied high. reset is high while the logic behind the port is in reset.
module reset_port_check #(
  parameter string NAME  = "port",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             reset,
  input logic [WIDTH-1:0] valid,
  input logic [WIDTH-1:0] ready
);

  initial reset_check::register();

  always @(posedge clk)
    if (reset === 1'b1 && (valid & ready) != '0)
      reset_check::report(NAME, $sformatf("transfer on lanes %b while in reset at %t, %m", valid & ready,
                                          $realtime));

endmodule

// core units
bind card_core reset_port_check #(.NAME("access_to_parser"), .WIDTH(4)) access_to_parser_check (
  .clk (core_clk), .reset (core_reset), .valid (rx_valid), .ready (rx_ready));
bind card_core reset_port_check #(.NAME("tag_request"), .WIDTH(4)) tag_request_check (
  .clk (core_clk), .reset (core_reset), .valid (tag_request_valid), .ready (tag_request_ready));
bind card_core reset_port_check #(.NAME("tag_grant"), .WIDTH(4)) tag_grant_check (
  .clk (core_clk), .reset (core_reset), .valid (grant_valid), .ready (4'hF));
bind card_core reset_port_check #(.NAME("end_report"), .WIDTH(4)) end_report_check (
  .clk (core_clk), .reset (core_reset), .valid (end_valid), .ready (end_ready));
bind card_core reset_port_check #(.NAME("end_answer"), .WIDTH(4)) end_answer_check (
  .clk (core_clk), .reset (core_reset), .valid (end_answer_valid), .ready (4'hF));
bind card_core reset_port_check #(.NAME("buffer_write"), .WIDTH(4)) buffer_write_check (
  .clk (core_clk), .reset (core_reset), .valid (buffer_write_valid), .ready (buffer_write_ready));
bind card_core reset_port_check #(.NAME("buffer_alloc"), .WIDTH(4)) buffer_alloc_check (
  .clk (core_clk), .reset (core_reset), .valid (alloc_valid), .ready (alloc_take));
bind card_core reset_port_check #(.NAME("buffer_link"), .WIDTH(4)) buffer_link_check (
  .clk (core_clk), .reset (core_reset), .valid (link_valid), .ready (4'hF));
bind card_core reset_port_check #(.NAME("free_request"), .WIDTH(9)) free_request_check (
  .clk (core_clk), .reset (core_reset), .valid (free_valid), .ready (free_ready));
bind card_core reset_port_check #(.NAME("lookup_request"), .WIDTH(1)) lookup_request_check (
  .clk (core_clk), .reset (core_reset), .valid (lookup_valid), .ready (lookup_ready));
bind card_core reset_port_check #(.NAME("verdict"), .WIDTH(1)) verdict_check (
  .clk (core_clk), .reset (core_reset), .valid (verdict_valid), .ready (1'b1));
bind card_core reset_port_check #(.NAME("descriptor"), .WIDTH(4)) descriptor_check (
  .clk (core_clk), .reset (core_reset), .valid (descriptor_valid), .ready (4'hF));
bind card_core reset_port_check #(.NAME("epoch_write"), .WIDTH(1)) epoch_write_check (
  .clk (core_clk), .reset (core_reset), .valid (epoch_write_valid), .ready (1'b1));
bind card_core reset_port_check #(.NAME("buffer_read"), .WIDTH(4)) buffer_read_check (
  .clk (core_clk), .reset (core_reset), .valid (read_valid), .ready (read_ready));
bind card_core reset_port_check #(.NAME("buffer_read_data"), .WIDTH(4)) buffer_read_data_check (
  .clk (core_clk), .reset (core_reset), .valid (read_data_valid), .ready (4'hF));
bind card_core reset_port_check #(.NAME("framer_to_mac"), .WIDTH(4)) framer_to_mac_check (
  .clk (core_clk), .reset (core_reset), .valid (tx_valid), .ready (tx_ready));
bind card_core reset_port_check #(.NAME("map_write"), .WIDTH(1)) map_write_check (
  .clk (core_clk), .reset (core_reset), .valid (map_write_valid), .ready (1'b1));
bind card_core reset_port_check #(.NAME("context_command"), .WIDTH(1)) context_command_check (
  .clk (core_clk), .reset (core_reset), .valid (ctx_command_valid), .ready (ctx_command_ready));
bind card_core reset_port_check #(.NAME("context_response"), .WIDTH(1)) context_response_check (
  .clk (core_clk), .reset (core_reset), .valid (ctx_response_valid), .ready (1'b1));
bind card_core reset_port_check #(.NAME("injector_arm"), .WIDTH(1)) injector_arm_check (
  .clk (core_clk), .reset (core_reset), .valid (injector_arm), .ready (1'b1));
bind card_core reset_port_check #(.NAME("count_events"), .WIDTH(steer_pkg::COUNTERS)) count_events_check (
  .clk (core_clk), .reset (core_reset), .valid (count_events), .ready ('1));

// The lookup ports open two cycles after core_reset falls, when the unit's own
// synchronized reset has ended.
bind session_lookup reset_port_check #(.NAME("lookup_request_open"), .WIDTH(2)) lookup_open_check (
  .clk   (core_clk),
  .reset (core_reset || reset),
  .valid ({request_valid, ctx_command_valid}),
  .ready ({request_ready, ctx_command_ready})
);

// clock-domain crossings
bind async_fifo reset_port_check #(.NAME("fifo_write"), .WIDTH(1)) fifo_write_check (
  .clk (write_clk), .reset (write_reset || write_held), .valid (write_valid), .ready (write_ready));
bind async_fifo reset_port_check #(.NAME("fifo_read"), .WIDTH(1)) fifo_read_check (
  .clk (read_clk), .reset (read_reset || read_held), .valid (read_valid), .ready (read_ready));
bind toggle_sync reset_port_check #(.NAME("toggle_pulse"), .WIDTH(1)) toggle_pulse_check (
  .clk (destination_clk), .reset (destination_reset), .valid (destination_pulse), .ready (1'b1));
bind handshake_sync reset_port_check #(.NAME("handshake_update"), .WIDTH(1)) handshake_update_check (
  .clk (destination_clk), .reset (destination_reset), .valid (destination_update), .ready (1'b1));

// host bus: a hand-over needs the core and the transfer state out of reset
bind qspi_front reset_port_check #(.NAME("qspi_handover"), .WIDTH(1)) qspi_handover_check (
  .clk (qspi_sck), .reset (core_reset || bus_reset || qspi_cs_n), .valid (issue), .ready (1'b1));
bind register_file reset_port_check #(.NAME("register_capture"), .WIDTH(1)) register_capture_check (
  .clk (core_clk), .reset (core_reset), .valid (capture), .ready (1'b1));
