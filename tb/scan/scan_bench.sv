// Shifts a known pattern through every scan chain of one level and compares it at scan_out.
`timescale 1ns/1ps

module scan_bench;

  parameter int CHAINS = 2;
  parameter int LONGEST = 1024;             // longest expected chain, in flops

  localparam int PATTERN = 384;
  localparam int SEARCH = 16;               // lengths tried around a failing chain's own
  localparam int SHIFTS = LONGEST + PATTERN + SEARCH;
  localparam real HALF_PERIOD = 5.0;        // 100 MHz shift clock

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int parity [CHAINS];
  int output_bit [CHAINS];
  logic pattern [CHAINS][PATTERN];
  logic [1:0] observed [CHAINS][SHIFTS + 1];

  // DESIGN UNDER TEST
  // Both clocks pulse together in shift mode, and the resets stay inactive.
  `DUT_MODULE u_dut (
    .clk(clk),
`ifdef RING_CLOCK
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
`endif
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
`include "tied_inputs.svh"
  );

  // CHAIN TABLE
  // One line per chain in scan_in order: its length in flops, its inversion
  // parity and its scan_out bit.
  initial begin
    string table_file;
    int file;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_bench: error: no +chains=FILE");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("scan_bench: error: cannot open %s", table_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", length[chain], parity[chain], output_bit[chain]) != 3
          || length[chain] < 1 || length[chain] > LONGEST || output_bit[chain] < 0 || output_bit[chain] >= CHAINS) begin
        $display("scan_bench: error: line %0d of %s is not a length up to %0d, a parity and an output bit", chain + 1, table_file, LONGEST);
        $finish;
      end
    end
    $fclose(file);
  end

  // PATTERN
  // A run of zeros, a run of ones, alternating bits, then a pseudo-random
  // sequence seeded by the chain index, so that two crossed chains differ.
  initial begin
    logic [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h2545F491 ^ (31'(chain) * 31'd7919);
      for (int index = 0; index < PATTERN; index++) begin
        if (index < 32) begin
          pattern[chain][index] = 1'b0;
        end else if (index < 64) begin
          pattern[chain][index] = 1'b1;
        end else if (index < 128) begin
          pattern[chain][index] = index[0];
        end else begin
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
          pattern[chain][index] = lfsr[0];
        end
      end
    end
  end

  // SHIFT
  // The bit for edge n is applied half a cycle before it, and scan_out is
  // sampled half a cycle after it, when it holds the bit applied length
  // edges earlier.
  initial begin
    int failed;
    #1;
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shift <= PATTERN ? pattern[chain][shift - 1] : 1'b0;
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      ring_clk = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = $isunknown(scan_out[output_bit[chain]]) ? 2'b10 : {1'b0, scan_out[output_bit[chain]]};
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain)) begin
        failed++;
      end
    end
    $display("scan_bench: done, %0d shifts, %0d of %0d chains failed", SHIFTS, failed, CHAINS);
    $finish;
  end

  // CHECK
  // Mismatches of the pattern seen after a given number of shifts, with a
  // given parity. An unknown value counts as a mismatch.
  function automatic int mismatches(int chain, int delay, int inverted);
    int count = 0;
    for (int index = 0; index < PATTERN; index++) begin
      if (observed[chain][index + delay] !== {1'b0, pattern[chain][index] ^ inverted[0]}) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unknowns(int chain);
    int count = 0;
    for (int index = 0; index < PATTERN; index++) begin
      if (observed[chain][index + length[chain]][1]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit check_chain(int chain);
    int errors;
    int first;
    errors = mismatches(chain, length[chain], parity[chain]);
    if (errors == 0) begin
      $display("scan_bench: chain %0d length %0d parity %0d pass", chain, length[chain], parity[chain]);
      return 1'b1;
    end

    first = -1;
    for (int index = PATTERN - 1; index >= 0; index--) begin
      if (observed[chain][index + length[chain]] !== {1'b0, pattern[chain][index] ^ parity[chain][0]}) begin
        first = index;
      end
    end
    $display("scan_bench: chain %0d length %0d parity %0d fail: %0d of %0d bits wrong, %0d unknown, first wrong bit %0d",
      chain, length[chain], parity[chain], errors, PATTERN, unknowns(chain), first);

    // A chain that works at another length or parity is named as such.
    for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (delay >= 1 && delay + PATTERN <= SHIFTS && mismatches(chain, delay, inverted) == 0) begin
          $display("scan_bench: chain %0d shifts correctly with length %0d parity %0d", chain, delay, inverted);
        end
      end
    end
    return 1'b0;
  endfunction

endmodule
