// Acknowledgment counters of every transaction and the sticky error bits.
module engine_counters
  import banting_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES*TXN_ID_WIDTH-1:0]     lane_id,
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

  localparam int EXCESS_GROUPS = OUTSTANDING / 4;

  logic [LANES-1:0][OUTSTANDING-1:0] lane_match;
  logic [LANES-1:0]                  lane_out_of_range;
  logic [OUTSTANDING-1:0]            sent_set;
  logic [OUTSTANDING-1:0]            excess;
  logic [OUTSTANDING-1:0]            idle;
  logic [EXCESS_GROUPS-1:0]          excess_group;
  logic [BANKS-1:0]                  idle_bank;
  logic                              idle_lane;

  // LANE DECODE
  // Each lane id is decoded once, so a counter sees one match bit per lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [TXN_ID_WIDTH-1:0] id;

    assign id = lane_id[lane*TXN_ID_WIDTH +: TXN_ID_WIDTH];

    engine_decode #(
      .INDEX_WIDTH(TXN_ID_WIDTH),
      .OUTPUTS(OUTSTANDING)
    ) u_decode (
      .valid(lane_valid[lane]),
      .index(id),
      .onehot(lane_match[lane])
    );

    if (OUTSTANDING < (1 << TXN_ID_WIDTH)) begin : g_range
      assign lane_out_of_range[lane] = lane_valid[lane] & (id >= TXN_ID_WIDTH'(OUTSTANDING));
    end else begin : g_full
      assign lane_out_of_range[lane] = 1'b0;
    end
  end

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

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign id_lane_match[lane] = lane_match[lane][ID];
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

  // ERROR COLLECTION
  // The excess term ends the counter path, so it is ORed over only four ids before its register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess_group <= '0;
      idle_bank <= '0;
      idle_lane <= 1'b0;
    end else begin
      for (int group = 0; group < EXCESS_GROUPS; group++) begin
        excess_group[group] <= |excess[group*4 +: 4];
      end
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
      error_excess <= (|excess_group) | (error_excess & ~error_clear[0]);
      error_idle <= (|idle_bank) | idle_lane | (error_idle & ~error_clear[1]);
    end
  end

endmodule
