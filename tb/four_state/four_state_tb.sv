`timescale 1ns/1ps

module four_state_tb;

  // Minimum reset lengths, and the cycles after each reset falls in which
  // its ports may still be unknown
  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RESET_LAG = 5;
  localparam int RING_LAG = 3;

  // The bank's reset sweep ends at most 270 cycles after rst_n rises.
  localparam int CHECK_CYCLES = 400;
  localparam real RING_PHASE_NS = 1.37;

  // CLOCKS
  logic clk = 0;
  logic ring_clk = 0;

  always #0.5 clk = ~clk;

  initial begin
    #RING_PHASE_NS;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // IDLE INPUTS
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic req_valid = 0;
  logic [63:0] req_data = '0;
  logic resp_ready = 1;
  logic snoop_ready = 1;
  logic [7:0] ack_valid = '0;
  logic [127:0] ack_data = '0;
  logic [271:0] fill_in = '0;
  logic [7:0] ring_in = '0;
  logic scan_en = 0;
  logic [14:0] scan_in = '0;

  wire req_ready;
  wire resp_valid;
  wire [63:0] resp_data;
  wire snoop_valid;
  wire [63:0] snoop_data;
  wire [271:0] fill_out;
  wire [7:0] ring_out;
  wire [14:0] scan_out;

  banting_dir dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .resp_ready(resp_ready),
    .snoop_valid(snoop_valid),
    .snoop_data(snoop_data),
    .snoop_ready(snoop_ready),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .fill_in(fill_in),
    .fill_out(fill_out),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHECK
  // One flag per checked signal, so each unknown signal is reported once,
  // at its first unknown sample.
  int checks = 0;
  int unknown = 0;
  bit reported [64];

  task automatic check(input int index, input string name, input logic [63:0] value,
                       input string clock, input int cycle);
    checks++;
    if (^value === 1'bx) begin
      unknown++;
      if (!reported[index]) begin
        reported[index] = 1;
        $display("UNKNOWN %s = %0b in %s cycle %0d", name, value, clock, cycle);
      end
    end
  endtask

  // Core domain. Cycle n is the one after the n-th rising edge of clk, and
  // each sample is taken at its falling edge.
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle >= RESET_LAG) begin
      check(0, "req_ready", req_ready, "clk", cycle);
      check(1, "resp_valid", resp_valid, "clk", cycle);
      check(2, "snoop_valid", snoop_valid, "clk", cycle);
    end
    if (cycle > RESET_CYCLES) begin
      check(3, "scan_out", scan_out, "clk", cycle);
      check(4, "u_bank0.req_credit", dut.u_bank0.req_credit, "clk", cycle);
      check(5, "u_bank0.resp_valid", dut.u_bank0.resp_valid, "clk", cycle);
      check(6, "u_bank0.msg_valid", dut.u_bank0.msg_valid, "clk", cycle);
      check(7, "u_bank0.cmp_credit", dut.u_bank0.cmp_credit, "clk", cycle);
      check(8, "u_bank0.ready", dut.u_bank0.ready, "clk", cycle);
      check(9, "u_bank1.req_credit", dut.u_bank1.req_credit, "clk", cycle);
      check(10, "u_bank1.resp_valid", dut.u_bank1.resp_valid, "clk", cycle);
      check(11, "u_bank1.msg_valid", dut.u_bank1.msg_valid, "clk", cycle);
      check(12, "u_bank1.cmp_credit", dut.u_bank1.cmp_credit, "clk", cycle);
      check(13, "u_bank1.ready", dut.u_bank1.ready, "clk", cycle);
      check(14, "u_bank2.req_credit", dut.u_bank2.req_credit, "clk", cycle);
      check(15, "u_bank2.resp_valid", dut.u_bank2.resp_valid, "clk", cycle);
      check(16, "u_bank2.msg_valid", dut.u_bank2.msg_valid, "clk", cycle);
      check(17, "u_bank2.cmp_credit", dut.u_bank2.cmp_credit, "clk", cycle);
      check(18, "u_bank2.ready", dut.u_bank2.ready, "clk", cycle);
      check(19, "u_bank3.req_credit", dut.u_bank3.req_credit, "clk", cycle);
      check(20, "u_bank3.resp_valid", dut.u_bank3.resp_valid, "clk", cycle);
      check(21, "u_bank3.msg_valid", dut.u_bank3.msg_valid, "clk", cycle);
      check(22, "u_bank3.cmp_credit", dut.u_bank3.cmp_credit, "clk", cycle);
      check(23, "u_bank3.ready", dut.u_bank3.ready, "clk", cycle);
      check(24, "u_engine.snoop_credit", dut.u_engine.snoop_credit, "clk", cycle);
      check(25, "u_engine.cmp_valid", dut.u_engine.cmp_valid, "clk", cycle);
      check(26, "u_engine.resp_valid", dut.u_engine.resp_valid, "clk", cycle);
      check(27, "u_engine.snoop_valid", dut.u_engine.snoop_valid, "clk", cycle);
      check(28, "u_engine.error_excess", dut.u_engine.error_excess, "clk", cycle);
      check(29, "u_engine.error_idle", dut.u_engine.error_idle, "clk", cycle);
      check(31, "fill_out", ^fill_out, "clk", cycle);
    end
  end

  // Ring domain, counted the same way on ring_clk
  int ring_cycle = 0;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  always @(negedge ring_clk) begin
    if (ring_cycle >= RING_LAG) begin
      check(30, "ring_out", ring_out, "ring_clk", ring_cycle);
    end
  end

  // The response and snoop data are only reported. Their flops have no
  // reset, so each bus stays unknown until its first beat, while its valid is
  // low. The fill bus has no reset either, but its idle input makes it known.
  int data_unknown [2];

  always @(negedge clk) begin
    if (cycle > RESET_CYCLES) begin
      if (^resp_data === 1'bx) data_unknown[0]++;
      if (^snoop_data === 1'bx) data_unknown[1]++;
    end
  end

  // The first cycle in which every bank has finished its reset sweep, to show
  // that the checks run past it
  int sweep_end = -1;

  always @(negedge clk) begin
    if (rst_n && sweep_end < 0 && {dut.u_bank3.ready, dut.u_bank2.ready, dut.u_bank1.ready, dut.u_bank0.ready} === 4'hf) begin
      sweep_end = cycle;
    end
  end

  // RESETS
  // Both resets are low from power-up. Each rises half a cycle after the
  // rising edge that completes its minimum length.
  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    $display("rst_n rises after %0d clk cycles at %0t", RESET_CYCLES, $realtime);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    $display("ring_rst_n rises after %0d ring_clk cycles at %0t", RING_RESET_CYCLES, $realtime);
  end

  // END
  initial begin
    wait (rst_n && ring_rst_n);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    $display("banks ready in clk cycle %0d, checks to clk cycle %0d and ring_clk cycle %0d", sweep_end, cycle, ring_cycle);
    $display("unknown samples after rst_n rose, not checked: resp_data %0d, snoop_data %0d",
      data_unknown[0], data_unknown[1]);
    $display("FOUR-STATE END checks %0d unknown %0d sweep_end %0d", checks, unknown, sweep_end);
    $finish;
  end

endmodule
