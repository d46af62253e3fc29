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

  localparam int LOW_WIDTH = 4;                 // holds the eight lanes and the notice
  localparam int HIGH_WIDTH = COUNT_WIDTH - LOW_WIDTH;

  logic [COUNT_WIDTH-1:0] count;
  logic                   active;
  logic                   sent;
  logic [2:0][2:0]        triple;
  logic [2:0]             ones;
  logic [2:0]             twos;
  logic                   ones_carry;
  logic                   twos_sum;
  logic                   twos_carry;
  logic                   fours;
  logic [LOW_WIDTH-1:0]   hits;
  logic [LOW_WIDTH-1:0]   count_low;
  logic [HIGH_WIDTH-1:0]  count_high;
  logic                   high_zero;
  logic [HIGH_WIDTH-1:0]  high_less;
  logic                   below;
  logic                   reached;
  logic [LOW_WIDTH-1:0]   low_left;
  logic                   borrow;
  logic                   drained;
  logic [HIGH_WIDTH-1:0]  high_if_below;
  logic [HIGH_WIDTH-1:0]  high_if_not;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   sent_next;

  // HITS THIS CYCLE
  // The eight lanes and the notice are summed by a tree of full adders
  // rather than a chain, to keep the counter loop short.
  assign triple[0] = lane_match[2:0];
  assign triple[1] = lane_match[5:3];
  assign triple[2] = {notice_match, lane_match[7:6]};

  for (genvar group = 0; group < 3; group++) begin : g_group
    assign ones[group] = ^triple[group];
    assign twos[group] = (triple[group][0] & triple[group][1]) | (triple[group][0] & triple[group][2]) | (triple[group][1] & triple[group][2]);
  end

  assign hits[0] = ^ones;
  assign ones_carry = (ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
  assign twos_sum = ^twos;
  assign twos_carry = (twos[0] & twos[1]) | (twos[0] & twos[2]) | (twos[1] & twos[2]);
  assign hits[1] = ones_carry ^ twos_sum;
  assign fours = ones_carry & twos_sum;
  assign hits[2] = twos_carry ^ fours;
  assign hits[3] = twos_carry & fours;

  // COMPARE AND SUBTRACT
  // The hits reach only the low four bits. The high bits take the decrement
  // that is prepared from the count register, selected by the borrow.
  assign count_low = count[LOW_WIDTH-1:0];
  assign count_high = count[COUNT_WIDTH-1:LOW_WIDTH];
  assign high_zero = (count_high == '0);
  assign high_less = high_zero ? '0 : count_high - HIGH_WIDTH'(1);

  assign below = (count_low < hits);
  assign reached = (count_low <= hits);
  assign low_left = count_low - hits;

  assign borrow = high_zero & below;
  assign drained = high_zero & reached;

  // COUNT
  // More hits than the count left hold it at zero, and the excess error
  // reports them. A start wins over the hits, so it is folded into both high
  // choices ahead of the late select.
  assign high_if_below = start ? expected[COUNT_WIDTH-1:LOW_WIDTH] : high_less;
  assign high_if_not = start ? expected[COUNT_WIDTH-1:LOW_WIDTH] : count_high;
  assign count_next[COUNT_WIDTH-1:LOW_WIDTH] = below ? high_if_below : high_if_not;
  assign count_next[LOW_WIDTH-1:0] = start ? expected[LOW_WIDTH-1:0] : (borrow ? '0 : low_left);

  always_ff @(posedge clk) begin
    count <= count_next;
  end

  // ERRORS
  assign idle = ~active & ((|lane_match) | notice_match);

  // FLAGS
  // The excess flag is registered next to its compare, and the sticky bit
  // follows a cycle later.
  assign sent_next = sent | sent_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      sent <= 1'b0;
      ready <= 1'b0;
      excess <= 1'b0;
    end else begin
      active <= start | (active & ~complete);
      sent <= ~start & sent_next;
      ready <= ~start & ~complete & (ready | (active & sent_next & drained));
      excess <= active & borrow;
    end
  end

endmodule
