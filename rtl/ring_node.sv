// Control ring node on ring_clk, with the ring side of both clock-crossing handshakes.
module ring_node
  import banting_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  output logic       config_request,
  output logic [3:0] config_data,         // ERROR_CLEAR flag, data bits 2:0
  input  logic       config_acknowledge,  // clk domain
  input  logic       status_request,      // clk domain
  input  logic [3:0] status_data,         // clk domain: idle error, excess error, ready, accept enable
  output logic       status_acknowledge
);

  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_ADDRESS = 2'd1;
  localparam logic [1:0] FRAME_DATA = 2'd2;
  localparam logic [1:0] FRAME_RESULT = 2'd3;

  logic reset_n;
  logic status_capture;
  logic [3:0] copy;                       // CONTROL and STATUS as last received
  logic [1:0] position;
  logic targeted;
  logic write;
  logic [7:0] address;
  logic [7:0] result;
  logic [5:0] hop;
  logic command;
  logic known;
  logic writable;
  logic config_idle;
  logic config_start;
  logic [7:0] read_value;
  logic [7:0] result_next;
  logic [7:0] out_next;

  // RESET
  sync_2ff u_reset_sync (
    .clk(ring_clk),
    .data_in(ring_rst_n),
    .data_out(reset_n)
  );

  // STATUS COPY
  handshake_receiver u_status_receiver (
    .clk(ring_clk),
    .reset_n(reset_n),
    .request(status_request),
    .acknowledge(status_acknowledge),
    .capture(status_capture)
  );

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      copy <= '0;
    end else if (status_capture) begin
      copy <= status_data;
    end
  end

  // REGISTER DECODE
  assign known = (address[7:2] == 6'd0);
  assign writable = (address == RING_ADDR_CONTROL) | (address == RING_ADDR_ERROR_CLEAR);

  always_comb begin
    case (address)
      RING_ADDR_ID: read_value = RING_ID_VALUE;
      RING_ADDR_CONTROL: read_value = {7'd0, copy[0]};
      RING_ADDR_STATUS: read_value = {5'd0, copy[3:1]};
      default: read_value = 8'd0;
    endcase
  end

  // CONFIGURATION WRITES
  // A write is taken on its data byte, and refused while the last one is
  // still being carried to the core domain.
  assign config_start = (position == FRAME_DATA) & targeted & write & writable;

  handshake_sender #(
    .WIDTH(4)
  ) u_config_sender (
    .clk(ring_clk),
    .reset_n(reset_n),
    .start(config_start),
    .start_data({address == RING_ADDR_ERROR_CLEAR, ring_in[2:0]}),
    .request(config_request),
    .hold_data(config_data),
    .acknowledge(config_acknowledge),
    .idle(config_idle)
  );

  always_comb begin
    if (!known || (write && !writable)) begin
      result_next = RING_RESULT_UNKNOWN;
    end else if (write && !config_idle) begin
      result_next = RING_RESULT_BUSY;
    end else begin
      result_next = RING_RESULT_OK;
    end
  end

  // FRAME
  assign command = ring_in[7];
  assign hop = ring_in[5:0];

  always_comb begin
    case (position)
      FRAME_IDLE: out_next = command ? {ring_in[7:6], hop - 6'(hop != RING_HOP_ANSWERED)} : ring_in;
      FRAME_DATA: out_next = (targeted && !write) ? read_value : ring_in;
      FRAME_RESULT: out_next = targeted ? result : ring_in;
      default: out_next = ring_in;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      position <= FRAME_IDLE;
      ring_out <= 8'd0;
    end else begin
      ring_out <= out_next;
      if (position != FRAME_IDLE || command) begin
        position <= position + 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (position == FRAME_IDLE) begin
      targeted <= (hop == 6'd0);
      write <= ring_in[6];
    end
    if (position == FRAME_ADDRESS) begin
      address <= ring_in;
    end
    if (position == FRAME_DATA) begin
      result <= result_next;
    end
  end

endmodule
