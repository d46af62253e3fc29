// Transaction table of a directory bank: set, way and install tag of each local id, with the free list.
module bank_transaction_table
  import banting_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      prepare,           // a request is in B3
  input  logic                      allocate,          // and it starts a transaction
  input  logic [SET_WIDTH-1:0]      allocate_set,
  input  logic [2:0]                allocate_way,
  input  logic                      allocate_install,
  input  logic [LINE_TAG_WIDTH-1:0] allocate_tag,
  output logic                      free_valid,
  output logic [LOCAL_ID_WIDTH-1:0] free_id,
  input  logic                      release_id,        // a completion is in B3
  input  logic [LOCAL_ID_WIDTH-1:0] release_local_id,
  input  logic [LOCAL_ID_WIDTH-1:0] lookup_id,
  output logic [SET_WIDTH-1:0]      lookup_set,
  output logic [2:0]                lookup_way,
  input  logic [SET_WIDTH-1:0]      match_set,
  input  logic [LINE_TAG_WIDTH-1:0] match_tag,
  output logic                      match
);

  typedef struct packed {
    logic [SET_WIDTH-1:0] set;
    logic [2:0] way;
    logic install;
    logic [LINE_TAG_WIDTH-1:0] tag;
  } table_entry_t;

  logic [IDS_PER_BANK-1:0] busy;
  logic [IDS_PER_BANK-1:0] hits;
  table_entry_t entry [IDS_PER_BANK];
  table_entry_t allocate_entry;

  // LOWEST FREE ID
  always_comb begin
    free_valid = 1'b0;
    free_id = '0;
    for (int i = IDS_PER_BANK - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_valid = 1'b1;
        free_id = LOCAL_ID_WIDTH'(i);
      end
    end
  end

  assign allocate_entry.set = allocate_set;
  assign allocate_entry.way = allocate_way;
  assign allocate_entry.install = allocate_install;
  assign allocate_entry.tag = allocate_tag;

  for (genvar i = 0; i < IDS_PER_BANK; i++) begin : g_entry
    logic lowest_free;
    logic entry_clk;
    table_entry_t value;

    assign lowest_free = free_valid & (free_id == LOCAL_ID_WIDTH'(i));

    // ENTRY
    // The lowest free entry is loaded for every request in B3, started or
    // not, so the gate enable does not wait for the outcome. Only busy
    // entries are ever read.
    clock_gate u_gate (
      .clk(clk),
      .enable(prepare & lowest_free),
      .reset(~reset_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= allocate_entry;
    end

    assign entry[i] = value;

    // FREE LIST
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        busy[i] <= 1'b0;
      end else if (allocate & lowest_free) begin
        busy[i] <= 1'b1;
      end else if (release_id & (release_local_id == LOCAL_ID_WIDTH'(i))) begin
        busy[i] <= 1'b0;
      end
    end

    // INSTALL IN FLIGHT
    assign hits[i] = busy[i] & entry[i].install & (entry[i].set == match_set) & (entry[i].tag == match_tag);
  end

  assign match = |hits;

  // COMPLETION LOOKUP
  assign lookup_set = entry[lookup_id].set;
  assign lookup_way = entry[lookup_id].way;

endmodule
