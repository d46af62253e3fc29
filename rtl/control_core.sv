// Core-domain side of the control node: CONTROL, the STATUS sources and both handshakes.
module control_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       config_request,      // ring_clk domain
  input  logic [3:0] config_data,         // ring_clk domain: ERROR_CLEAR flag, data bits 2:0
  output logic       config_acknowledge,
  output logic       status_request,
  output logic [3:0] status_data,         // idle error, excess error, ready, accept enable
  input  logic       status_acknowledge,  // ring_clk domain
  input  logic       banks_ready,
  input  logic       error_excess,
  input  logic       error_idle,
  output logic [1:0] error_clear,         // bit 0 excess, bit 1 idle
  output logic       accept_enable
);

  logic reset_n;
  logic config_capture;
  logic error_excess_q;
  logic error_idle_q;
  logic status_idle;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CONFIGURATION WRITES
  handshake_receiver u_config_receiver (
    .clk(clk),
    .reset_n(reset_n),
    .request(config_request),
    .acknowledge(config_acknowledge),
    .capture(config_capture)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_enable <= 1'b1;
      error_clear <= 2'b00;
    end else begin
      if (config_capture && !config_data[3]) begin
        accept_enable <= config_data[0];
      end
      error_clear <= config_data[2:1] & {2{config_capture & config_data[3]}};
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_excess_q <= 1'b0;
      error_idle_q <= 1'b0;
    end else begin
      error_excess_q <= error_excess;
      error_idle_q <= error_idle;
    end
  end

  // A new transfer starts as soon as the last one has closed, so the ring's
  // copy follows the core domain.
  handshake_sender #(
    .WIDTH(4)
  ) u_status_sender (
    .clk(clk),
    .reset_n(reset_n),
    .start(status_idle),
    .start_data({error_idle_q, error_excess_q, banks_ready, accept_enable}),
    .request(status_request),
    .hold_data(status_data),
    .acknowledge(status_acknowledge),
    .idle(status_idle)
  );

endmodule
