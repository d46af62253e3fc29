// Acknowledgment counters of every transaction and the sticky error bits.
module engine_counters
  import banting_pkg::*;
#(
  parameter int LANE_LOWS = 8,                  // one-hot lines of the low id bits, valid included
  parameter int LANE_HIGHS = 16                 // one-hot lines of the high id bits
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [LANES-1:0][LANE_LOWS-1:0]   lane_low,
  input  logic [LANES-1:0][LANE_HIGHS-1:0]  lane_high,
  input  logic [LANES-1:0]                  lane_out_of_range,
  input  logic [BANKS-1:0]                  start_valid,
  input  logic [BANKS-1:0]                  notice_valid,
  input  logic [BANKS*LOCAL_ID_WIDTH-1:0]   message_local_id,
  input  logic [BANKS*COUNT_WIDTH-1:0]      message_expected,
  input  logic                              sent_valid,
  input  logic [TXN_ID_WIDTH-1:0]           sent_id,
  input  logic [OUTSTANDING-1:0]            complete,
  input  logic [1:0]                        error_clear,        // bit 0 excess, bit 1 idle
  output logic [OUTSTANDING-1:0]            ready,
  output logic                              error_excess,
  output logic                              error_idle
);

  logic [OUTSTANDING-1:0] sent_set;
  logic [OUTSTANDING-1:0] excess;
  logic [OUTSTANDING-1:0] idle;
  logic [BANKS-1:0]       idle_bank;
  logic                   idle_lane;

  // SENT DECODE
  engine_decode #(
    .INDEX_WIDTH(TXN_ID_WIDTH),
    .OUTPUTS(OUTSTANDING)
  ) u_sent_decode (
    .valid(sent_valid),
    .index(sent_id),
    .onehot(sent_set)
  );

  // COUNTERS BY BANK
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [IDS_PER_BANK-1:0] start_match;
    logic [IDS_PER_BANK-1:0] notice_match;
    logic [COUNT_WIDTH-1:0]  expected;

    assign expected = message_expected[bank*COUNT_WIDTH +: COUNT_WIDTH];

    engine_decode #(
      .INDEX_WIDTH(LOCAL_ID_WIDTH),
      .OUTPUTS(IDS_PER_BANK)
    ) u_start_decode (
      .valid(start_valid[bank]),
      .index(message_local_id[bank*LOCAL_ID_WIDTH +: LOCAL_ID_WIDTH]),
      .onehot(start_match)
    );

    engine_decode #(
      .INDEX_WIDTH(LOCAL_ID_WIDTH),
      .OUTPUTS(IDS_PER_BANK)
    ) u_notice_decode (
      .valid(notice_valid[bank]),
      .index(message_local_id[bank*LOCAL_ID_WIDTH +: LOCAL_ID_WIDTH]),
      .onehot(notice_match)
    );

    for (genvar local_index = 0; local_index < IDS_PER_BANK; local_index++) begin : g_id
      localparam int ID = bank * IDS_PER_BANK + local_index;

      logic [LANES-1:0] id_lane_match;

      // The lane register holds each id as two one-hot halves, so a match is one AND.
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign id_lane_match[lane] = lane_high[lane][ID / LANE_LOWS] & lane_low[lane][ID % LANE_LOWS];
      end

      engine_counter u_counter (
        .clk(clk),
        .rst_n(rst_n),
        .start(start_match[local_index]),
        .expected(expected),
        .lane_match(id_lane_match),
        .notice_match(notice_match[local_index]),
        .sent_set(sent_set[ID]),
        .complete(complete[ID]),
        .ready(ready[ID]),
        .excess(excess[ID]),
        .idle(idle[ID])
      );
    end
  end

  // IDLE COLLECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_bank <= '0;
      idle_lane <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        idle_bank[bank] <= |idle[bank*IDS_PER_BANK +: IDS_PER_BANK];
      end
      idle_lane <= |lane_out_of_range;
    end
  end

  // STICKY ERRORS
  // A new error wins over a clear in the same cycle, so it is never lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_excess <= 1'b0;
      error_idle <= 1'b0;
    end else begin
      error_excess <= (|excess) | (error_excess & ~error_clear[0]);
      error_idle <= (|idle_bank) | idle_lane | (error_idle & ~error_clear[1]);
    end
  end

endmodule
