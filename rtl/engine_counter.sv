// Acknowledgment counter and flags of one transaction.
module engine_counter
  import banting_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [COUNT_WIDTH-1:0] expected,
  input  logic [LANES-1:0]       lane_match,
  input  logic                   notice_match,
  input  logic                   sent_set,
  input  logic                   complete,
  output logic                   ready,
  output logic                   excess,
  output logic                   idle
);

  localparam int HIT_WIDTH = $clog2(LANES + 1);
  localparam int PAIRS = LANES / 2;

  logic [COUNT_WIDTH-1:0] count;
  logic                   active;
  logic                   sent;
  logic [PAIRS-1:0][1:0]  pair_hits;
  logic [HIT_WIDTH-1:0]   hits;
  logic                   no_notice;
  logic [COUNT_WIDTH:0]   remaining;
  logic                   borrow;
  logic                   drained;
  logic                   sent_next;

  // HITS THIS CYCLE
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign pair_hits[pair] = {1'b0, lane_match[2*pair]} + {1'b0, lane_match[2*pair+1]};
  end

  always_comb begin
    hits = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      hits = hits + HIT_WIDTH'(pair_hits[pair]);
    end
  end

  // The notice enters as the borrow of the subtraction.
  assign no_notice = ~notice_match;
  assign remaining = {1'b0, count} + ~(COUNT_WIDTH + 1)'(hits) + (COUNT_WIDTH + 1)'(no_notice);
  assign borrow = remaining[COUNT_WIDTH];
  assign drained = borrow | (remaining[COUNT_WIDTH-1:0] == '0);

  // ERRORS
  assign excess = active & borrow;
  assign idle = ~active & ((|lane_match) | notice_match);

  // COUNT
  // More hits than the count left hold it at zero, and the excess error reports them.
  always_ff @(posedge clk) begin
    if (start) begin
      count <= expected;
    end else if (borrow) begin
      count <= '0;
    end else begin
      count <= remaining[COUNT_WIDTH-1:0];
    end
  end

  // FLAGS
  assign sent_next = sent | sent_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      sent <= 1'b0;
      ready <= 1'b0;
    end else begin
      active <= start | (active & ~complete);
      sent <= ~start & sent_next;
      ready <= ~start & ~complete & (ready | (active & sent_next & drained));
    end
  end

endmodule
