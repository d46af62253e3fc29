// Banting-DIR directory slice: four banks, the invalidation engine and the top-level logic between them.
module banting_dir
  import banting_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   req_valid,
  input  logic [63:0]            req_data,
  output logic                   req_ready,
  output logic                   resp_valid,
  output logic [63:0]            resp_data,
  input  logic                   resp_ready,
  output logic                   snoop_valid,
  output logic [63:0]            snoop_data,
  input  logic                   snoop_ready,
  input  logic [LANES-1:0]       ack_valid,
  input  logic [LANES*16-1:0]    ack_data,
  input  logic [FILL_WIDTH-1:0]  fill_in,
  output logic [FILL_WIDTH-1:0]  fill_out,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in,
  output logic [7:0]             ring_out,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,   // the top's own chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAIN = BANKS * BANK_CHAINS + ENGINE_CHAINS;

  logic partition_reset_n;

  logic [BANKS-1:0] bank_req_valid;
  logic [BANK_REQUEST_WIDTH-1:0] bank_req_payload;
  logic [BANKS-1:0] bank_req_credit;
  logic [BANKS-1:0] bank_resp_valid;
  logic [BANKS-1:0][BANK_RESPONSE_WIDTH-1:0] bank_resp_payload;
  logic [BANKS-1:0] bank_resp_credit;
  logic [BANKS-1:0] bank_msg_valid;
  logic [BANKS-1:0][ENGINE_MESSAGE_WIDTH-1:0] bank_msg_payload;
  logic [BANKS-1:0] bank_snoop_credit;
  logic [BANKS-1:0] bank_cmp_valid;
  logic [COMPLETION_WIDTH-1:0] cmp_payload;
  logic [BANKS-1:0] bank_cmp_credit;
  logic [BANKS-1:0] bank_ready;

  logic engine_resp_valid;
  logic [BANK_RESPONSE_WIDTH-1:0] engine_resp_payload;
  logic engine_resp_credit;
  logic engine_snoop_valid;
  logic [63:0] engine_snoop_payload;
  logic snoop_sent;
  logic error_excess;
  logic error_idle;
  logic [1:0] error_clear;

  logic [BANKS:0] response_entered;
  logic [BANKS:0] response_left;
  logic [BANK_RESPONSE_WIDTH-1:0] response;

  logic accept_enable;
  logic banks_ready;
  logic config_request;
  logic [3:0] config_data;
  logic config_acknowledge;
  logic status_request;
  logic [3:0] status_data;
  logic status_acknowledge;

  logic [FILL_WIDTH-1:0] fill_middle;

  // RESET
  reset_pipeline u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(partition_reset_n)
  );

  // REQUEST INGRESS
  request_ingress u_ingress (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .accept_enable(accept_enable),
    .bank_ready(bank_ready),
    .banks_ready(banks_ready),
    .bank_req_valid(bank_req_valid),
    .bank_req_payload(bank_req_payload),
    .bank_req_credit(bank_req_credit)
  );

  // DIRECTORY BANKS
  dir_bank u_bank0 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .req_valid(bank_req_valid[0]),
    .req_payload(bank_req_payload),
    .req_credit(bank_req_credit[0]),
    .resp_valid(bank_resp_valid[0]),
    .resp_payload(bank_resp_payload[0]),
    .resp_credit(bank_resp_credit[0]),
    .msg_valid(bank_msg_valid[0]),
    .msg_payload(bank_msg_payload[0]),
    .snoop_credit(bank_snoop_credit[0]),
    .cmp_valid(bank_cmp_valid[0]),
    .cmp_payload(cmp_payload),
    .cmp_credit(bank_cmp_credit[0]),
    .ready(bank_ready[0])
  );

  dir_bank u_bank1 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .req_valid(bank_req_valid[1]),
    .req_payload(bank_req_payload),
    .req_credit(bank_req_credit[1]),
    .resp_valid(bank_resp_valid[1]),
    .resp_payload(bank_resp_payload[1]),
    .resp_credit(bank_resp_credit[1]),
    .msg_valid(bank_msg_valid[1]),
    .msg_payload(bank_msg_payload[1]),
    .snoop_credit(bank_snoop_credit[1]),
    .cmp_valid(bank_cmp_valid[1]),
    .cmp_payload(cmp_payload),
    .cmp_credit(bank_cmp_credit[1]),
    .ready(bank_ready[1])
  );

  dir_bank u_bank2 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .req_valid(bank_req_valid[2]),
    .req_payload(bank_req_payload),
    .req_credit(bank_req_credit[2]),
    .resp_valid(bank_resp_valid[2]),
    .resp_payload(bank_resp_payload[2]),
    .resp_credit(bank_resp_credit[2]),
    .msg_valid(bank_msg_valid[2]),
    .msg_payload(bank_msg_payload[2]),
    .snoop_credit(bank_snoop_credit[2]),
    .cmp_valid(bank_cmp_valid[2]),
    .cmp_payload(cmp_payload),
    .cmp_credit(bank_cmp_credit[2]),
    .ready(bank_ready[2])
  );

  dir_bank u_bank3 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .req_valid(bank_req_valid[3]),
    .req_payload(bank_req_payload),
    .req_credit(bank_req_credit[3]),
    .resp_valid(bank_resp_valid[3]),
    .resp_payload(bank_resp_payload[3]),
    .resp_credit(bank_resp_credit[3]),
    .msg_valid(bank_msg_valid[3]),
    .msg_payload(bank_msg_payload[3]),
    .snoop_credit(bank_snoop_credit[3]),
    .cmp_valid(bank_cmp_valid[3]),
    .cmp_payload(cmp_payload),
    .cmp_credit(bank_cmp_credit[3]),
    .ready(bank_ready[3])
  );

  // INVALIDATION ENGINE
  // The acknowledgment lanes go straight to the engine's input registers.
  inv_engine u_engine (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .msg_valid(bank_msg_valid),
    .msg_payload(bank_msg_payload),
    .snoop_credit(bank_snoop_credit),
    .cmp_valid(bank_cmp_valid),
    .cmp_payload(cmp_payload),
    .cmp_credit(bank_cmp_credit),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .resp_valid(engine_resp_valid),
    .resp_payload(engine_resp_payload),
    .resp_credit(engine_resp_credit),
    .snoop_valid(engine_snoop_valid),
    .snoop_payload(engine_snoop_payload),
    .snoop_sent(snoop_sent),
    .error_excess(error_excess),
    .error_idle(error_idle),
    .error_clear(error_clear)
  );

  // EGRESS
  egress_arbiter u_egress (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .bank_resp_valid(bank_resp_valid),
    .bank_resp_payload(bank_resp_payload),
    .bank_resp_credit(bank_resp_credit),
    .engine_resp_valid(engine_resp_valid),
    .engine_resp_payload(engine_resp_payload),
    .engine_resp_credit(engine_resp_credit),
    .resp_valid(resp_valid),
    .resp_data(response),
    .resp_ready(resp_ready),
    .response_entered(response_entered),
    .response_left(response_left)
  );

  assign resp_data = {{(64 - BANK_RESPONSE_WIDTH){1'b0}}, response};

  snoop_fence u_fence (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .engine_snoop_valid(engine_snoop_valid),
    .engine_snoop_payload(engine_snoop_payload),
    .response_entered(response_entered),
    .response_left(response_left),
    .snoop_valid(snoop_valid),
    .snoop_data(snoop_data),
    .snoop_ready(snoop_ready),
    .snoop_sent(snoop_sent)
  );

  // CONTROL NODE
  control_core u_control (
    .clk(clk),
    .rst_n(partition_reset_n),
    .config_request(config_request),
    .config_data(config_data),
    .config_acknowledge(config_acknowledge),
    .status_request(status_request),
    .status_data(status_data),
    .status_acknowledge(status_acknowledge),
    .banks_ready(banks_ready),
    .error_excess(error_excess),
    .error_idle(error_idle),
    .error_clear(error_clear),
    .accept_enable(accept_enable)
  );

  ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .config_request(config_request),
    .config_data(config_data),
    .config_acknowledge(config_acknowledge),
    .status_request(status_request),
    .status_data(status_data),
    .status_acknowledge(status_acknowledge)
  );

  // FILL BUS
  fill_station u_fill_s1 (
    .clk(clk),
    .data_in(fill_in),
    .data_out(fill_middle)
  );

  fill_station u_fill_s2 (
    .clk(clk),
    .data_in(fill_middle),
    .data_out(fill_out)
  );

  // SCAN
  // The top's two core chains and its ring chain are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN] = '0;

endmodule
