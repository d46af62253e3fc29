// Completion select, record read and the grant and completion outputs.
module engine_completion
  import banting_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [OUTSTANDING-1:0]         ready,
  input  logic [BANKS-1:0]               cmp_credit,
  input  logic                           resp_credit,
  input  logic [63:0]                    record_word,
  output logic [OUTSTANDING-1:0]         complete,
  output logic                           record_read,
  output logic [5:0]                     record_address,
  output logic [BANKS-1:0]               cmp_valid,
  output logic [COMPLETION_WIDTH-1:0]    cmp_payload,
  output logic                           resp_valid,
  output logic [BANK_RESPONSE_WIDTH-1:0] resp_payload
);

  localparam int BANK_WIDTH = $clog2(BANKS);
  localparam int RECORD_WIDTH = $bits(transaction_record_t);

  logic [BANKS-1:0]                        bank_ok;
  logic [BANKS-1:0]                        request;
  logic [BANKS-1:0][LOCAL_ID_WIDTH-1:0]    first_local_id;
  logic [BANKS-1:0]                        last_grant;
  logic [BANKS-1:0]                        priority_grant;
  logic                                    response_ok;
  logic [BANK_WIDTH-1:0]                   chosen_bank;
  logic                                    select;
  logic [BANKS-1:0]                        grant;
  logic [LOCAL_ID_WIDTH-1:0]               chosen_local_id;
  logic [TXN_ID_WIDTH-1:0]                 chosen_id;
  logic                                    select_valid;
  logic [BANK_WIDTH-1:0]                   select_bank;
  logic [LOCAL_ID_WIDTH-1:0]               select_local_id;
  logic                                    select_upper;
  logic                                    select_clk;
  transaction_record_t                     record;
  completion_t                             completion;
  bank_response_t                          response;
  logic                                    payload_clk;

  // ROUND ROBIN INSIDE EACH BANK
  // Ids above the last one served go first. Each search works in groups of
  // four ids: the first group with a ready id, then the first id in it. No
  // signal spans the prefix of every id, which synthesis would otherwise
  // rebuild as one long chain.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int GROUPS = (IDS_PER_BANK + 3) / 4;

    logic [IDS_PER_BANK-1:0]    bank_ready;
    logic [IDS_PER_BANK-1:0]    above_last;
    logic [1:0][GROUPS*4-1:0]   search;         // all ready ids, ready ids above the last served
    logic [1:0][GROUPS-1:0]     group_any;
    logic [1:0][GROUPS-1:0]     group_first;
    logic [1:0][GROUPS*4-1:0]   search_first;
    logic                       any_upper;
    logic [GROUPS*4-1:0]        padded_first;
    logic [GROUPS-1:0]          chosen_group;
    logic [GROUPS*4-1:0]        above_first;
    logic [IDS_PER_BANK-1:0]    first;
    logic [LOCAL_ID_WIDTH-1:0]  local_id;

    assign bank_ready = ready[bank*IDS_PER_BANK +: IDS_PER_BANK];
    assign search[0] = (GROUPS*4)'(bank_ready);
    assign search[1] = (GROUPS*4)'(bank_ready & above_last);

    always_comb begin
      for (int side = 0; side < 2; side++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_any[side][group] = |search[side][group*4 +: 4];
        end
        for (int group = 0; group < GROUPS; group++) begin
          group_first[side][group] = group_any[side][group] & ~(|(group_any[side] & GROUPS'((1 << group) - 1)));
        end
        for (int index = 0; index < GROUPS * 4; index++) begin
          search_first[side][index] = search[side][index] & group_first[side][index / 4];
          for (int position = (index / 4) * 4; position < index; position++) begin
            search_first[side][index] = search_first[side][index] & ~search[side][position];
          end
        end
      end
    end

    assign any_upper = |group_any[1];
    assign padded_first = any_upper ? search_first[1] : search_first[0];
    assign first = padded_first[IDS_PER_BANK-1:0];

    // Ids above the one chosen, for the next search.
    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        chosen_group[group] = |padded_first[group*4 +: 4];
      end
      for (int index = 0; index < GROUPS * 4; index++) begin
        above_first[index] = |(chosen_group & GROUPS'((1 << (index / 4)) - 1));
        for (int position = (index / 4) * 4; position < index; position++) begin
          above_first[index] = above_first[index] | padded_first[position];
        end
      end
    end

    always_comb begin
      local_id = '0;
      for (int index = 0; index < IDS_PER_BANK; index++) begin
        local_id = local_id | (first[index] ? LOCAL_ID_WIDTH'(index) : '0);
      end
    end

    assign request[bank] = (|group_any[0]) & bank_ok[bank];
    assign first_local_id[bank] = local_id;
    assign complete[bank*IDS_PER_BANK +: IDS_PER_BANK] = first & {IDS_PER_BANK{grant[bank]}};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above_last <= '0;
      end else if (grant[bank]) begin
        above_last <= above_first[IDS_PER_BANK-1:0];
      end
    end

    engine_credit_counter #(
      .DEPTH(COMPLETION_QUEUE_DEPTH)
    ) u_bank_credits (
      .clk(clk),
      .rst_n(rst_n),
      .take(grant[bank]),
      .give(cmp_credit[bank]),
      .available(bank_ok[bank])
    );
  end

  // ROUND ROBIN OVER THE BANKS
  // The grant is built one-hot from the last bank served, so no encoded bank sits in the loop back to the counters.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic winner;
      logic clear;
      logic reached;
      winner = 1'b0;
      for (int last = 0; last < BANKS; last++) begin
        clear = last_grant[last];
        reached = 1'b0;
        for (int step = 1; step <= BANKS; step++) begin
          if (!reached) begin
            if ((last + step) % BANKS == bank) begin
              winner = winner | (clear & request[bank]);
              reached = 1'b1;
            end else begin
              clear = clear & ~request[(last + step) % BANKS];
            end
          end
        end
      end
      priority_grant[bank] = winner;
    end
  end

  engine_credit_counter #(
    .DEPTH(ENGINE_RESPONSE_DEPTH)
  ) u_response_credits (
    .clk(clk),
    .rst_n(rst_n),
    .take(select),
    .give(resp_credit),
    .available(response_ok)
  );

  assign select = (|request) & response_ok;
  assign grant = priority_grant & {BANKS{response_ok}};

  // RECORD READ
  // The macro takes the address at the select edge, straight from the choice.
  always_comb begin
    chosen_bank = '0;
    chosen_local_id = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      chosen_bank = chosen_bank | (priority_grant[bank] ? BANK_WIDTH'(bank) : '0);
      chosen_local_id = chosen_local_id | (priority_grant[bank] ? first_local_id[bank] : '0);
    end
  end

  assign chosen_id = TXN_ID_WIDTH'(chosen_bank) * TXN_ID_WIDTH'(IDS_PER_BANK) + TXN_ID_WIDTH'(chosen_local_id);
  assign record_read = select;
  assign record_address = chosen_id[5:0];

  // LAST BANK SERVED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= BANKS'(1) << (BANKS - 1);
    end else if (select) begin
      last_grant <= priority_grant;
    end
  end

  // SELECT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= select;
    end
  end

  clock_gate u_select_gate (
    .clk(clk),
    .enable(select),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_bank <= chosen_bank;
    select_local_id <= chosen_local_id;
    select_upper <= chosen_id[6];
  end

  // OUTPUT REGISTERS
  // Ids 64 and up keep their record in the upper half of the word.
  assign record = select_upper ? record_word[2*RECORD_WIDTH-1:RECORD_WIDTH] : record_word[RECORD_WIDTH-1:0];

  assign completion.local_id = select_local_id;
  assign completion.grant_exclusive = record.grant_exclusive;
  assign completion.install = record.install;
  assign completion.new_tag = record.new_tag;
  assign completion.requester = record.requester;

  assign response.req_tag = record.req_tag;
  assign response.core = record.requester;
  assign response.opcode = record.grant_exclusive ? RESP_GRANT_EXCLUSIVE : RESP_GRANT_SHARED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= '0;
      resp_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        cmp_valid[bank] <= select_valid & (select_bank == BANK_WIDTH'(bank));
      end
      resp_valid <= select_valid;
    end
  end

  clock_gate u_payload_gate (
    .clk(clk),
    .enable(select_valid),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    cmp_payload <= completion;
    resp_payload <= response;
  end

endmodule
