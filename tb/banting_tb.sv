`timescale 1ns/1ps

// SENT QUEUE CLOCK GATES
// The probes look inside the engine, which the bench itself may not do, so
// only the gate-check bench binds them (tb/sent_queue_binds.sv). They are
// bound by module name and read no hierarchical name, so they find the sent
// queue in the RTL and in the flattened netlists of the mutant runs alike.
// The gate cell is probed rather than its wrapper, because only the cell
// survives flattening.
package sent_queue_watch;
  event sample;
  bit high_phase = 0;
  bit armed = 0;
  bit quiet = 0;

  int queues = 0;                // RTL sent queues
  int engines = 0;
  int gates = 0;
  bit engine_push = 0;
  bit engine_reset_n = 0;

  longint quiet_cycles = 0;
  longint pulses = 0;
  int faults = 0;

  function automatic bit names_sent_queue(string path);
    string part;
    part = "u_sent_queue";
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void fault(string path, string message);
    faults++;
    if (faults <= 10) begin
      $display("[%0t] ERROR sent queue gate %s: %s", $time, path, message);
    end
  endfunction
endpackage

module sent_queue_gate_probe (
  input logic ENA,
  input logic GCLK
);
  string path;
  logic enable_latched = 0;

  initial begin
    path = $sformatf("%m");
    if (sent_queue_watch::names_sent_queue(path)) begin
      sent_queue_watch::gates++;
      forever begin
        @(sent_queue_watch::sample);
        if (sent_queue_watch::high_phase) begin
          if (sent_queue_watch::armed && GCLK !== enable_latched) begin
            sent_queue_watch::fault(path, $sformatf("gated clock %b after a cycle with the enable at %b", GCLK,
                                                    enable_latched));
          end
          if (sent_queue_watch::armed && enable_latched) begin
            sent_queue_watch::pulses++;
          end
        end
        else begin
          if (sent_queue_watch::armed && GCLK !== 1'b0) begin
            sent_queue_watch::fault(path, "gated clock high while the clock is low");
          end
          if (sent_queue_watch::quiet && ENA !== 1'b0) begin
            sent_queue_watch::fault(path, "enable high in a cycle without a write, outside reset");
          end
          enable_latched = ENA;
        end
      end
    end
  end
endmodule

// The queue takes a write in each cycle in which the engine hands a snoop beat
// to the fence.
module sent_queue_port_probe (
  input logic snoop_valid,
  input logic rst_n
);
  initial begin
    sent_queue_watch::engines++;
  end

  always @(snoop_valid or rst_n) begin
    sent_queue_watch::engine_push = snoop_valid;
    sent_queue_watch::engine_reset_n = rst_n;
  end
endmodule

module sent_queue_marker;
  initial begin
    sent_queue_watch::queues++;
  end
endmodule

module banting_tb;
  import banting_pkg::*;
  import directory_model::*;
  import core_agents::*;

  // Each reset acts through two synchronizer flops, and rst_n then through
  // the reset pipeline and the port registers, so the ports may still move
  // for this many cycles after a reset falls.
  localparam int RESET_LAG = 5;
  localparam int RING_LAG = 3;
  localparam int SWEEP_LIMIT = 270;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS = 1.37;
  localparam int COMPLETION_CYCLES = 6;          // last lane acknowledgment to the grant, uncontended
  localparam int COMPLETION_GAP = 4;             // cycles between completions that must not contend

  // CLOCKS
  // A stopped clock is held low and skips whole periods, so it comes back on
  // its own edge grid.
  real period_ns = 1.0;
  logic clk = 0;
  logic ring_clk = 0;
  bit clk_running = 1;
  bit ring_clk_running = 1;
  bit clk_phase = 0;
  bit ring_clk_phase = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_phase = ~clk_phase;
      clk = clk_phase & clk_running;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk_phase = ~ring_clk_phase;
      ring_clk = ring_clk_phase & ring_clk_running;
    end
  end

  // DEVICE UNDER TEST
  logic rst_n = 0;
  logic req_valid = 0;
  logic [63:0] req_data = '0;
  logic req_ready;
  logic resp_valid;
  logic [63:0] resp_data;
  logic resp_ready = 1;
  logic snoop_valid;
  logic [63:0] snoop_data;
  logic snoop_ready = 1;
  logic [7:0] ack_valid = '0;
  logic [127:0] ack_data = '0;
  logic [FILL_WIDTH-1:0] fill_in = '0;
  logic [FILL_WIDTH-1:0] fill_out;
  logic ring_rst_n = 0;
  logic [7:0] ring_in = '0;
  logic [7:0] ring_out;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  // BENCH STATE
  directory_scoreboard board;
  core_cluster cores;
  string test_name;
  int seed;
  bit trace;
  int errors;
  longint cycle;
  longint cycle_limit;
  event monitor_done;
  event ring_done;

  request_packet_t offers [$];
  int pool [$];
  bit traffic_on;
  int traffic_percent;
  int reserved_percent;
  int resp_mode;
  int snoop_mode;
  bit junk_acks;
  bit junk_requests;

  // reset bookkeeping, in cycles of each clock
  logic rst_n_target = 0;
  logic ring_rst_n_target = 0;
  bit first_access_wanted;
  bit snoop_opposite;
  bit core_reset;
  longint reset_fall;
  longint reset_rise;
  bit ring_reset;
  longint ring_fall;
  longint ring_rise;

  // port bookkeeping
  bit resp_pending;
  logic [63:0] resp_hold;
  longint resp_start;
  bit snoop_pending;
  logic [63:0] snoop_hold;
  longint accepted;
  longint accept_seen [int];
  longint snoop_seen [int];
  longint snoop_target_seen [int];
  logic [6:0] snoop_target_id [int];
  logic [6:0] snoop_id [int];
  logic [FILL_WIDTH-1:0] fill_history [4];
  longint fill_marker_cycle;
  logic [FILL_WIDTH-1:0] fill_marker;
  int fill_latency;

  // workload phase figures
  bit phase_on;
  longint phase_snoops;
  longint phase_first_accept;
  longint phase_last_accept;
  longint phase_accepts;
  longint phase_first_ack;
  longint phase_last_ack;
  longint phase_acks;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("[%0d] ERROR %s: %s", cycle, test_name, message);
    end
  endfunction

  function automatic int make_line(int bank, int set, int tag);
    return (tag << 10) | (set << 2) | bank;
  endfunction

  function automatic logic [FILL_WIDTH-1:0] random_fill();
    logic [FILL_WIDTH-1:0] value;
    for (int i = 0; i < FILL_WIDTH; i += 32) begin
      value[i +: 16] = 16'($urandom);
      if (i + 16 < FILL_WIDTH) begin
        value[i + 16 +: 16] = 16'($urandom);
      end
    end
    return value;
  endfunction

  function automatic logic ready_value(int mode, logic previous);
    case (mode)
      1: return $urandom_range(99) < 70;
      2: return ~previous;
      3: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // REQUESTS FROM THE CORES
  function automatic bit send(int core, int line, logic [2:0] op);
    request_packet_t packet;
    if (!cores.issue(core, line, op, packet)) begin
      return 0;
    end
    packet.reserved = 21'($urandom);
    offers.push_back(packet);
    return 1;
  endfunction

  function automatic void random_request();
    for (int attempt = 0; attempt < 4; attempt++) begin
      int core;
      int line;
      int roll;
      logic [2:0] op;
      core = $urandom_range(CORES - 1);
      line = pool[$urandom_range(pool.size() - 1)];
      roll = $urandom_range(99);
      if (roll < reserved_percent) begin
        op = 3'(5 + $urandom_range(2));
      end
      else if (cores.holds_line(core, line)) begin
        op = roll < 45 ? OP_UPGRADE : (roll < 75 ? OP_EVICT_NOTICE : OP_WRITEBACK);
      end
      else begin
        op = roll < 55 ? OP_READ_SHARED : (roll < 90 ? OP_READ_EXCLUSIVE : OP_UPGRADE);
      end
      if (send(core, line, op)) begin
        return;
      end
    end
  endfunction

  // SENT QUEUE GATE SAMPLING
  // The probes are sampled a quarter period after each clock edge, where every
  // zero-delay update of the edge has settled. The engine registers its reset
  // input once more, so its gates leave reset one cycle after its rst_n pin.
  logic [1:0] engine_reset_history = '0;
  bit engine_reset_seen = 0;

  always @(posedge clk) begin
    #(period_ns / 4.0);
    sent_queue_watch::high_phase = 1;
    sent_queue_watch::armed = cycle > RESET_LAG;
    -> sent_queue_watch::sample;
  end

  always @(negedge clk) begin
    #(period_ns / 4.0);
    engine_reset_history = {engine_reset_history[0], sent_queue_watch::engine_reset_n};
    if (engine_reset_history == 2'b00) begin
      engine_reset_seen = 1;
    end
    sent_queue_watch::high_phase = 0;
    sent_queue_watch::quiet = sent_queue_watch::engines > 0 && engine_reset_seen && engine_reset_history == 2'b11
                              && !sent_queue_watch::engine_push;
    if (sent_queue_watch::quiet) begin
      sent_queue_watch::quiet_cycles++;
    end
    -> sent_queue_watch::sample;
  end

  // Only a build with the RTL sent queue is held to finding every gate. A
  // netlist may rename or resize the cells, so its run says what it left
  // unchecked instead.
  task automatic report_sent_queue_gates();
    int expected;
    expected = sent_queue_watch::queues * SNOOP_PATH_CREDITS;
    errors += sent_queue_watch::faults;
    if (sent_queue_watch::queues > 0 && (sent_queue_watch::gates != expected || sent_queue_watch::engines == 0
                                         || sent_queue_watch::quiet_cycles == 0 || sent_queue_watch::pulses == 0)) begin
      fail($sformatf("sent queue gate check could not run: %0d of %0d gates, %0d engines, %0d cycles without a write, %0d pulses",
                     sent_queue_watch::gates, expected, sent_queue_watch::engines, sent_queue_watch::quiet_cycles,
                     sent_queue_watch::pulses));
    end
    if (sent_queue_watch::gates == 0) begin
      $display("sent queue clock gates: not checked, no gate probe is bound in this build");
    end
    else if (sent_queue_watch::engines == 0) begin
      $display("sent queue clock gates: %0d gates, %0d pulses checked against the clock, %0d faults; enables not checked, this design has no engine ports",
               sent_queue_watch::gates, sent_queue_watch::pulses, sent_queue_watch::faults);
    end
    else begin
      $display("sent queue clock gates: %0d gates, %0d cycles without a write outside reset, %0d pulses checked against the clock, %0d faults",
               sent_queue_watch::gates, sent_queue_watch::quiet_cycles, sent_queue_watch::pulses, sent_queue_watch::faults);
    end
  endtask

  // CORE CLOCK MONITOR AND DRIVERS
  always @(posedge clk) begin
    longint c;
    bit taken;
    logic [7:0] lanes_valid;
    logic [127:0] lanes_data;
    bit first_access;
    request_packet_t first_packet;
    logic next_resp_ready;
    logic next_snoop_ready;
    c = cycle;
    if (c >= cycle_limit) begin
      $display("[%0d] watchdog: %s ran past %0d cycles", c, test_name, cycle_limit);
      board.report_leftovers();
      $display("BENCH FAIL");
      $finish;
    end

    // CORE RESET WINDOW
    if (core_reset && c >= reset_fall + RESET_LAG) begin
      if (resp_valid || snoop_valid) begin
        fail($sformatf("resp_valid %0d snoop_valid %0d during the core reset (rst_n fell in cycle %0d, rose in %0d)",
                       resp_valid, snoop_valid, reset_fall, reset_rise));
      end
      if (req_ready) begin
        if (reset_rise >= 0 && c >= reset_rise) begin
          core_reset = 0;
          if (c - reset_rise > SWEEP_LIMIT) begin
            fail($sformatf("req_ready rose %0d cycles after rst_n", c - reset_rise));
          end
        end
        else begin
          fail("req_ready high during the core reset");
        end
      end
    end
    if (core_reset && reset_rise >= 0 && c > reset_rise + SWEEP_LIMIT) begin
      core_reset = 0;
    end

    // REQUEST PORT
    taken = req_valid && req_ready;
    if (taken && !core_reset) begin
      request_packet_t packet;
      packet = req_data;
      board.accept_request(packet, c);
      accept_seen[cores.record_key(packet.core, make_line(packet.bank, packet.set, packet.line_tag))] = c;
      accepted++;
      if (trace) begin
        $display("[%0d] request %h", c, req_data);
      end
      if (phase_on) begin
        if (phase_accepts == 0) begin
          phase_first_accept = c;
        end
        phase_last_accept = c;
        phase_accepts++;
      end
    end

    // RESPONSE PORT
    if (core_reset) begin
      resp_pending = 0;
      snoop_pending = 0;
    end
    else begin
      if (resp_valid) begin
        if (!resp_pending) begin
          resp_start = c;
        end
        else if (resp_data != resp_hold) begin
          fail($sformatf("resp_data changed from %h to %h before its transfer", resp_hold, resp_data));
        end
        if (resp_ready) begin
          board.observe_response(resp_data, c, resp_start);
          if (trace) begin
            $display("[%0d] response %h", c, resp_data);
          end
          cores.push_response(resp_data, c);
          resp_pending = 0;
        end
        else begin
          resp_pending = 1;
          resp_hold = resp_data;
        end
      end
      else if (resp_pending) begin
        fail("resp_valid fell before its transfer");
        resp_pending = 0;
      end

      // SNOOP PORT
      if (snoop_valid) begin
        if (snoop_pending && snoop_data != snoop_hold) begin
          fail($sformatf("snoop_data changed from %h to %h before its transfer", snoop_hold, snoop_data));
        end
        if (snoop_ready) begin
          snoop_packet_t packet;
          packet = snoop_data;
          board.observe_snoop(packet, c);
          if (trace) begin
            $display("[%0d] snoop %h", c, snoop_data);
          end
          cores.push_snoop(packet, c);
          snoop_seen[{6'd0, packet.line_tag, packet.set, packet.bank}] = c;
          snoop_id[{6'd0, packet.line_tag, packet.set, packet.bank}] = packet.txn_id;
          if (packet.kind == SNOOP_DIRECTED) begin
            snoop_target_seen[cores.record_key(packet.target, {6'd0, packet.line_tag, packet.set, packet.bank})] = c;
            snoop_target_id[cores.record_key(packet.target, {6'd0, packet.line_tag, packet.set, packet.bank})] = packet.txn_id;
          end
          if (phase_on) begin
            phase_snoops++;
          end
          snoop_pending = 0;
        end
        else begin
          snoop_pending = 1;
          snoop_hold = snoop_data;
        end
      end
      else if (snoop_pending) begin
        fail("snoop_valid fell before its transfer");
        snoop_pending = 0;
      end

      // ACKNOWLEDGMENT LANES
      for (int i = 0; i < LANES; i++) begin
        if (ack_valid[i]) begin
          ack_lane_t lane;
          lane = ack_data[16 * i +: 16];
          board.observe_ack(lane.txn_id, lane.core, c);
          if (phase_on) begin
            if (phase_acks == 0) begin
              phase_first_ack = c;
            end
            phase_last_ack = c;
            phase_acks++;
          end
        end
      end
    end

    // FILL BUS
    if (c >= 2 && fill_out !== fill_history[(c - 2) % 4]) begin
      fail($sformatf("fill_out differs from fill_in two cycles earlier (bits %h)", fill_out ^ fill_history[(c - 2) % 4]));
    end
    if (fill_marker_cycle >= 0 && fill_latency < 0 && c > fill_marker_cycle && fill_out === fill_marker) begin
      fill_latency = int'(c - fill_marker_cycle);
    end

    board.progress(c);
    cores.deliver(c);

    // NEXT CYCLE
    // A reset starts with the directory and every core emptied; the network
    // drains, so nothing sent before it is delivered after it.
    first_access = 0;
    if (rst_n_target != rst_n) begin
      rst_n <= rst_n_target;
      board.reset();
      cores.forget();
      if (!rst_n_target) begin
        core_reset = 1;
        reset_fall = c + 1;
        reset_rise = -1;
        offers.delete();
        traffic_on = 0;
      end
      else begin
        reset_rise = c + 1;
        junk_acks = 0;
        junk_requests = 0;
        if (first_access_wanted) begin
          first_access = cores.issue(1, make_line(0, 3, 16'h77), OP_READ_SHARED, first_packet);
        end
      end
    end
    // Writebacks that cores send the moment a grant arrives go first
    while (cores.releases.size() > 0) begin
      offers.push_front(cores.releases.pop_back());
    end
    if (traffic_on && !core_reset && offers.size() < 2 && $urandom_range(99) < traffic_percent) begin
      random_request();
    end
    if (first_access) begin
      req_valid <= 1;
      req_data <= first_packet;
    end
    else if (core_reset && (!rst_n_target || reset_rise == c + 1)) begin
      req_valid <= junk_requests;
      req_data <= {$urandom, $urandom};
    end
    else if (taken || !req_valid) begin
      if (offers.size() > 0) begin
        req_valid <= 1;
        req_data <= offers.pop_front();
      end
      else begin
        req_valid <= 0;
        req_data <= {$urandom, $urandom} & 64'h0000_07ff_ffff_ffff;
      end
    end
    next_resp_ready = ready_value(resp_mode, resp_ready);
    next_snoop_ready = ready_value(snoop_mode, snoop_ready);
    if (snoop_opposite) begin
      next_snoop_ready = ~next_resp_ready;
      snoop_opposite = 0;
    end
    resp_ready <= next_resp_ready;
    snoop_ready <= next_snoop_ready;
    if (core_reset) begin
      lanes_valid = junk_acks ? 8'($urandom) : 8'd0;
      lanes_data = {$urandom, $urandom, $urandom, $urandom};
    end
    else begin
      cores.take_acks(c + 1, lanes_valid, lanes_data);
    end
    ack_valid <= lanes_valid;
    ack_data <= lanes_data;
    fill_history[(c + 1) % 4] = fill_marker_cycle == c + 1 ? fill_marker : random_fill();
    fill_in <= fill_history[(c + 1) % 4];
    scan_in <= SCAN_CHAINS'($urandom);
    cycle = c + 1;
    -> monitor_done;
  end

  task automatic tick(int count);
    repeat (count) @(monitor_done);
  endtask

  // RING MONITOR AND DRIVER
  longint ring_cycle;
  logic [7:0] ring_queue [$];
  logic [7:0] rx_frames [$][4];
  int rx_count;
  int in_position;
  bit in_target;
  int out_position;
  logic [7:0] out_frame [4];
  bit predict_known [4];
  bit predict_free [4];
  logic [7:0] predict_value [4];
  bit ring_idle_noise;

  always @(posedge ring_clk) begin
    longint rc;
    logic [7:0] byte_in;
    bit ignore_input;
    bit zero_output;
    bit skip_output;
    rc = ring_cycle;
    if (rc >= cycle_limit) begin
      $display("[%0d] watchdog: %s ran past %0d ring cycles", cycle, test_name, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
    byte_in = ring_in;
    ignore_input = ring_reset && rc >= ring_fall && (ring_rise < 0 || rc < ring_rise + 2);
    zero_output = ring_reset && rc >= ring_fall + RING_LAG && (ring_rise < 0 || rc < ring_rise + 3);
    skip_output = ring_reset && rc >= ring_fall && rc < ring_fall + RING_LAG;

    // OUTPUT CHECK
    if (zero_output) begin
      if (ring_out !== 8'h00) begin
        fail($sformatf("ring_out %h during the ring reset (ring cycle %0d, reset %0d to %0d)", ring_out, rc, ring_fall,
                       ring_rise));
      end
    end
    else if (!skip_output && predict_known[rc % 4] && !predict_free[rc % 4] && ring_out !== predict_value[rc % 4]) begin
      fail($sformatf("ring_out %h, expected %h (ring cycle %0d)", ring_out, predict_value[rc % 4], rc));
    end

    // FRAMES RETURNING
    if (zero_output || skip_output) begin
      out_position = 0;
    end
    else if (out_position == 0) begin
      if (ring_out[7]) begin
        out_frame[0] = ring_out;
        out_position = 1;
      end
    end
    else begin
      out_frame[out_position] = ring_out;
      out_position = (out_position + 1) % 4;
      if (out_position == 0) begin
        rx_frames.push_back(out_frame);
        rx_count++;
      end
    end

    // PREDICTION OF THE NEXT BYTE OUT
    predict_known[(rc + 1) % 4] = !ignore_input && !skip_output && !(ring_reset && rc < ring_fall);
    predict_free[(rc + 1) % 4] = 0;
    predict_value[(rc + 1) % 4] = byte_in;
    if (ignore_input) begin
      in_position = 0;
    end
    else if (in_position == 0) begin
      if (byte_in[7]) begin
        in_target = byte_in[5:0] == 6'd0;
        if (byte_in[5:0] == 6'd0) begin
          predict_value[(rc + 1) % 4] = {byte_in[7:6], RING_HOP_ANSWERED};
        end
        else if (byte_in[5:0] != RING_HOP_ANSWERED) begin
          predict_value[(rc + 1) % 4] = {byte_in[7:6], byte_in[5:0] - 6'd1};
        end
        in_position = 1;
      end
    end
    else begin
      predict_free[(rc + 1) % 4] = in_target && in_position >= 2;
      in_position = (in_position + 1) % 4;
    end

    // NEXT BYTE IN
    if (ring_rst_n_target != ring_rst_n) begin
      ring_rst_n <= ring_rst_n_target;
      if (!ring_rst_n_target) begin
        ring_reset = 1;
        ring_fall = rc + 1;
        ring_rise = -1;
      end
      else begin
        ring_rise = rc + 1;
      end
    end
    if (ring_queue.size() > 0) begin
      ring_in <= ring_queue.pop_front();
    end
    else begin
      ring_in <= ring_idle_noise ? 8'($urandom_range(127)) : 8'h00;
    end
    ring_cycle = rc + 1;
    -> ring_done;
  end

  task automatic ring_tick(int count);
    repeat (count) @(ring_done);
  endtask

  // One frame to this node (hop 0) or past it; lost when nothing returns
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                            output logic [7:0] frame [4], output bit lost);
    int count_before;
    int waited;
    while (ring_queue.size() > 0) begin
      ring_tick(1);
    end
    count_before = rx_count;
    ring_queue.push_back(command);
    ring_queue.push_back(address);
    ring_queue.push_back(data);
    ring_queue.push_back(8'h00);
    waited = 0;
    while (rx_count == count_before && waited < 24) begin
      ring_tick(1);
      waited++;
    end
    lost = rx_count == count_before;
    frame = '{default: 8'h00};
    if (!lost) begin
      frame = rx_frames[rx_frames.size() - 1];
      if (frame[1] !== address) begin
        fail($sformatf("ring frame returned address %h for %h", frame[1], address));
      end
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data, output logic [7:0] result);
    logic [7:0] frame [4];
    bit lost;
    ring_frame(8'h80, address, 8'h5A, frame, lost);
    if (lost) begin
      fail($sformatf("ring read of %h never returned", address));
    end
    else if (frame[0] !== {2'b10, RING_HOP_ANSWERED}) begin
      fail($sformatf("ring read of %h returned command %h", address, frame[0]));
    end
    data = frame[2];
    result = frame[3];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data, output logic [7:0] result);
    logic [7:0] frame [4];
    bit lost;
    ring_frame(8'hC0, address, data, frame, lost);
    if (lost) begin
      fail($sformatf("ring write of %h never returned", address));
    end
    else if (frame[0] !== {2'b11, RING_HOP_ANSWERED}) begin
      fail($sformatf("ring write of %h returned command %h", address, frame[0]));
    end
    result = frame[3];
    if (!lost && frame[2] !== data) begin
      fail($sformatf("ring write of %h to %h returned data %h with result %h", data, address, frame[2], result));
    end
  endtask

  // Repeats a write that finds the ring side busy
  task automatic ring_write_done(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] result;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_write(address, data, result);
      if (result == RING_RESULT_OK) begin
        return;
      end
      if (result != RING_RESULT_BUSY) begin
        fail($sformatf("ring write of %h to %h: result %h", data, address, result));
        return;
      end
    end
    fail($sformatf("ring write of %h to %h busy for 20 attempts", data, address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] value, input string what);
    logic [7:0] data;
    logic [7:0] result;
    ring_read(address, data, result);
    if (result !== RING_RESULT_OK || data !== value) begin
      fail($sformatf("%s: register %h reads %h result %h, expected %h", what, address, data, result, value));
    end
  endtask

  // Waits past the 40 ns age of the ring copy, then checks STATUS
  task automatic expect_status(input string what);
    logic [7:0] value;
    tick(60);
    ring_tick(2);
    value = {5'd0, board.idle_error, board.excess_error, 1'b1};
    expect_register(RING_ADDR_STATUS, value, what);
  endtask

  // RESETS
  // The monitors drive the resets; each task returns once the new level is
  // on the pin
  task automatic core_reset_begin();
    rst_n_target = 0;
    @(monitor_done);
  endtask

  task automatic core_reset_end(input bit first_access);
    first_access_wanted = first_access;
    rst_n_target = 1;
    @(monitor_done);
  endtask

  task automatic core_reset_pulse(input int length, input bit first_access);
    core_reset_begin();
    tick(length - 1);
    core_reset_end(first_access);
  endtask

  task automatic ring_reset_begin();
    ring_rst_n_target = 0;
    @(ring_done);
  endtask

  task automatic ring_reset_end();
    ring_rst_n_target = 1;
    @(ring_done);
  endtask

  task automatic wait_sweep();
    int waited;
    waited = 0;
    while (core_reset && waited < SWEEP_LIMIT + 40) begin
      tick(1);
      waited++;
    end
  endtask

  // Waits for the sweep, which must end with req_ready high
  task automatic expect_ready(input string what);
    while (!req_ready && cycle <= reset_rise + SWEEP_LIMIT) begin
      tick(1);
    end
    if (!req_ready) begin
      fail($sformatf("%s: req_ready low %0d cycles after rst_n rose", what, cycle - reset_rise));
    end
    wait_sweep();
  endtask

  // Waits until the ring node serves frames again
  task automatic wait_ring_ready();
    while (ring_reset && ring_rise >= 0 && ring_cycle < ring_rise + 3) begin
      ring_tick(1);
    end
    ring_reset = 0;
  endtask

  // QUIESCENCE
  task automatic wait_quiet(input int limit, input string what);
    int waited;
    traffic_on = 0;
    waited = 0;
    while (waited < limit && !(offers.size() == 0 && !req_valid && board.drained() && cores.idle())) begin
      tick(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not quiet after %0d cycles (offers %0d, cores idle %0d, outstanding %0d)", what, limit,
                     offers.size(), cores.idle(), cores.outstanding));
      board.report_leftovers();
    end
    tick(2);
  endtask

  // The directory against what the cores hold
  task automatic check_truth(input string what);
    int mismatches;
    mismatches = 0;
    foreach (cores.touched[line]) begin
      way_t way;
      int holders;
      bit wrong;
      way = board.lookup(line);
      holders = cores.holder_count(line);
      wrong = 0;
      case (way.state)
        STATE_INVALID: wrong = holders != 0;
        STATE_SHARED_ONE: wrong = holders != 1 || cores.held_kind(way.owner, line) != HELD_SHARED;
        STATE_EXCLUSIVE: wrong = holders != 1 || cores.held_kind(way.owner, line) != HELD_EXCLUSIVE;
        STATE_SHARED_MANY: wrong = holders != int'(way.count);
        default: wrong = 1;
      endcase
      if (wrong) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("%s: line %s state %0d owner %0d count %0d, but %0d cores hold it", what, line_name(line),
                         way.state, way.owner, way.count, holders));
        end
      end
    end
  endtask

  task automatic settle(input string what);
    wait_quiet(6000, what);
    check_truth(what);
  endtask

  // Waits for a snoop of a line at the port after a given cycle
  task automatic wait_snoop(input int line, input longint since, input int limit, input string what);
    int waited;
    waited = 0;
    while (!(snoop_seen.exists(line) && snoop_seen[line] >= since) && waited < limit) begin
      tick(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: no snoop of %s", what, line_name(line)));
    end
  endtask

  task automatic wait_response(input int core, input int line, input longint since, input int limit, input string what);
    int waited;
    int key;
    key = cores.record_key(core, line);
    waited = 0;
    while (!(cores.last_response_cycle.exists(key) && cores.last_response_cycle[key] >= since) && waited < limit) begin
      tick(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: core %0d got no response for %s", what, core, line_name(line)));
    end
  endtask

  function automatic logic [2:0] last_op(int core, int line);
    int key;
    key = cores.record_key(core, line);
    return cores.last_response.exists(key) ? cores.last_response[key] : 3'd7;
  endfunction

  // Port cycle of the last response to a core for a line, or -1
  function automatic longint response_cycle(int core, int line);
    int key;
    key = cores.record_key(core, line);
    return cores.port_cycle.exists(key) ? cores.port_cycle[key] : -1;
  endfunction

  // Port cycle of the last directed invalidation of a core for a line, or -1
  function automatic longint invalidation_cycle(int core, int line);
    int key;
    key = cores.record_key(core, line);
    return snoop_target_seen.exists(key) ? snoop_target_seen[key] : -1;
  endfunction

  function automatic longint accept_cycle(int core, int line);
    int key;
    key = cores.record_key(core, line);
    return accept_seen.exists(key) ? accept_seen[key] : -1;
  endfunction

  // Sends and waits for the response, uncontended
  task automatic request(input int core, input int line, input logic [2:0] op, input logic [2:0] expected,
                         input string what);
    longint since;
    since = cycle;
    if (!send(core, line, op)) begin
      fail($sformatf("%s: core %0d may not send op %0d for %s", what, core, op, line_name(line)));
      return;
    end
    if (op == OP_EVICT_NOTICE) begin
      tick(20);
      return;
    end
    wait_response(core, line, since, 400, what);
    if (last_op(core, line) != expected) begin
      fail($sformatf("%s: core %0d op %0d on %s got %0d, expected %0d", what, core, op, line_name(line),
                     last_op(core, line), expected));
    end
  endtask

  task automatic start_traffic(input int percent);
    traffic_percent = percent;
    traffic_on = 1;
  endtask

  function automatic void make_pool(int sets_per_bank, int tags, int first_set);
    pool.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < sets_per_bank; s++) begin
        for (int t = 0; t < tags; t++) begin
          pool.push_back(make_line(b, first_set + s, 16'h40 + t));
        end
      end
    end
  endfunction

  // TESTS
  // A request that a core has sent but the network has not yet delivered
  function automatic request_packet_t prepare(int core, int line, logic [2:0] op);
    request_packet_t packet;
    if (!cores.issue(core, line, op, packet)) begin
      fail($sformatf("core %0d may not send op %0d for %s", core, op, line_name(line)));
    end
    return packet;
  endfunction

  // Resends a request that got retry until it is granted
  task automatic request_until_granted(input int core, input int line, input logic [2:0] op, input logic [2:0] expected,
                                       input string what);
    for (int attempt = 0; attempt < 20; attempt++) begin
      longint since;
      since = cycle;
      if (!send(core, line, op)) begin
        fail($sformatf("%s: core %0d may not send op %0d for %s", what, core, op, line_name(line)));
        return;
      end
      wait_response(core, line, since, 2000, what);
      if (last_op(core, line) == expected) begin
        return;
      end
      if (last_op(core, line) != RESP_RETRY) begin
        fail($sformatf("%s: core %0d op %0d on %s got %0d", what, core, op, line_name(line), last_op(core, line)));
        return;
      end
      tick(10);
    end
    fail($sformatf("%s: core %0d op %0d on %s retried 20 times", what, core, op, line_name(line)));
  endtask

  // WORKLOAD
  function automatic int workload_line(int i);
    return make_line(i % BANKS, 128 + (i / BANKS) % 128, 16'h200 + i / 512);
  endfunction

  task automatic test_workload();
    int lines;
    real request_rate;
    real ack_rate;

    // MIXED TRAFFIC
    make_pool(4, 12, 0);
    reserved_percent = 1;
    cores.delivery_jitter = 2;
    cores.ack_jitter = 2;
    start_traffic(90);
    tick(1500);
    settle("mixed traffic");
    reserved_percent = 0;
    cores.delivery_jitter = 0;
    cores.ack_jitter = 0;

    // LINES THAT EIGHT CORES SHARE
    lines = 512;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < lines; i++) begin
        if (!send((i + 8 * k) % CORES, workload_line(i), OP_READ_SHARED)) begin
          fail($sformatf("sharing phase: core %0d refused", (i + 8 * k) % CORES));
        end
      end
    end
    settle("sharing phase");

    // SUSTAINED INVALIDATIONS
    for (int i = 0; i < lines; i++) begin
      if (i % 2 == 0) begin
        void'(send(i % CORES, workload_line(i), OP_UPGRADE));
      end
      else begin
        void'(send((i + 1) % CORES, workload_line(i), OP_READ_EXCLUSIVE));
      end
    end
    // The network queues acknowledgments until 12 cycles of them wait, so
    // the lanes stay full through the startup bubbles of the snoop port.
    phase_accepts = 0;
    phase_acks = 0;
    phase_snoops = 0;
    cores.ack_backlog = 12 * LANES;
    phase_on = 1;
    wait_quiet(6000, "sustained phase");
    phase_on = 0;
    cores.ack_backlog = 0;
    check_truth("sustained phase");
    request_rate = real'(phase_accepts) / real'(phase_last_accept - phase_first_accept + 1);
    ack_rate = real'(phase_acks) / real'(phase_last_ack - phase_first_ack + 1);
    $display("sustained phase: %0d requests in cycles %0d to %0d, %0d snoops, %0d lane acknowledgments in cycles %0d to %0d",
             phase_accepts, phase_first_accept, phase_last_accept, phase_snoops, phase_acks, phase_first_ack, phase_last_ack);
    $display("FIGURE request_rate %0.3f", request_rate);
    $display("FIGURE ack_rate %0.3f", ack_rate);
    if (phase_acks != 8 * lines) begin
      fail($sformatf("sustained phase: %0d lane acknowledgments, expected %0d", phase_acks, 8 * lines));
    end

    // MIXED TRAFFIC WITH BACK-PRESSURE
    cores.delivery_jitter = 3;
    resp_mode = 1;
    snoop_mode = 1;
    start_traffic(100);
    tick(1000);
    resp_mode = 0;
    snoop_mode = 0;
  endtask

  // LATENCY
  task automatic test_latency();
    int line;
    longint since;
    board.clear_latencies();

    // HITS
    line = make_line(0, 10, 1);
    request(1, line, OP_READ_SHARED, RESP_GRANT_SHARED, "install shared");
    request(2, line, OP_READ_SHARED, RESP_GRANT_SHARED, "second sharer");
    request(3, line, OP_READ_SHARED, RESP_GRANT_SHARED, "third sharer");
    request(3, line, OP_WRITEBACK, RESP_WRITEBACK_ACK, "writeback of a sharer");
    request(2, line, OP_EVICT_NOTICE, 0, "notice of a sharer");
    request(1, line, OP_EVICT_NOTICE, 0, "notice of the last sharer");
    line = make_line(1, 11, 2);
    request(4, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "install exclusive");
    request(4, line, OP_UPGRADE, RESP_GRANT_EXCLUSIVE, "upgrade by the owner");
    request(4, line, OP_WRITEBACK, RESP_WRITEBACK_ACK, "writeback of the owner");
    line = make_line(2, 12, 3);
    request(5, line, OP_READ_SHARED, RESP_GRANT_SHARED, "install shared");
    request(5, line, OP_UPGRADE, RESP_GRANT_EXCLUSIVE, "upgrade of shared-one");
    line = make_line(3, 13, 4);
    request(6, line, OP_UPGRADE, RESP_GRANT_EXCLUSIVE, "upgrade of an absent line");
    settle("hits");

    // LAST ACKNOWLEDGMENT ON A LANE
    line = make_line(2, 14, 5);
    request(7, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "owner");
    request(8, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "directed invalidation");
    request(9, line, OP_READ_SHARED, RESP_GRANT_SHARED, "read of an exclusive line");
    line = make_line(3, 15, 6);
    request(10, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    request(11, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    request(12, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    cores.ack_jitter = 3;
    request(10, line, OP_UPGRADE, RESP_GRANT_EXCLUSIVE, "broadcast invalidation");
    cores.ack_jitter = 0;
    settle("completions");

    // NOTICE AS THE LAST ANSWER
    line = make_line(0, 16, 7);
    request(13, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "owner");
    cores.hold[13] = 1;
    since = cycle;
    void'(send(14, line, OP_READ_EXCLUSIVE));
    wait_snoop(line, since, 100, "notice latency");
    tick(3);
    void'(send(13, line, OP_EVICT_NOTICE));
    wait_response(14, line, since, 200, "notice latency");
    cores.hold[13] = 0;
    settle("notice completion");

    // FILL BUS
    fill_marker = random_fill();
    fill_marker_cycle = cycle + 2;
    tick(10);
    $display("FIGURE hit_latency %0d", board.hit_latency);
    $display("FIGURE completion_latency %0d", board.completion_latency);
    $display("FIGURE notice_latency %0d", board.notice_latency);
    $display("FIGURE fill_latency %0d", fill_latency);
    if (board.hit_latency > 12 || board.hit_latency < 1) begin
      fail($sformatf("hit latency %0d, limit 12", board.hit_latency));
    end
    if (board.completion_latency > 7 || board.completion_latency < 1) begin
      fail($sformatf("completion latency %0d, limit 7", board.completion_latency));
    end
    if (board.notice_latency < 1) begin
      fail("no completion by a notice was measured");
    end
    if (fill_latency != 2) begin
      fail($sformatf("fill latency %0d, expected 2", fill_latency));
    end
  endtask

  // RACES
  task automatic test_races();
    int line;
    longint since;
    request_packet_t delayed;

    // NOTICE MEETS A BROADCAST, AFTER ITS SNOOP LEFT
    line = make_line(0, 20, 1);
    request(1, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    request(2, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    cores.hold[1] = 1;
    since = cycle;
    void'(send(3, line, OP_READ_EXCLUSIVE));
    wait_snoop(line, since, 100, "notice meets invalidation");
    void'(send(1, line, OP_EVICT_NOTICE));
    wait_response(3, line, since, 300, "notice meets invalidation");
    cores.hold[1] = 0;
    if (last_op(3, line) != RESP_GRANT_EXCLUSIVE) begin
      fail("notice meets invalidation: no exclusive grant");
    end
    settle("notice meets invalidation");

    // NOTICE BEHIND THE REQUEST, BEFORE ITS SNOOP LEFT
    line = make_line(1, 20, 2);
    request(1, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    request(2, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    request(4, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    since = cycle;
    void'(send(3, line, OP_UPGRADE));
    void'(send(1, line, OP_EVICT_NOTICE));
    void'(send(2, line, OP_WRITEBACK));
    wait_response(3, line, since, 300, "notices meet an upgrade");
    settle("notices meet an upgrade");

    // WRITEBACK CROSSES A DIRECTED INVALIDATION
    line = make_line(2, 21, 3);
    request(4, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "owner");
    cores.hold[4] = 1;
    since = cycle;
    void'(send(5, line, OP_READ_EXCLUSIVE));
    wait_snoop(line, since, 100, "writeback crossing");
    void'(send(4, line, OP_WRITEBACK));
    wait_response(5, line, since, 300, "writeback crossing");
    cores.hold[4] = 0;
    wait_response(4, line, since, 300, "writeback crossing");
    if (last_op(4, line) != RESP_WRITEBACK_ACK || last_op(5, line) != RESP_GRANT_EXCLUSIVE) begin
      fail("writeback crossing: wrong responses");
    end
    settle("writeback crossing");

    // UPGRADE THAT LOST ITS COPY
    line = make_line(3, 22, 4);
    request(6, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    request(7, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    delayed = prepare(6, line, OP_UPGRADE);
    request(8, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "invalidation of both sharers");
    if (cores.holds_line(6, line)) begin
      fail("upgrade that lost its copy: core 6 kept its copy");
    end
    since = cycle;
    offers.push_back(delayed);
    wait_response(6, line, since, 300, "upgrade that lost its copy");
    if (last_op(6, line) != RESP_GRANT_EXCLUSIVE) begin
      fail("upgrade that lost its copy: no exclusive grant");
    end
    settle("upgrade that lost its copy");

    // UPGRADE BY A SHARER AND READ-EXCLUSIVE BY A NON-HOLDER
    line = make_line(0, 23, 5);
    request(9, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    request(10, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    since = cycle;
    void'(send(9, line, OP_UPGRADE));
    void'(send(11, line, OP_READ_EXCLUSIVE));
    wait_response(9, line, since, 300, "upgrade against read-exclusive");
    wait_response(11, line, since, 300, "upgrade against read-exclusive");
    if (last_op(9, line) != RESP_GRANT_EXCLUSIVE) begin
      fail("upgrade against read-exclusive: the upgrade was not granted");
    end
    if (last_op(11, line) == RESP_RETRY) begin
      request_until_granted(11, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "read-exclusive after retry");
    end
    settle("upgrade against read-exclusive");

    // INVALIDATION MEETS A GRANT HELD BY RESP_READY LOW
    line = make_line(1, 24, 6);
    resp_mode = 3;
    since = cycle;
    void'(send(12, line, OP_READ_SHARED));
    tick(15);
    void'(send(13, line, OP_READ_EXCLUSIVE));
    tick(60);
    if (snoop_seen.exists(line) && snoop_seen[line] >= since) begin
      fail("snoop fence: the invalidation left before the grant it follows");
    end
    resp_mode = 0;
    wait_response(13, line, since, 300, "snoop fence");
    if (last_op(12, line) != RESP_GRANT_SHARED || last_op(13, line) != RESP_GRANT_EXCLUSIVE) begin
      fail("snoop fence: wrong responses");
    end
    settle("snoop fence");

    // NOTICE RACES A DIRECTED EVICTION WITH SNOOP_READY LOW
    for (int w = 0; w < WAYS; w++) begin
      request(20 + w, make_line(3, 30, 16'h100 + w), OP_READ_SHARED, RESP_GRANT_SHARED, "fill a set");
    end
    line = make_line(3, 30, 16'h100);
    snoop_mode = 3;
    since = cycle;
    void'(send(30, make_line(3, 30, 16'h108), OP_READ_EXCLUSIVE));
    tick(20);
    void'(send(20, line, OP_EVICT_NOTICE));
    tick(60);
    if (cores.last_response_cycle.exists(cores.record_key(30, make_line(3, 30, 16'h108)))) begin
      fail("eviction completed before its snoop left");
    end
    snoop_mode = 0;
    wait_response(30, make_line(3, 30, 16'h108), since, 300, "notice races an eviction");
    request(20, line, OP_READ_SHARED, RESP_GRANT_SHARED, "read of the evicted line");
    settle("notice races an eviction");

    // FENCE_UPGRADE
    // Core 14's upgrade reaches the bank after core 15's read-exclusive has
    // taken core 14's copy and completed, while resp_ready low holds the
    // grant to core 15. The invalidation that the upgrade sends core 15 must
    // wait for that grant.
    line = make_line(2, 25, 7);
    request(14, line, OP_READ_SHARED, RESP_GRANT_SHARED, "fence_upgrade");
    delayed = prepare(14, line, OP_UPGRADE);

    // NO_NOTICE_WITH_UPGRADE
    if (send(14, line, OP_EVICT_NOTICE) || send(14, line, OP_WRITEBACK)) begin
      fail("no_notice_with_upgrade: core 14 released a line beside its own upgrade");
    end
    else begin
      $display("case no_notice_with_upgrade: core 14 holds %s with its upgrade outstanding and sends neither notice nor writeback",
               line_name(line));
    end

    resp_mode = 3;
    since = cycle;
    void'(send(15, line, OP_READ_EXCLUSIVE));
    wait_snoop(line, since, 100, "fence_upgrade");
    tick(40);
    if (response_cycle(15, line) >= since) begin
      fail("fence_upgrade: a grant left with resp_ready low");
    end
    offers.push_back(delayed);
    tick(60);
    if (invalidation_cycle(15, line) >= since) begin
      fail("fence_upgrade: the invalidation of core 15 left while its grant was held");
    end
    resp_mode = 0;
    wait_response(14, line, since, 300, "fence_upgrade");
    if (last_op(14, line) != RESP_GRANT_EXCLUSIVE) begin
      fail($sformatf("fence_upgrade: the upgrade got %0d", last_op(14, line)));
    end
    else if (invalidation_cycle(15, line) < since) begin
      fail("fence_upgrade: the upgrade sent core 15 no invalidation");
    end
    else if (invalidation_cycle(15, line) <= response_cycle(15, line)) begin
      fail($sformatf("fence_upgrade: invalidation of core 15 in cycle %0d, its grant in cycle %0d",
                     invalidation_cycle(15, line), response_cycle(15, line)));
    end
    else begin
      $display("case fence_upgrade: grant to core 15 in cycle %0d, its invalidation in cycle %0d, upgrade granted in cycle %0d",
               response_cycle(15, line), invalidation_cycle(15, line), response_cycle(14, line));
    end
    settle("fence_upgrade");

    // FENCE_TWO_QUEUES
    // The completion grant of X to core 17 and a later hit of Y for core 17
    // from another bank wait with resp_ready low. Core 18's read-exclusive
    // of X sends core 17 an invalidation that must wait for the grant of X,
    // whichever leaves first. In the first variant the grant of X takes the
    // port buffer; in the others two hits of bank 0 fill it beforehand, so
    // both grants wait in their queues and the arbiter picks.
    for (int variant = 0; variant < 3; variant++) begin
      int other;
      line = make_line(0, 26 + variant, 8);
      other = make_line(1 + variant, 26, 9);
      request(16, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "fence_two_queues");
      request(19, other, OP_READ_SHARED, RESP_GRANT_SHARED, "fence_two_queues");
      resp_mode = 3;
      cores.hold[16] = 1;
      since = cycle;
      void'(send(17, line, OP_READ_SHARED));
      wait_snoop(line, since, 100, "fence_two_queues");
      if (variant > 0) begin
        void'(send(25, make_line(0, 30 + variant, 12), OP_READ_SHARED));
        void'(send(26, make_line(0, 30 + variant, 13), OP_READ_SHARED));
      end
      tick(20);
      cores.hold[16] = 0;
      tick(40);
      void'(send(18, line, OP_READ_EXCLUSIVE));
      tick(10);
      void'(send(17, other, OP_READ_SHARED));
      tick(40);
      if (response_cycle(17, line) >= since || invalidation_cycle(17, line) >= since) begin
        fail("fence_two_queues: a beat left with resp_ready low");
      end
      resp_mode = variant;
      wait_response(18, line, since, 400, "fence_two_queues");
      wait_response(17, other, since, 400, "fence_two_queues");
      resp_mode = 0;
      if (last_op(17, line) != RESP_GRANT_SHARED || last_op(18, line) != RESP_GRANT_EXCLUSIVE
          || last_op(17, other) != RESP_GRANT_SHARED) begin
        fail("fence_two_queues: wrong responses");
      end
      else if (invalidation_cycle(17, line) < since) begin
        fail("fence_two_queues: core 17 got no invalidation of X");
      end
      else if (invalidation_cycle(17, line) <= response_cycle(17, line)) begin
        fail($sformatf("fence_two_queues: invalidation of X in cycle %0d, the grant of X in cycle %0d",
                       invalidation_cycle(17, line), response_cycle(17, line)));
      end
      else begin
        $display("case fence_two_queues: ready pattern %0d, grant of Y in cycle %0d, grant of X in cycle %0d, invalidation of X in cycle %0d",
                 variant, response_cycle(17, other), response_cycle(17, line), invalidation_cycle(17, line));
      end
      settle("fence_two_queues");
    end

    // REREAD_AFTER_NOTICE
    // Core 20 evicts X and reads it again while core 21's read-shared
    // invalidates it. The stale invalidation reaches core 20 ahead of the new
    // grant, so core 20 drops it and keeps the new copy.
    line = make_line(3, 26, 10);
    request(20, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "reread_after_notice");
    cores.hold[20] = 1;
    since = cycle;
    void'(send(21, line, OP_READ_SHARED));
    wait_snoop(line, since, 100, "reread_after_notice");
    void'(send(20, line, OP_EVICT_NOTICE));
    wait_response(21, line, since, 300, "reread_after_notice");
    since = cycle;
    void'(send(20, line, OP_READ_SHARED));
    tick(40);
    cores.hold[20] = 0;
    wait_response(20, line, since, 300, "reread_after_notice");
    if (last_op(20, line) != RESP_GRANT_SHARED || !cores.holds_line(20, line)) begin
      fail("reread_after_notice: core 20 does not hold its new copy");
    end
    else if (invalidation_cycle(20, line) >= response_cycle(20, line)) begin
      fail("reread_after_notice: the invalidation left after the new grant");
    end
    else begin
      $display("case reread_after_notice: invalidation in cycle %0d, new grant in cycle %0d, core 20 keeps its copy",
               invalidation_cycle(20, line), response_cycle(20, line));
    end
    settle("reread_after_notice");
    request(22, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "reread_after_notice");
    settle("reread_after_notice");

    // NOTICE_BEFORE_SNOOP
    // The owner's notice answers core 24's read-shared while snoop_ready low
    // holds the invalidation. The transaction completes only after the
    // snoop leaves, and the owner's new read is granted after it.
    line = make_line(0, 27, 11);
    request(23, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "notice_before_snoop");
    snoop_mode = 3;
    since = cycle;
    void'(send(24, line, OP_READ_SHARED));
    tick(20);
    void'(send(23, line, OP_EVICT_NOTICE));
    tick(20);
    request(23, line, OP_READ_SHARED, RESP_RETRY, "notice_before_snoop: read of a pending line");
    tick(40);
    if (response_cycle(24, line) >= since) begin
      fail("notice_before_snoop: completion before its snoop left");
    end
    snoop_mode = 0;
    wait_response(24, line, since, 300, "notice_before_snoop");
    request_until_granted(23, line, OP_READ_SHARED, RESP_GRANT_SHARED, "notice_before_snoop");
    if (invalidation_cycle(23, line) < since) begin
      fail("notice_before_snoop: no invalidation of core 23");
    end
    else if (response_cycle(24, line) <= invalidation_cycle(23, line)
             || response_cycle(23, line) <= invalidation_cycle(23, line)) begin
      fail($sformatf("notice_before_snoop: invalidation in cycle %0d, grants in cycles %0d and %0d",
                     invalidation_cycle(23, line), response_cycle(24, line), response_cycle(23, line)));
    end
    else begin
      $display("case notice_before_snoop: invalidation in cycle %0d, completion grant in cycle %0d, new grant to the owner in cycle %0d",
               invalidation_cycle(23, line), response_cycle(24, line), response_cycle(23, line));
    end
    settle("notice_before_snoop");

    // RANDOM RACES
    make_pool(1, 3, 40);
    cores.delivery_jitter = 4;
    cores.ack_jitter = 3;
    start_traffic(100);
    tick(2500);
  endtask

  // EVICTIONS
  task automatic test_evictions();
    int tags [17];
    int holder [int];
    longint since;
    for (int t = 0; t < 17; t++) begin
      tags[t] = make_line(1, 40, 16'h300 + t);
    end

    // A FULL SET WITH COUNTS 3 1 1 2 1 1 1 1
    request(1, tags[0], OP_READ_SHARED, RESP_GRANT_SHARED, "fill");
    request(2, tags[0], OP_READ_SHARED, RESP_GRANT_SHARED, "fill");
    request(3, tags[0], OP_READ_SHARED, RESP_GRANT_SHARED, "fill");
    request(4, tags[1], OP_READ_SHARED, RESP_GRANT_SHARED, "fill");
    request(5, tags[2], OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "fill");
    request(6, tags[3], OP_READ_SHARED, RESP_GRANT_SHARED, "fill");
    request(7, tags[3], OP_READ_SHARED, RESP_GRANT_SHARED, "fill");
    for (int t = 4; t < 8; t++) begin
      request(4 + t, tags[t], OP_READ_SHARED, RESP_GRANT_SHARED, "fill");
    end
    for (int c = 1; c < 12; c++) begin
      cores.hold[c] = 1;
    end

    // EVERY MISS EVICTS ANOTHER WAY
    since = cycle;
    void'(send(50, tags[8], OP_READ_SHARED));
    tick(30);
    void'(send(51, tags[8], OP_READ_EXCLUSIVE));
    wait_response(51, tags[8], since, 200, "tag being installed");
    if (last_op(51, tags[8]) != RESP_RETRY) begin
      fail("a miss on a tag being installed was not retried");
    end
    for (int t = 9; t < 16; t++) begin
      void'(send(43 + t, tags[t], t % 2 ? OP_READ_EXCLUSIVE : OP_READ_SHARED));
      tick(12);
    end
    since = cycle;
    void'(send(60, tags[16], OP_READ_SHARED));
    wait_response(60, tags[16], since, 200, "all ways pending");
    if (last_op(60, tags[16]) != RESP_RETRY) begin
      fail("a miss with every way pending was not retried");
    end
    for (int t = 9; t < 16; t++) begin
      if (cores.last_response_cycle.exists(cores.record_key(43 + t, tags[t]))) begin
        fail($sformatf("miss %0d answered while its victim was held", t));
      end
    end
    for (int c = 1; c < 12; c++) begin
      cores.hold[c] = 0;
    end
    settle("full set");
    for (int t = 8; t < 16; t++) begin
      if (cores.holder_count(tags[t]) != 1) begin
        fail($sformatf("line %0d was not installed by its eviction", t));
      end
    end

    // INSTALL_RETRY
    // Misses on one tag in a full set, the second on the very next cycle,
    // while the eviction that the first started waits for the victim's
    // owner. Only the first may evict; a second copy of the tag would show
    // in the requests that follow the install.
    begin
      int line;
      int retried;
      for (int w = 0; w < WAYS; w++) begin
        request(1 + w, make_line(3, 43, 16'h500 + w), OP_READ_SHARED, RESP_GRANT_SHARED, "install_retry");
      end
      line = make_line(3, 43, 16'h508);
      cores.hold[1] = 1;
      since = cycle;
      void'(send(20, line, OP_READ_SHARED));
      void'(send(21, line, OP_READ_EXCLUSIVE));
      tick(1);
      void'(send(22, line, OP_READ_EXCLUSIVE));
      tick(12);
      void'(send(23, line, OP_READ_EXCLUSIVE));
      retried = 0;
      for (int c = 21; c < 24; c++) begin
        wait_response(c, line, since, 200, "install_retry");
        if (last_op(c, line) == RESP_RETRY) begin
          retried++;
        end
        else begin
          fail($sformatf("install_retry: miss of core %0d got %0d while the install was in flight", c, last_op(c, line)));
        end
      end
      if (response_cycle(20, line) >= since) begin
        fail("install_retry: the first miss was answered while its victim was held");
      end
      if (accept_cycle(21, line) != accept_cycle(20, line) + 1) begin
        fail($sformatf("install_retry: misses accepted in cycles %0d and %0d", accept_cycle(20, line), accept_cycle(21, line)));
      end
      cores.hold[1] = 0;
      wait_response(20, line, since, 300, "install_retry");
      if (last_op(20, line) != RESP_GRANT_SHARED) begin
        fail($sformatf("install_retry: the first miss got %0d", last_op(20, line)));
      end
      settle("install_retry");
      if (cores.holder_count(line) != 1) begin
        fail($sformatf("install_retry: %0d holders", cores.holder_count(line)));
      end
      $display("case install_retry: misses in cycles %0d, %0d, %0d and %0d; %0d retried, the first installed once",
               accept_cycle(20, line), accept_cycle(21, line), accept_cycle(22, line), accept_cycle(23, line), retried);
      request(20, line, OP_WRITEBACK, RESP_WRITEBACK_ACK, "install_retry");
      request(24, line, OP_READ_SHARED, RESP_GRANT_SHARED, "install_retry");
      request(25, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "install_retry");
      settle("install_retry");
    end

    // BACK_TO_BACK_SET
    // Requests for one line on consecutive cycles each see what the one
    // before wrote. The broadcasts that follow expect exactly those counts.
    begin
      int line;
      bit consecutive;
      consecutive = 1;
      line = make_line(0, 44, 16'h600);
      since = cycle;
      for (int c = 30; c < 36; c++) begin
        void'(send(c, line, OP_READ_SHARED));
      end
      for (int c = 30; c < 36; c++) begin
        wait_response(c, line, since, 200, "back_to_back_set");
        if (c > 30 && accept_cycle(c, line) != accept_cycle(c - 1, line) + 1) begin
          consecutive = 0;
        end
      end
      request(36, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "back_to_back_set: broadcast to six sharers");
      line = make_line(0, 45, 16'h601);
      since = cycle;
      void'(send(30, line, OP_READ_SHARED));
      void'(send(31, line, OP_READ_EXCLUSIVE));
      void'(send(32, line, OP_READ_SHARED));
      wait_response(32, line, since, 300, "back_to_back_set");
      if (accept_cycle(31, line) != accept_cycle(30, line) + 1 || accept_cycle(32, line) != accept_cycle(31, line) + 1) begin
        consecutive = 0;
      end
      settle("back_to_back_set");
      if (!consecutive) begin
        fail("back_to_back_set: the requests were not accepted on consecutive cycles");
      end
      else begin
        $display("case back_to_back_set: six read-shared requests and then a read-shared, read-exclusive and read-shared, each on consecutive cycles");
      end
    end

    // WRITE_THEN_LOOKUP
    // A lookup of one set one to four cycles behind a request that writes
    // another set of the same bank. The written count and the looked-up
    // state both show in the broadcasts that follow.
    for (int gap = 1; gap <= 4; gap++) begin
      int written;
      int looked;
      int shared;
      written = make_line(1, 46 + gap, 16'h700);
      looked = make_line(1, 52 + gap, 16'h701);
      shared = make_line(1, 58 + gap, 16'h702);
      request(40, written, OP_READ_SHARED, RESP_GRANT_SHARED, "write_then_lookup");
      request(41, looked, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "write_then_lookup");
      request(42, shared, OP_READ_SHARED, RESP_GRANT_SHARED, "write_then_lookup");
      request(43, shared, OP_READ_SHARED, RESP_GRANT_SHARED, "write_then_lookup");
      since = cycle;
      void'(send(44, written, OP_READ_SHARED));
      tick(gap);
      void'(send(41, looked, OP_UPGRADE));
      tick(gap);
      void'(send(45, written, OP_READ_SHARED));
      tick(gap);
      void'(send(46, shared, OP_READ_EXCLUSIVE));
      wait_response(41, looked, since, 200, "write_then_lookup");
      wait_response(46, shared, since, 300, "write_then_lookup");
      if (last_op(41, looked) != RESP_GRANT_EXCLUSIVE || last_op(46, shared) != RESP_GRANT_EXCLUSIVE) begin
        fail($sformatf("write_then_lookup: gap %0d, lookups got %0d and %0d", gap, last_op(41, looked), last_op(46, shared)));
      end
      if (accept_cycle(41, looked) - accept_cycle(44, written) != gap || accept_cycle(46, shared) - accept_cycle(45, written) != gap) begin
        fail($sformatf("write_then_lookup: gap %0d, lookups accepted %0d and %0d cycles behind", gap,
                       accept_cycle(41, looked) - accept_cycle(44, written), accept_cycle(46, shared) - accept_cycle(45, written)));
      end
      request(47, written, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "write_then_lookup: broadcast to three sharers");
      settle("write_then_lookup");
      $display("case write_then_lookup: gap %0d, the hit behind the write answered %0d cycles after it was taken",
               gap, response_cycle(41, looked) - accept_cycle(41, looked));
    end

    // REPEATED MISSES TO ONE SET
    pool.delete();
    for (int t = 0; t < 14; t++) begin
      pool.push_back(make_line(2, 41, 16'h400 + t));
      pool.push_back(make_line(0, 41, 16'h400 + t));
    end
    cores.delivery_jitter = 6;
    cores.ack_jitter = 2;
    start_traffic(100);
    tick(3000);
    settle("repeated misses");
    cores.delivery_jitter = 1;
    resp_mode = 1;
    snoop_mode = 1;
    start_traffic(100);
    tick(1500);
    resp_mode = 0;
    snoop_mode = 0;
  endtask

  // Eight completions for one set of a bank. The network holds the owners'
  // acknowledgments and lets the first few go on a cycle of the given
  // parity, the rest two cycles later. Each requester writes back the
  // moment its grant leaves.
  task automatic completion_burst(input int bank, input int set, input int first_tag, input int first_group,
                                  input int parity);
    longint since;
    longint release_cycle;
    int waited;
    for (int w = 0; w < WAYS; w++) begin
      void'(send(w, make_line(bank, set, first_tag + w), OP_READ_EXCLUSIVE));
    end
    settle("completion burst");
    cores.ack_hold = 1;
    since = cycle;
    for (int w = 0; w < WAYS; w++) begin
      cores.release_on_grant[cores.record_key(8 + w, make_line(bank, set, first_tag + w))] = 1;
      void'(send(8 + w, make_line(bank, set, first_tag + w), OP_READ_EXCLUSIVE));
    end
    waited = 0;
    while (cores.acks.size() < WAYS && waited < 300) begin
      tick(1);
      waited++;
    end
    if (cores.acks.size() != WAYS) begin
      fail($sformatf("completion burst: %0d acknowledgments held, expected %0d", cores.acks.size(), WAYS));
    end
    release_cycle = cycle + 4 + (cycle + parity) % 2;
    foreach (cores.acks[k]) begin
      cores.acks[k].due = k < first_group ? release_cycle : release_cycle + 2;
    end
    cores.ack_hold = 0;
    settle("completion burst");
    for (int w = 0; w < WAYS; w++) begin
      int line;
      line = make_line(bank, set, first_tag + w);
      if (response_cycle(8 + w, line) < since || last_op(8 + w, line) != RESP_WRITEBACK_ACK || cores.holds_line(8 + w, line)) begin
        fail($sformatf("completion burst: core %0d got %0d for %s and did not write it back", 8 + w, last_op(8 + w, line),
                       line_name(line)));
      end
    end
  endtask

  // EXHAUSTION
  task automatic test_exhaustion();
    int lines [IDS_PER_BANK + 1];
    int retried;
    longint since;

    // EVERY ID OF BANK 2
    // Cores 0 to 7 own the lines and hold back their snoops.
    for (int i = 0; i <= IDS_PER_BANK; i++) begin
      lines[i] = make_line(2, 50 + i, 16'h10);
      request(i % 8, lines[i], OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "owners");
    end
    for (int c = 0; c < 8; c++) begin
      cores.hold[c] = 1;
    end
    for (int i = 0; i < IDS_PER_BANK; i++) begin
      void'(send(8 + i % 48, lines[i], OP_READ_EXCLUSIVE));
    end
    tick(40 + 4 * IDS_PER_BANK);
    request(60, lines[IDS_PER_BANK], OP_READ_EXCLUSIVE, RESP_RETRY, "no free id");
    request(61, make_line(2, 100, 16'h10), OP_READ_SHARED, RESP_GRANT_SHARED, "hit with no free id");
    for (int i = 0; i < IDS_PER_BANK; i++) begin
      if (cores.last_response_cycle.exists(cores.record_key(8 + i % 48, lines[i]))) begin
        fail($sformatf("transaction %0d completed while its owner held the snoop", i));
      end
    end
    for (int c = 0; c < 8; c++) begin
      cores.hold[c] = 0;
    end
    settle("ids released");
    request(60, lines[IDS_PER_BANK], OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "after the ids came back");

    // EVERY ID OF EVERY BANK, RELEASED UNDER FULL REQUEST LOAD
    // Every completion then queues behind requests in the banks.
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i <= IDS_PER_BANK; i++) begin
        void'(send(0, make_line(b, 110 + i, 16'h30), OP_READ_SHARED));
        void'(send(1, make_line(b, 110 + i, 16'h30), OP_READ_SHARED));
      end
    end
    settle("shared by two cores");
    cores.hold[0] = 1;
    cores.hold[1] = 1;
    for (int i = 0; i < IDS_PER_BANK; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        void'(send(2 + i % 56, make_line(b, 110 + i, 16'h30), OP_READ_EXCLUSIVE));
      end
    end
    tick(40 + 8 * IDS_PER_BANK);
    for (int b = 0; b < BANKS; b++) begin
      request(60 + b, make_line(b, 110 + IDS_PER_BANK, 16'h30), OP_READ_EXCLUSIVE, RESP_RETRY,
              "no free id in any bank");
    end
    make_pool(4, 8, 200);
    start_traffic(100);
    tick(20);
    cores.hold[0] = 0;
    cores.hold[1] = 0;
    tick(300);
    settle("ids released under load");
    for (int b = 0; b < BANKS; b++) begin
      request(60 + b, make_line(b, 110 + IDS_PER_BANK, 16'h30), OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE,
              "after the ids came back");
    end

    // SNOOP ENTRIES
    for (int i = 0; i < 16; i++) begin
      lines[i] = make_line(3, 60 + i, 16'h20);
      request(i, lines[i], OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "owners");
    end
    snoop_mode = 3;
    since = cycle;
    for (int i = 0; i < 16; i++) begin
      void'(send(20 + i, lines[i], OP_READ_EXCLUSIVE));
    end
    tick(150);
    retried = 0;
    for (int i = 0; i < 16; i++) begin
      if (last_op(20 + i, lines[i]) == RESP_RETRY) begin
        retried++;
      end
    end
    if (retried == 0) begin
      fail("no retry with the snoop port stopped and 16 invalidations in one bank");
    end
    snoop_mode = 0;
    settle("snoop entries released");
    for (int i = 0; i < 16; i++) begin
      if (last_op(20 + i, lines[i]) == RESP_RETRY) begin
        request_until_granted(20 + i, lines[i], OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "after the snoop port resumed");
      end
    end
    settle("recovery");
    $display("exhaustion: %0d of 16 requests retried for snoop entries", retried);

    // EVERY COUNTER WITH TWENTY ACKNOWLEDGMENTS
    // The network holds every acknowledgment until all the broadcasts have
    // left, so each id of each bank is in flight at once. The backlog then
    // leaves eight a cycle, first grouped by transaction, then shuffled.
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 20; k++) begin
        for (int i = 0; i < IDS_PER_BANK; i++) begin
          for (int b = 0; b < BANKS; b++) begin
            void'(send((i + 3 * k) % CORES, make_line(b, 150 + i, 16'h50 + round), OP_READ_SHARED));
          end
        end
      end
      settle("twenty sharers");
      cores.ack_backlog = 20 * OUTSTANDING;
      cores.ack_shuffle = round;
      for (int i = 0; i < IDS_PER_BANK; i++) begin
        for (int b = 0; b < BANKS; b++) begin
          void'(send((i + 60) % CORES, make_line(b, 150 + i, 16'h50 + round), OP_READ_EXCLUSIVE));
        end
      end
      wait_quiet(4000, "twenty acknowledgments each");
      cores.ack_backlog = 0;
      cores.ack_shuffle = 0;
      check_truth("twenty acknowledgments each");
    end

    // COMPLETION_ORDER
    // Four completions of bank 1 become ready in one cycle while read-shared
    // requests keep the first set's interlock busy. Every requester writes
    // back the moment its grant leaves the port, so each writeback must meet
    // the completed line and never count as an answer.
    for (int round = 0; round < 2; round++) begin
      int targets [4];
      int busy;
      longint grants [4];
      busy = make_line(1, 240 + 4 * round, 16'h7F);
      request(39, busy, OP_READ_SHARED, RESP_GRANT_SHARED, "completion_order");
      for (int i = 0; i < 4; i++) begin
        targets[i] = make_line(1, 240 + 4 * round + i, 16'h80);
        request(30 + i, targets[i], OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "completion_order");
        cores.hold[30 + i] = 1;
      end
      since = cycle;
      for (int i = 0; i < 4; i++) begin
        cores.release_on_grant[cores.record_key(34 + i, targets[i])] = 1;
        void'(send(34 + i, targets[i], OP_READ_EXCLUSIVE));
      end
      tick(40);
      for (int k = 0; k < 20; k++) begin
        void'(send(40 + k, busy, OP_READ_SHARED));
      end
      tick(round == 0 ? 6 : 12);
      for (int i = 0; i < 4; i++) begin
        cores.hold[30 + i] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        wait_response(34 + i, targets[i], since, 300, "completion_order");
      end
      tick(20);
      for (int i = 0; i < 4; i++) begin
        int key;
        key = cores.record_key(34 + i, targets[i]);
        grants[i] = cores.release_grant.exists(key) ? cores.release_grant[key] : -1;
      end
      settle("completion_order");
      for (int i = 0; i < 4; i++) begin
        if (last_op(34 + i, targets[i]) != RESP_WRITEBACK_ACK || cores.holds_line(34 + i, targets[i])) begin
          fail($sformatf("completion_order: core %0d did not write back %s", 34 + i, line_name(targets[i])));
        end
        request(38, targets[i], OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "completion_order: line after its writeback");
        request(38, targets[i], OP_WRITEBACK, RESP_WRITEBACK_ACK, "completion_order");
      end
      for (int k = 0; k < 20; k++) begin
        void'(send(40 + k, busy, OP_EVICT_NOTICE));
      end
      settle("completion_order");
      expect_status("completion_order");
      $display("case completion_order: round %0d, set %0d busy, grants reached the cores in cycles %0d %0d %0d %0d, each written back at once, no error bit",
               round, 240 + 4 * round, grants[0], grants[1], grants[2], grants[3]);
    end

    // COMPLETION CREDITS
    // Eight completions for one set of one bank become ready in one cycle.
    // Each waits for the one before it to leave the set interlock, so the
    // bank's completion queue fills and the engine holds the rest until a
    // credit returns. In banks 1 and 3 every requester writes back the
    // moment its grant leaves.
    for (int b = 0; b < BANKS; b++) begin
      longint since;
      longint first_grant;
      longint last_grant;
      for (int w = 0; w < WAYS; w++) begin
        void'(send(w, make_line(b, 250, 16'hA0 + w), OP_READ_EXCLUSIVE));
      end
      settle("completion credits");
      for (int w = 0; w < WAYS; w++) begin
        cores.hold[w] = 1;
      end
      since = cycle;
      for (int w = 0; w < WAYS; w++) begin
        if (b % 2 == 1) begin
          cores.release_on_grant[cores.record_key(8 + w, make_line(b, 250, 16'hA0 + w))] = 1;
        end
        void'(send(8 + w, make_line(b, 250, 16'hA0 + w), OP_READ_EXCLUSIVE));
      end
      tick(40);
      for (int w = 0; w < WAYS; w++) begin
        cores.hold[w] = 0;
      end
      settle("completion credits");
      first_grant = -1;
      last_grant = -1;
      for (int w = 0; w < WAYS; w++) begin
        int line;
        int key;
        line = make_line(b, 250, 16'hA0 + w);
        key = cores.record_key(8 + w, line);
        if (last_op(8 + w, line) != (b % 2 == 1 ? RESP_WRITEBACK_ACK : RESP_GRANT_EXCLUSIVE)) begin
          fail($sformatf("completion credits: core %0d got %0d for %s", 8 + w, last_op(8 + w, line), line_name(line)));
        end
        if (cores.last_response_cycle.exists(key) && b % 2 == 0) begin
          first_grant = first_grant < 0 || cores.last_response_cycle[key] < first_grant ? cores.last_response_cycle[key] : first_grant;
          last_grant = cores.last_response_cycle[key] > last_grant ? cores.last_response_cycle[key] : last_grant;
        end
      end
      expect_status("completion credits");
      if (b % 2 == 0) begin
        $display("completion credits: bank %0d, eight grants for one set reached the cores in cycles %0d to %0d", b,
                 first_grant, last_grant);
      end
      else begin
        $display("completion credits: bank %0d, eight completions for one set, each written back at once", b);
      end
    end

    // COMPLETION CREDITS WITH TIMED ACKNOWLEDGMENTS
    // Per bank, one completion ready alone two cycles ahead of seven more,
    // then all eight together, first from an even cycle and then from an
    // odd one. The engine may send a bank no more completions than its queue
    // holds. One lost in an overrun would leave its line pending, and the
    // writeback would then answer a transaction that the engine has closed,
    // which STATUS shows as the idle error.
    for (int b = 0; b < BANKS; b++) begin
      for (int step = 0; step < 4; step++) begin
        completion_burst(b, 251, 16'hB0 + 16 * step, step % 2 == 0 ? 1 : WAYS, step / 2);
      end
      expect_status("timed completion bursts");
      $display("completion credits: bank %0d, bursts of 1 and 7 and of 8 completions on even and odd cycles, each written back at once",
               b);
    end

    // EVERY BANK AT ONCE
    make_pool(2, 10, 100);
    snoop_mode = 1;
    resp_mode = 1;
    cores.delivery_jitter = 8;
    start_traffic(100);
    tick(2000);
    snoop_mode = 0;
    resp_mode = 0;
  endtask

  // COUNTERS
  // Every id of every bank in flight at once, each with one broadcast. The
  // network holds the acknowledgments until every snoop has left and then
  // lets them go, grouped by transaction or shuffled, in bursts of random
  // size on random lanes. With excess set, each transaction's last
  // acknowledgment is followed at once by a copy. A count above 64 comes
  // from holders that read the line again, as core obligation 1 allows for,
  // and each such core answers once for every time it was counted. Spaced,
  // each transaction gets all of its acknowledgments in one cycle, apart
  // from every other, and must complete in the uncontended latency.
  task automatic broadcast_round(input int tag, input int first_count, input int spread, input bit shuffle,
                                 input bit excess, input bit pressure, input bit spaced, input string what);
    int lines [BANKS][IDS_PER_BANK];
    int requester [BANKS][IDS_PER_BANK];
    int counts [BANKS][IDS_PER_BANK];
    int snoops_before;
    int lowest;
    int highest;
    int repeats;
    lowest = 127;
    highest = 0;
    repeats = 0;

    // SHARERS
    // Consecutive requests go to different banks and sets, so the set
    // interlock never slows them.
    for (int i = 0; i < IDS_PER_BANK; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        lines[b][i] = make_line(b, 160 + i, tag);
        counts[b][i] = first_count + (i * 7 + b * 13 + tag) % spread;
        requester[b][i] = counts[b][i] >= CORES ? (16 * b + i) % CORES : (16 * b + i + counts[b][i]) % CORES;
        lowest = counts[b][i] < lowest ? counts[b][i] : lowest;
        highest = counts[b][i] > highest ? counts[b][i] : highest;
      end
    end
    for (int k = 0; k < highest; k++) begin
      cores.repeat_reads = k >= CORES;
      for (int i = 0; i < IDS_PER_BANK; i++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (k < counts[b][i]) begin
            void'(send((16 * b + i + k) % CORES, lines[b][i], OP_READ_SHARED));
          end
        end
      end
      if (k == CORES - 1 || k == highest - 1) begin
        wait_quiet(2 * offers.size() + 1000, what);
      end
    end
    cores.repeat_reads = 0;
    if (highest <= CORES) begin
      check_truth(what);
    end

    // BROADCASTS WITH THE ACKNOWLEDGMENTS HELD
    cores.ack_hold = 1;
    snoops_before = board.snoops;
    for (int attempt = 0; attempt < 4 && board.snoops - snoops_before < OUTSTANDING; attempt++) begin
      longint since;
      since = cycle;
      for (int i = 0; i < IDS_PER_BANK; i++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (attempt == 0 || last_op(requester[b][i], lines[b][i]) == RESP_RETRY) begin
            void'(send(requester[b][i], lines[b][i], counts[b][i] >= CORES ? OP_UPGRADE : OP_READ_EXCLUSIVE));
          end
        end
      end
      tick(300);
    end
    if (board.snoops - snoops_before != OUTSTANDING) begin
      fail($sformatf("%s: %0d broadcasts left, expected %0d", what, board.snoops - snoops_before, OUTSTANDING));
    end
    tick(4);

    // RELEASE
    for (int i = 0; i < IDS_PER_BANK; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = CORES; k < counts[b][i]; k++) begin
          ack_t ack;
          ack.id = snoop_id[lines[b][i]];
          ack.core = 6'((16 * b + i + k) % CORES);
          ack.due = cycle;
          cores.acks.push_back(ack);
          repeats++;
        end
      end
    end
    if (excess) begin
      for (int id = 0; id < OUTSTANDING; id++) begin
        for (int k = cores.acks.size() - 1; k >= 0; k--) begin
          if (cores.acks[k].id == id) begin
            cores.acks.insert(k + 1, cores.acks[k]);
            break;
          end
        end
      end
    end
    if (shuffle) begin
      cores.acks.shuffle();
    end
    if (spaced) begin
      ack_t grouped [$];
      int rank;
      rank = 0;
      for (int i = 0; i < IDS_PER_BANK; i++) begin
        for (int b = 0; b < BANKS; b++) begin
          foreach (cores.acks[k]) begin
            if (cores.acks[k].id == snoop_id[lines[b][i]]) begin
              ack_t ack;
              ack = cores.acks[k];
              ack.due = cycle + 2 + COMPLETION_GAP * rank;
              grouped.push_back(ack);
            end
          end
          rank++;
        end
      end
      if (grouped.size() != cores.acks.size()) begin
        fail($sformatf("%s: %0d of %0d acknowledgments belong to the broadcasts", what, grouped.size(), cores.acks.size()));
      end
      cores.acks = grouped;
      board.clear_latencies();
    end
    $display("%s: %0d acknowledgments for counts %0d to %0d, %0d of them for repeated reads", what, cores.acks.size(), lowest,
             highest, repeats);
    cores.ack_scatter = !spaced;
    cores.ack_hold = 0;
    resp_mode = pressure ? 1 : 0;
    snoop_mode = pressure ? 1 : 0;
    wait_quiet(6000, what);
    resp_mode = 0;
    snoop_mode = 0;
    cores.ack_scatter = 0;
    check_truth(what);
    if (spaced) begin
      if (board.completions_timed != OUTSTANDING || board.completion_latency > COMPLETION_CYCLES) begin
        fail($sformatf("%s: %0d completions timed, the slowest %0d cycles after its last acknowledgment, expected %0d within %0d",
                       what, board.completions_timed, board.completion_latency, OUTSTANDING, COMPLETION_CYCLES));
      end
      else begin
        $display("case last_acknowledgments_together: %0d transactions, each answered by %0d to %0d acknowledgments in one cycle, completed at most %0d cycles later",
                 board.completions_timed, lowest, highest, board.completion_latency);
      end
    end
  endtask

  task automatic test_counters();
    longint since;
    logic [6:0] notice_ids [$];
    logic [6:0] excess_ids [$];

    // HIGH COUNTS
    broadcast_round(16'h60, 32, 33, 0, 0, 0, 0, "counts 32 to 64, grouped");
    broadcast_round(16'h61, 32, 33, 1, 0, 1, 0, "counts 32 to 64, shuffled, both readies random");

    // COUNTS ABOVE 64
    broadcast_round(16'h63, 80, 41, 0, 0, 0, 0, "counts 80 to 120, grouped");

    // WHOLE COUNT IN ONE CYCLE
    broadcast_round(16'h64, 4, 4, 0, 0, 0, 1, "counts 4 to 7, each answered in one cycle");

    // EXCESS ON EVERY COUNTER
    broadcast_round(16'h62, 8, 33, 0, 1, 0, 0, "counts 8 to 40 with an excess acknowledgment each");
    if (!board.excess_error) begin
      fail("excess acknowledgments left no error");
    end
    expect_status("excess on every counter");
    ring_write_done(RING_ADDR_ERROR_CLEAR, 8'h02);
    board.excess_error = 0;
    expect_status("excess cleared");

    // EVERY ID IN TURN
    // Cores 48 to 63 own one blocking line per id and never see their
    // invalidations, so the ids below the one under test stay busy and the
    // lowest free id moves up by one each step. At each id, a notice answers
    // a directed invalidation while snoop_ready low holds the snoop, and
    // then, one bank at a time, an acknowledgment and its copy arrive in one
    // cycle and STATUS must show the excess.
    for (int j = 0; j < IDS_PER_BANK; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        void'(send((4 * j + b) % 48, make_line(b, 192 + j, 16'h90), OP_READ_EXCLUSIVE));
        void'(send((4 * j + b + 2) % 48, make_line(b, 192 + j, 16'h92), OP_READ_EXCLUSIVE));
        void'(send(48 + (4 * j + b) % 16, make_line(b, 192 + j, 16'h91), OP_READ_EXCLUSIVE));
      end
    end
    settle("owners");
    for (int c = 48; c < CORES; c++) begin
      cores.hold[c] = 1;
    end
    for (int j = 0; j < IDS_PER_BANK; j++) begin
      logic [7:0] data;
      logic [7:0] result;

      // NOTICE AHEAD OF ITS SNOOP
      snoop_mode = 3;
      since = cycle;
      for (int b = 0; b < BANKS; b++) begin
        void'(send((4 * j + b + 1) % 48, make_line(b, 192 + j, 16'h90), OP_READ_SHARED));
      end
      tick(20);
      for (int b = 0; b < BANKS; b++) begin
        void'(send((4 * j + b) % 48, make_line(b, 192 + j, 16'h90), OP_EVICT_NOTICE));
      end
      tick(30);
      for (int b = 0; b < BANKS; b++) begin
        if (response_cycle((4 * j + b + 1) % 48, make_line(b, 192 + j, 16'h90)) >= since) begin
          fail($sformatf("notice ahead of its snoop: %s completed before its snoop left",
                         line_name(make_line(b, 192 + j, 16'h90))));
        end
      end
      snoop_mode = 0;
      for (int b = 0; b < BANKS; b++) begin
        int key;
        wait_response((4 * j + b + 1) % 48, make_line(b, 192 + j, 16'h90), since, 300, "notice ahead of its snoop");
        key = cores.record_key((4 * j + b) % 48, make_line(b, 192 + j, 16'h90));
        if (snoop_target_id.exists(key) && invalidation_cycle((4 * j + b) % 48, make_line(b, 192 + j, 16'h90)) >= since) begin
          notice_ids.push_back(snoop_target_id[key]);
        end
      end

      // EXCESS, ONE COUNTER AT A TIME
      for (int b = 0; b < BANKS; b++) begin
        int key;
        since = cycle;
        cores.duplicate_acks = 1;
        request((4 * j + b + 3) % 48, make_line(b, 192 + j, 16'h92), OP_READ_SHARED, RESP_GRANT_SHARED, "excess in turn");
        key = cores.record_key((4 * j + b + 2) % 48, make_line(b, 192 + j, 16'h92));
        if (snoop_target_id.exists(key) && invalidation_cycle((4 * j + b + 2) % 48, make_line(b, 192 + j, 16'h92)) >= since) begin
          excess_ids.push_back(snoop_target_id[key]);
        end
        tick(50);
        ring_read(RING_ADDR_STATUS, data, result);
        if (!board.excess_error || result !== RING_RESULT_OK || data !== {5'd0, board.idle_error, 2'b11}) begin
          fail($sformatf("excess in turn: %s, STATUS reads %h result %h", line_name(make_line(b, 192 + j, 16'h92)), data,
                         result));
        end
        ring_write_done(RING_ADDR_ERROR_CLEAR, 8'h02);
        board.excess_error = 0;
        tick(50);
      end

      // BLOCKERS
      for (int b = 0; b < BANKS; b++) begin
        void'(send((4 * j + b + 5) % 48, make_line(b, 192 + j, 16'h91), OP_READ_SHARED));
      end
      tick(20);
    end
    for (int c = 48; c < CORES; c++) begin
      cores.hold[c] = 0;
    end
    settle("every id in turn");
    notice_ids = notice_ids.unique();
    excess_ids = excess_ids.unique();
    $display("every id in turn: notices ahead of their snoops on %0d ids, excess alone on %0d ids", notice_ids.size(),
             excess_ids.size());
    if (notice_ids.size() != OUTSTANDING || excess_ids.size() != OUTSTANDING) begin
      fail($sformatf("every id in turn reached %0d and %0d ids, expected %0d", notice_ids.size(), excess_ids.size(),
                     OUTSTANDING));
    end
  endtask

  // DUPLICATED ACKNOWLEDGMENTS
  task automatic test_duplicate_ack();
    int line;
    ack_t ack;
    logic [7:0] result;

    // ONE EXPECTED, TWO ARRIVE TOGETHER
    line = make_line(0, 70, 1);
    request(1, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "owner");
    cores.duplicate_acks = 1;
    request(2, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "duplicated acknowledgment");
    settle("duplicated acknowledgment");
    if (!board.excess_error) begin
      fail("the duplicate did not arrive in the cycle of the first");
    end
    expect_status("excess acknowledgment");
    ring_write_done(RING_ADDR_ERROR_CLEAR, 8'h02);
    board.excess_error = 0;
    expect_status("excess cleared");

    // THREE EXPECTED, FOUR ARRIVE
    line = make_line(1, 71, 2);
    request(3, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    request(4, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    request(5, line, OP_READ_SHARED, RESP_GRANT_SHARED, "sharer");
    cores.duplicate_acks = 1;
    request(6, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "duplicated broadcast acknowledgment");
    settle("duplicated broadcast acknowledgment");

    // ACKNOWLEDGMENTS OF IDS NOT IN FLIGHT
    ack.id = 7'(IDS_PER_BANK + 5);
    ack.core = 6'd9;
    ack.due = cycle + 1;
    cores.acks.push_back(ack);
    ack.id = OUTSTANDING < 128 ? 7'(OUTSTANDING + 3) : 7'(3 * IDS_PER_BANK + 7);
    cores.acks.push_back(ack);
    tick(5);
    expect_status("idle and excess acknowledgments");
    ring_write_done(RING_ADDR_ERROR_CLEAR, 8'h04);
    board.idle_error = 0;
    expect_status("idle cleared");
    ring_write_done(RING_ADDR_ERROR_CLEAR, 8'h02);
    board.excess_error = 0;
    expect_status("both cleared");

    // BOTH AT ONCE, CLEARED TOGETHER
    ack.id = 7'(2 * IDS_PER_BANK + 9);
    ack.due = cycle + 1;
    cores.acks.push_back(ack);
    line = make_line(2, 72, 3);
    request(7, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "owner");
    cores.duplicate_acks = 1;
    request(8, line, OP_UPGRADE, RESP_GRANT_EXCLUSIVE, "upgrade with a duplicate");
    settle("both errors");
    expect_status("both errors");
    ring_write(RING_ADDR_ERROR_CLEAR, 8'h06, result);
    if (result != RING_RESULT_OK) begin
      ring_write_done(RING_ADDR_ERROR_CLEAR, 8'h06);
    end
    board.idle_error = 0;
    board.excess_error = 0;
    expect_status("both cleared together");

    // IDS REUSED AFTERWARDS COMPLETE NORMALLY
    make_pool(2, 10, 0);
    cores.delivery_jitter = 2;
    start_traffic(80);
    tick(1500);
  endtask

  // FULL CONTENTION AT THE EGRESS
  // Forty transactions wait for acknowledgments that the network holds, the
  // response port stops, and forty hits per bank queue up behind it. Once the
  // acknowledgments arrive, every bank and the engine have a response at the
  // head of their egress queues, and the port is let go. The arbiter takes
  // the heads in turn, so every five responses in a row come from five
  // sources until one of them runs out. The two responses in the port
  // buffer were chosen before the contention and are left out.
  localparam int CONTENTION_TRANSACTIONS = 40;
  localparam int CONTENTION_HITS = 40;
  localparam int CONTENTION_ROUNDS = 20;         // least that the window must hold
  localparam int EGRESS_SOURCES = BANKS + 1;
  localparam int PORT_BUFFER = 2;

  typedef struct {
    longint cycle;
    int source;
  } egress_beat_t;

  function automatic int contention_line(int index);
    return make_line(index % BANKS, 10 + index / BANKS, 16'h300);
  endfunction

  function automatic int hit_line(int bank, int index);
    return make_line(bank, 64 + index, 16'h310);
  endfunction

  // COMPLETION ORDER INSIDE EACH BANK
  // While the port is stopped the slice completes up to ten grants, some of
  // them before every transaction is ready, so the order is checked after them.
  localparam int COMPLETIONS_HELD = 10;
  localparam int LOWER_ACK_DELAY = 12;           // cycles between the upper and lower halves

  typedef struct {
    longint cycle;
    int id;
  } completion_grant_t;

  typedef struct {
    int core;
    int line;
  } transaction_t;

  // Ids at which a wrong bit in the mask of ids above the last grant would
  // have changed a checked grant
  bit [IDS_PER_BANK-1:0] above_checked [BANKS];

  function automatic int round_robin_index(bit [IDS_PER_BANK-1:0] ready, int last);
    for (int index = last + 1; index < IDS_PER_BANK; index++) begin
      if (ready[index]) begin
        return index;
      end
    end
    for (int index = 0; index < IDS_PER_BANK; index++) begin
      if (ready[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic completion_round_robin(input transaction_t transactions [$], input longint since);
    completion_grant_t grants [$];
    bit [IDS_PER_BANK-1:0] waiting [BANKS];
    int last [BANKS];
    int checked;
    int wrapped;
    int wrong;

    // IDS FROM THE SNOOPS
    foreach (waiting[b]) begin
      waiting[b] = '0;
      last[b] = -1;
    end
    foreach (transactions[i]) begin
      completion_grant_t grant;
      int line;
      line = transactions[i].line;
      grant.cycle = response_cycle(transactions[i].core, line);
      if (!snoop_seen.exists(line) || snoop_seen[line] < since || grant.cycle < since) begin
        fail($sformatf("completion round robin: no snoop or no grant for %s", line_name(line)));
        continue;
      end
      grant.id = snoop_id[line];
      if (grant.id / IDS_PER_BANK != line % BANKS) begin
        fail($sformatf("completion round robin: id %0d for %s of bank %0d", grant.id, line_name(line), line % BANKS));
      end
      waiting[grant.id / IDS_PER_BANK][grant.id % IDS_PER_BANK] = 1;
      grants.push_back(grant);
    end
    grants.sort() with (item.cycle);

    // ORDER OF THE GRANTS AT THE PORT
    checked = 0;
    wrapped = 0;
    wrong = 0;
    foreach (grants[j]) begin
      int bank;
      int index;
      int expected;
      bank = grants[j].id / IDS_PER_BANK;
      index = grants[j].id % IDS_PER_BANK;
      if (j >= COMPLETIONS_HELD && last[bank] >= 0) begin
        expected = round_robin_index(waiting[bank], last[bank]);
        checked++;
        if (index < last[bank]) begin
          wrapped++;
        end

        // IDS THE GRANT DEPENDS ON
        // A waiting id below the last grant would be taken if its above bit
        // were wrongly set. The expected id after a gap from a lower group,
        // or from the first id of its own group, would be passed over if its
        // bit were wrongly clear, provided another id waits.
        for (int k = 0; k < last[bank]; k++) begin
          if (waiting[bank][k] && k != expected) begin
            above_checked[bank][k] = 1;
          end
        end
        if (expected > last[bank] && last[bank] <= expected / 4 * 4 && $countones(waiting[bank]) > 1) begin
          above_checked[bank][expected] = 1;
        end
        if (index != expected) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("completion round robin: grant %0d (port cycle %0d) is id %0d, index %0d of bank %0d after index %0d, expected index %0d",
                           j, grants[j].cycle, grants[j].id, index, bank, last[bank], expected));
          end
        end
      end
      waiting[bank][index] = 0;
      last[bank] = index;
    end
    if (checked < transactions.size() - COMPLETIONS_HELD - BANKS) begin
      fail($sformatf("completion round robin: only %0d grants checked", checked));
    end
    if (wrapped == 0) begin
      fail("completion round robin: no checked grant wraps to a lower index");
    end
    $display("completion round robin: %0d of %0d grants checked against the order inside their bank, %0d wrap to a lower index, %0d out of order",
             checked, grants.size(), wrapped, wrong);
  endtask

  // HELD ACKNOWLEDGMENTS ONTO THE LANES
  // The first group is due at once and the later one after the delay. The
  // task returns once the lanes have taken every one, or after the limit.
  task automatic release_acks(input ack_t first [$], input ack_t later [$], input int delay, input int limit,
                              output longint drained);
    int waited;
    foreach (first[k]) begin
      first[k].due = cycle;
    end
    foreach (later[k]) begin
      later[k].due = cycle + delay;
    end
    cores.acks = {first, later};
    cores.ack_hold = 0;
    waited = 0;
    while (cores.acks.size() > 0 && waited < limit) begin
      tick(1);
      waited++;
    end
    drained = cycle;
  endtask

  task automatic egress_round_robin();
    transaction_t contention [$];
    egress_beat_t beats [$];
    ack_t upper_acks [$];
    ack_t lower_acks [$];
    int total [EGRESS_SOURCES];
    int seen [EGRESS_SOURCES];
    int window_end;
    int waited;
    int wrong;
    longint start;
    longint released;
    longint drained;

    start = cycle;

    // TRANSACTIONS WAITING FOR THEIR ACKNOWLEDGMENTS
    for (int i = 0; i < CONTENTION_TRANSACTIONS; i++) begin
      request(i % 8, contention_line(i), OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "egress owners");
    end
    cores.ack_hold = 1;
    for (int i = 0; i < CONTENTION_TRANSACTIONS; i++) begin
      void'(send(8 + i, contention_line(i), OP_READ_EXCLUSIVE));
      tick(2);
    end
    waited = 0;
    while (cores.acks.size() < CONTENTION_TRANSACTIONS && waited < 400) begin
      tick(1);
      waited++;
    end
    if (cores.acks.size() != CONTENTION_TRANSACTIONS) begin
      fail($sformatf("egress round robin: %0d acknowledgments held, expected %0d", cores.acks.size(),
                     CONTENTION_TRANSACTIONS));
    end

    // HITS BEHIND THE STOPPED PORT
    resp_mode = 3;
    tick(2);
    for (int k = 0; k < CONTENTION_HITS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        void'(send(48 + k % 16, hit_line(b, k), OP_READ_SHARED));
      end
    end
    tick(40);

    // UPPER HALF OF EACH BANK FIRST
    // The upper half of each bank's held ids goes on the lanes first and the
    // lower half LOWER_ACK_DELAY cycles later. Each bank then starts completing
    // in the middle of its ids, and the round robin must later wrap to the lowest.
    foreach (cores.acks[k]) begin
      ack_t ack;
      int same;
      int below;
      ack = cores.acks[k];
      same = 0;
      below = 0;
      foreach (cores.acks[n]) begin
        if (cores.acks[n].id / IDS_PER_BANK == cores.acks[k].id / IDS_PER_BANK) begin
          same++;
          if (cores.acks[n].id < cores.acks[k].id) begin
            below++;
          end
        end
      end
      if (2 * below >= same) begin
        upper_acks.push_back(ack);
      end
      else begin
        lower_acks.push_back(ack);
      end
    end
    released = cycle;
    release_acks(upper_acks, lower_acks, LOWER_ACK_DELAY, 60, drained);
    tick(60 - (drained - released));

    // A transaction is ready at most COMPLETION_CYCLES after its last
    // acknowledgment, and every one must be ready before the port resumes.
    if (cores.acks.size() > 0 || cycle - drained < COMPLETION_CYCLES) begin
      fail($sformatf("egress round robin: %0d acknowledgments left, last lane cycle %0d, port resumes in %0d",
                     cores.acks.size(), drained, cycle));
    end
    resp_mode = 0;
    settle("egress round robin");

    // ORDER AT THE PORT
    for (int i = 0; i < CONTENTION_TRANSACTIONS; i++) begin
      egress_beat_t beat;
      if (last_op(8 + i, contention_line(i)) != RESP_GRANT_EXCLUSIVE) begin
        fail($sformatf("egress round robin: core %0d got %0d for %s", 8 + i, last_op(8 + i, contention_line(i)),
                       line_name(contention_line(i))));
      end
      beat.cycle = response_cycle(8 + i, contention_line(i));
      beat.source = BANKS;
      beats.push_back(beat);
    end
    for (int k = 0; k < CONTENTION_HITS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        egress_beat_t beat;
        if (last_op(48 + k % 16, hit_line(b, k)) != RESP_GRANT_SHARED) begin
          fail($sformatf("egress round robin: core %0d got %0d for %s", 48 + k % 16, last_op(48 + k % 16, hit_line(b, k)),
                         line_name(hit_line(b, k))));
        end
        beat.cycle = response_cycle(48 + k % 16, hit_line(b, k));
        beat.source = b;
        beats.push_back(beat);
      end
    end
    beats.sort() with (item.cycle);

    foreach (total[s]) begin
      total[s] = 0;
      seen[s] = 0;
    end
    foreach (beats[j]) begin
      total[beats[j].source]++;
    end
    window_end = beats.size() - 1;
    foreach (beats[j]) begin
      seen[beats[j].source]++;
      if (seen[beats[j].source] == total[beats[j].source] && j < window_end) begin
        window_end = j;
      end
    end
    if (window_end - PORT_BUFFER + 1 < CONTENTION_ROUNDS * EGRESS_SOURCES) begin
      fail($sformatf("egress round robin: only %0d responses under full contention", window_end - PORT_BUFFER + 1));
    end

    wrong = 0;
    for (int j = PORT_BUFFER; j + EGRESS_SOURCES - 1 <= window_end; j++) begin
      bit [EGRESS_SOURCES-1:0] sources;
      sources = '0;
      for (int n = 0; n < EGRESS_SOURCES; n++) begin
        sources[beats[j + n].source] = 1;
      end
      if (sources != '1) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("egress round robin: responses %0d to %0d (port cycles %0d to %0d) come from sources %b only",
                         j, j + EGRESS_SOURCES - 1, beats[j].cycle, beats[j + EGRESS_SOURCES - 1].cycle, sources));
        end
      end
    end
    $display("egress round robin: %0d responses under full contention from %0d sources, %0d runs of %0d without every source",
             window_end - PORT_BUFFER + 1, EGRESS_SOURCES, wrong, EGRESS_SOURCES);
    for (int i = 0; i < CONTENTION_TRANSACTIONS; i++) begin
      contention.push_back('{core: 8 + i, line: contention_line(i)});
    end
    completion_round_robin(contention, start);
  endtask

  // EVERY ID OF EVERY BANK
  // All 128 ids are in flight at once and complete in three waves, by the
  // position of each index in its group of four: the last position, then the
  // second, then the first and third together. The ids of the other waves
  // are not ready, so the checked grants step over gaps at every group. Three
  // ids of each bank and wave go on the lanes first to fill the held grants
  // and to place the round robin, in the middle of the wave in the first
  // round and at its top in the second.
  localparam int LEAD_ACK_DELAY = 40;            // cycles between the leading ids and the rest of a wave
  localparam int LEADS_PER_BANK = 3;
  localparam int WAVES = 3;

  function automatic int every_id_line(int round, int bank, int index);
    return make_line(bank, 20 + index, 16'h320 + round);
  endfunction

  function automatic int every_id_requester(int bank, int index);
    return (bank * IDS_PER_BANK + index + CORES / 2) % CORES;
  endfunction

  function automatic int every_id_wave(int index);
    case (index % 4)
      3: return 0;
      1: return 1;
      default: return 2;
    endcase
  endfunction

  // Rank of an index among the indices of its wave
  function automatic int every_id_rank(int index);
    return every_id_wave(index) == 2 ? index / 2 : index / 4;
  endfunction

  function automatic bit every_id_lead(int round, int index);
    int size;
    int first;
    size = every_id_wave(index) == 2 ? IDS_PER_BANK / 2 : IDS_PER_BANK / 4;
    first = round == 0 ? size / 2 - LEADS_PER_BANK + 1 : size - LEADS_PER_BANK;
    return every_id_rank(index) >= first && every_id_rank(index) < first + LEADS_PER_BANK;
  endfunction

  task automatic every_id_round_robin();
    int covered;

    foreach (above_checked[b]) begin
      above_checked[b] = '0;
    end
    for (int round = 0; round < 2; round++) begin
      transaction_t started [$];
      ack_t held [$];
      longint since;
      int waited;
      since = cycle;

      // HOLDERS
      for (int index = 0; index < IDS_PER_BANK; index++) begin
        for (int b = 0; b < BANKS; b++) begin
          void'(send((b * IDS_PER_BANK + index) % CORES, every_id_line(round, b, index), OP_READ_EXCLUSIVE));
        end
      end
      settle("every id holders");

      // EVERY ID IN FLIGHT
      // Requests to one bank are eight cycles apart, so its four snoop
      // entries never fill. A request that still got retry is sent again.
      cores.ack_hold = 1;
      for (int attempt = 0; attempt < 3; attempt++) begin
        for (int index = 0; index < IDS_PER_BANK; index++) begin
          for (int b = 0; b < BANKS; b++) begin
            int line;
            int requester;
            line = every_id_line(round, b, index);
            requester = every_id_requester(b, index);
            if (attempt == 0 || last_op(requester, line) == RESP_RETRY) begin
              void'(send(requester, line, OP_READ_EXCLUSIVE));
              tick(2);
            end
          end
        end
        tick(40);
      end
      for (int index = 0; index < IDS_PER_BANK; index++) begin
        for (int b = 0; b < BANKS; b++) begin
          int line;
          line = every_id_line(round, b, index);
          if (snoop_seen.exists(line) && snoop_seen[line] >= since) begin
            started.push_back('{core: every_id_requester(b, index), line: line});
          end
        end
      end
      waited = 0;
      while (cores.acks.size() < started.size() && waited < 200) begin
        tick(1);
        waited++;
      end
      if (started.size() != OUTSTANDING || cores.acks.size() != OUTSTANDING) begin
        fail($sformatf("every id round robin: %0d transactions started and %0d acknowledgments held, expected %0d",
                       started.size(), cores.acks.size(), OUTSTANDING));
      end
      held = cores.acks;
      cores.acks.delete();
      resp_mode = 3;
      tick(2);

      for (int wave = 0; wave < WAVES; wave++) begin
        transaction_t members [$];
        ack_t leads [$];
        ack_t rest [$];
        longint released;
        longint drained;

        // LEADING IDS, THEN THE REST OF THE WAVE
        released = cycle;
        foreach (held[k]) begin
          ack_t ack;
          int index;
          ack = held[k];
          index = ack.id % IDS_PER_BANK;
          if (every_id_wave(index) != wave) begin
            continue;
          end
          if (every_id_lead(round, index)) begin
            leads.push_back(ack);
          end
          else begin
            rest.push_back(ack);
          end
        end
        release_acks(leads, rest, LEAD_ACK_DELAY, LEAD_ACK_DELAY + 20, drained);
        tick(COMPLETION_CYCLES + 2);
        if (cores.acks.size() > 0) begin
          fail($sformatf("every id round robin: round %0d wave %0d has %0d acknowledgments left, last lane cycle %0d",
                         round, wave, cores.acks.size(), drained));
        end

        // GRANTS OF THE WAVE
        foreach (started[i]) begin
          if (snoop_id.exists(started[i].line) && every_id_wave(snoop_id[started[i].line] % IDS_PER_BANK) == wave) begin
            members.push_back(started[i]);
          end
        end
        resp_mode = 0;
        foreach (members[i]) begin
          wait_response(members[i].core, members[i].line, released, 400, "every id round robin");
          if (last_op(members[i].core, members[i].line) != RESP_GRANT_EXCLUSIVE) begin
            fail($sformatf("every id round robin: core %0d got %0d for %s", members[i].core,
                           last_op(members[i].core, members[i].line), line_name(members[i].line)));
          end
        end
        completion_round_robin(members, since);
        resp_mode = 3;
        tick(2);
      end
      resp_mode = 0;
      settle("every id round robin");
    end

    // EVERY ID SHOWN
    // Each index of positions 1 to 3 in its group must have decided some
    // checked grant, since those are where the above mask is built by
    // position within the group.
    covered = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int index = 0; index < IDS_PER_BANK; index++) begin
        if (index % 4 == 0) begin
          continue;
        end
        if (above_checked[b][index]) begin
          covered++;
        end
        else begin
          fail($sformatf("every id round robin: index %0d of bank %0d decided no checked grant", index, b));
        end
      end
    end
    $display("every id round robin: %0d of %0d ids at positions 1 to 3 of their groups decided a checked grant",
             covered, BANKS * IDS_PER_BANK * 3 / 4);
  endtask

  // READIES TOGGLING
  task automatic test_ready_toggle();
    egress_round_robin();
    every_id_round_robin();
    make_pool(3, 10, 0);
    reserved_percent = 2;
    cores.delivery_jitter = 1;
    resp_mode = 2;
    snoop_mode = 2;
    start_traffic(100);
    tick(2500);
    snoop_opposite = 1;
    tick(2000);
    resp_mode = 1;
    snoop_mode = 1;
    tick(1000);
    resp_mode = 0;
    snoop_mode = 0;
  endtask

  // CONTROL RING
  task automatic expect_held(input string what);
    longint taken_before;
    taken_before = accepted;
    for (int i = 0; i < 200; i++) begin
      tick(1);
      if (req_ready) begin
        fail($sformatf("%s: req_ready high with accept enable 0", what));
        break;
      end
    end
    if (accepted != taken_before) begin
      fail($sformatf("%s: a request was taken with accept enable 0", what));
    end
  endtask

  task automatic test_ring();
    logic [7:0] data;
    logic [7:0] result;
    logic [7:0] frame [4];
    bit lost;
    int line;
    int hops [7] = '{1, 2, 5, 30, 61, 62, 63};

    // REGISTERS
    expect_register(RING_ADDR_ID, RING_ID_VALUE, "ID");
    expect_register(RING_ADDR_CONTROL, 8'h01, "CONTROL after reset");
    expect_register(RING_ADDR_STATUS, 8'h01, "STATUS after reset");
    ring_read(RING_ADDR_ERROR_CLEAR, data, result);
    if (data !== 8'h00 || result !== RING_RESULT_OK) begin
      fail($sformatf("ERROR_CLEAR reads %h with result %h, expected 00 with result 01", data, result));
    end
    for (int address = 4; address < 256; address += 37) begin
      ring_read(8'(address), data, result);
      if (result !== RING_RESULT_UNKNOWN || data !== 8'h00) begin
        fail($sformatf("read of register %h: data %h result %h", address, data, result));
      end
    end
    ring_write(RING_ADDR_ID, 8'h55, result);
    if (result !== RING_RESULT_UNKNOWN) begin
      fail($sformatf("write to ID: result %h", result));
    end
    ring_write(RING_ADDR_STATUS, 8'hFF, result);
    if (result !== RING_RESULT_UNKNOWN) begin
      fail($sformatf("write to STATUS: result %h", result));
    end
    ring_write(8'h9C, 8'hFF, result);
    if (result !== RING_RESULT_UNKNOWN) begin
      fail($sformatf("write to register 9C: result %h", result));
    end
    for (int address = 4; address < 256; address += 53) begin
      ring_write(8'(address), 8'(address * 7 + 3), result);
      if (result !== RING_RESULT_UNKNOWN) begin
        fail($sformatf("write to register %h: result %h", address, result));
      end
    end
    expect_register(RING_ADDR_ID, RING_ID_VALUE, "ID after writes");
    expect_status("STATUS after writes");

    // ACCEPT ENABLE
    ring_write_done(RING_ADDR_CONTROL, 8'h80);
    tick(60);
    expect_register(RING_ADDR_CONTROL, 8'h00, "CONTROL cleared");
    line = make_line(1, 80, 1);
    void'(send(1, line, OP_READ_SHARED));
    expect_held("accept enable 0");
    ring_write_done(RING_ADDR_CONTROL, 8'hFF);
    wait_response(1, line, cycle, 200, "accept enable 1");
    tick(60);
    expect_register(RING_ADDR_CONTROL, 8'h01, "CONTROL set");

    // DRAIN WITH ACCEPT ENABLE 0
    make_pool(2, 8, 0);
    resp_mode = 1;
    snoop_mode = 1;
    cores.delivery_jitter = 4;
    start_traffic(100);
    tick(300);
    ring_write_done(RING_ADDR_CONTROL, 8'h00);
    tick(60);
    traffic_on = 0;
    tick(400);
    if (!board.drained()) begin
      fail("the slice did not drain with accept enable 0");
    end
    expect_held("drain");
    resp_mode = 0;
    snoop_mode = 0;
    ring_write_done(RING_ADDR_CONTROL, 8'h01);
    settle("drain");

    // A WRITE WHILE THE LAST ONE IS CARRIED
    ring_write(RING_ADDR_CONTROL, 8'h00, result);
    if (result !== RING_RESULT_OK) begin
      fail($sformatf("first write: result %h", result));
    end
    ring_write(RING_ADDR_CONTROL, 8'h01, result);
    if (result !== RING_RESULT_OK && result !== RING_RESULT_BUSY) begin
      fail($sformatf("second write: result %h", result));
    end
    tick(80);
    expect_register(RING_ADDR_CONTROL, result == RING_RESULT_OK ? 8'h01 : 8'h00, "write after busy");
    ring_write_done(RING_ADDR_CONTROL, 8'h01);
    tick(60);
    expect_register(RING_ADDR_CONTROL, 8'h01, "CONTROL restored");

    // FRAMES FOR OTHER NODES AND IDLE BYTES
    foreach (hops[i]) begin
      int hop;
      hop = hops[i];
      ring_frame({2'b10, 6'(hop)}, 8'hA5, 8'hC3, frame, lost);
      if (lost || frame[0] !== {2'b10, hop == 63 ? 6'd63 : 6'(hop - 1)} || frame[2] !== 8'hC3 || frame[3] !== 8'h00) begin
        fail($sformatf("frame with hop %0d returned %h %h %h %h", hop, frame[0], frame[1], frame[2], frame[3]));
      end
    end
    ring_frame(8'hFF, 8'h01, 8'h00, frame, lost);
    if (lost || frame[0] !== 8'hFF || frame[2] !== 8'h00) begin
      fail("an answered frame was changed");
    end
    ring_frame(8'hC7, RING_ADDR_CONTROL, 8'h00, frame, lost);
    tick(60);
    expect_register(RING_ADDR_CONTROL, 8'h01, "write for another node");
    ring_idle_noise = 1;
    ring_tick(100);
    ring_frame(8'h80, 8'h80, 8'h80, frame, lost);
    if (lost || frame[3] !== RING_RESULT_UNKNOWN) begin
      fail("frame with bit 7 set in its address");
    end
    ring_idle_noise = 0;

    // STATUS DURING TRAFFIC
    make_pool(4, 8, 0);
    start_traffic(90);
    for (int i = 0; i < 10; i++) begin
      expect_register(RING_ADDR_STATUS, 8'h01, "STATUS during traffic");
      expect_register(RING_ADDR_ID, RING_ID_VALUE, "ID during traffic");
    end
  endtask

  // RESET RUNS
  // Checks CONTROL, then sets it back to 1 and shows that requests flow
  task automatic control_outcome(input bit allow_zero, input bit allow_one, input string what);
    logic [7:0] data;
    logic [7:0] result;
    int line;
    tick(80);
    ring_read(RING_ADDR_CONTROL, data, result);
    if (result !== RING_RESULT_OK || !(data === 8'h00 && allow_zero || data === 8'h01 && allow_one)) begin
      fail($sformatf("%s: CONTROL reads %h result %h", what, data, result));
    end
    if (data === 8'h00) begin
      expect_held(what);
    end
    ring_write_done(RING_ADDR_CONTROL, 8'h01);
    line = make_line(cycle % 4, 200, cycle % 512);
    request(2, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, what);
    request(2, line, OP_WRITEBACK, RESP_WRITEBACK_ACK, what);
  endtask

  // A ring write of CONTROL to 0, with rst_n falling a number of core cycles
  // after its command byte enters the ring
  task automatic write_under_core_reset(input int offset, input bit both, input bit ring_first);
    logic [7:0] result;
    fork
      begin
        logic [7:0] frame [4];
        bit lost;
        ring_frame(8'hC0, RING_ADDR_CONTROL, 8'h00, frame, lost);
      end
      begin
        while (ring_queue.size() == 0) begin
          tick(1);
        end
        while (ring_queue.size() == 4) begin
          @(ring_done);
        end
        tick(offset);
        if (both) begin
          fork
            core_reset_pulse(16, 1);
            begin
              ring_reset_begin();
              ring_tick(7);
              if (!ring_first) begin
                while (rst_n == 0) begin
                  tick(1);
                end
              end
              ring_reset_end();
            end
          join
        end
        else begin
          core_reset_pulse(16, 1);
        end
      end
    join
    wait_sweep();
    wait_ring_ready();
  endtask

  task automatic test_reset_core();
    logic [7:0] data;
    logic [7:0] result;
    int frames_before;
    int line;
    make_pool(3, 10, 0);
    cores.delivery_jitter = 2;

    // MID-TRAFFIC
    for (int i = 0; i < 4; i++) begin
      start_traffic(90);
      tick(200 + $urandom_range(400));
      junk_acks = 1;
      junk_requests = 1;
      if (i == 3) begin
        core_reset_begin();
        tick(4);
        ring_read(RING_ADDR_CONTROL, data, result);
        if (data !== 8'h01 || rst_n) begin
          fail($sformatf("CONTROL read during the core reset: %h", data));
        end
        while (cycle < reset_fall + 60) begin
          tick(1);
        end
        core_reset_end(1);
      end
      else begin
        core_reset_pulse(16, 1);
        if (i == 0) begin
          tick(80);
          expect_register(RING_ADDR_STATUS, 8'h00, "during the sweep");
          expect_register(RING_ADDR_CONTROL, 8'h01, "during the sweep");
        end
      end
      wait_sweep();
      settle("after the core reset");
      expect_status("after the core reset");
      expect_register(RING_ADDR_CONTROL, 8'h01, "after the core reset");
    end

    // WRITES DURING THE RESET ARE ANSWERED BUSY
    // The last data byte reaches the node at least 4 ns before rst_n rises.
    fork
      core_reset_pulse(120, 0);
      begin
        tick(21);
        while (cycle + 16 < reset_fall + 120) begin
          ring_write(RING_ADDR_CONTROL, 8'h00, result);
          if (result !== RING_RESULT_BUSY) begin
            fail($sformatf("write %0d cycles after rst_n fell: result %h, expected busy", cycle - reset_fall, result));
          end
        end
      end
    join
    expect_ready("after writes refused in the core reset");
    expect_register(RING_ADDR_CONTROL, 8'h01, "after writes refused in the core reset");

    // A WRITE 16 NS AFTER THE RESET IS TAKEN
    // Its data byte reaches the node 16 to 20 ns after cycle 0 of the rise.
    core_reset_pulse(16, 0);
    tick(9);
    ring_write(RING_ADDR_CONTROL, 8'h00, result);
    if (result !== RING_RESULT_OK) begin
      fail($sformatf("write 9 cycles after rst_n rose: result %h", result));
    end
    wait_sweep();
    control_outcome(1, 0, "write just after the core reset");

    // A WRITE CARRIED OUT BEFORE THE RESET IS UNDONE
    ring_write_done(RING_ADDR_CONTROL, 8'h00);
    tick(80);
    expect_register(RING_ADDR_CONTROL, 8'h00, "before the core reset");
    core_reset_pulse(16, 0);
    wait_sweep();
    control_outcome(0, 1, "write undone by the core reset");

    // RING CLOCK STOPPED WITH A WRITE OPEN
    // The bench may not look inside the design, so the open write is made at
    // the ports. ring_clk stops right after the node takes the data byte,
    // which leaves its request high with data 0 for as long as it is stopped.
    tick(80);
    frames_before = rx_count;
    ring_queue.push_back(8'hC0);
    ring_queue.push_back(RING_ADDR_CONTROL);
    ring_queue.push_back(8'h00);
    ring_queue.push_back(8'h00);
    while (ring_queue.size() > 0) begin
      ring_tick(1);
    end
    ring_clk_running = 0;
    tick(40);
    if (req_ready) begin
      fail("ring_clk stopped: the open write of CONTROL 0 was not carried out");
    end
    core_reset_pulse(16, 0);
    expect_ready("first core reset with ring_clk stopped");
    line = make_line(2, 210, 16'h31);
    request(3, line, OP_READ_EXCLUSIVE, RESP_GRANT_EXCLUSIVE, "ring_clk stopped");
    request(3, line, OP_WRITEBACK, RESP_WRITEBACK_ACK, "ring_clk stopped");
    core_reset_pulse($urandom_range(16, 36), 1);
    expect_ready("second core reset with ring_clk stopped");
    settle("second core reset with ring_clk stopped");
    request(4, line, OP_READ_SHARED, RESP_GRANT_SHARED, "ring_clk stopped");
    settle("ring_clk stopped");

    ring_clk_running = 1;
    ring_tick(8);
    if (rx_count != frames_before + 1 || rx_frames[rx_frames.size() - 1][3] !== RING_RESULT_OK) begin
      fail("ring_clk restarted: the write that was left open did not return done");
    end
    control_outcome(0, 1, "ring_clk restarted after two core resets");
    expect_status("ring_clk restarted after two core resets");

    // IN EACH CYCLE OF A RING WRITE
    for (int offset = 0; offset < 48; offset++) begin
      write_under_core_reset(offset, 0, 0);
      control_outcome(1, 1, $sformatf("core reset %0d cycles into a ring write", offset));
    end
    start_traffic(90);
    tick(500);
  endtask

  task automatic test_reset_ring();
    logic [7:0] data;
    logic [7:0] result;
    logic [7:0] frame [4];
    bit lost;
    make_pool(3, 10, 0);
    cores.delivery_jitter = 2;

    // MID-TRAFFIC, FIRST FRAME IN THE THIRD CYCLE
    for (int i = 0; i < 3; i++) begin
      start_traffic(90);
      tick(100 + $urandom_range(200));
      ring_idle_noise = 1;
      ring_reset_begin();
      ring_tick(2);
      ring_queue.push_back(8'h80);
      ring_queue.push_back(RING_ADDR_ID);
      ring_queue.push_back(8'h00);
      ring_queue.push_back(8'h00);
      ring_tick(5);
      ring_reset_end();
      ring_tick(1);
      ring_idle_noise = 0;
      ring_read(i == 0 ? RING_ADDR_ID : RING_ADDR_CONTROL, data, result);
      if (result !== RING_RESULT_OK || i == 0 && data !== RING_ID_VALUE || i > 0 && data !== 8'h00 && data !== 8'h01) begin
        fail($sformatf("first frame after the ring reset: data %h result %h", data, result));
      end
      wait_ring_ready();
      tick(80);
      expect_register(RING_ADDR_CONTROL, 8'h01, "CONTROL kept over the ring reset");
      expect_status("after the ring reset");
    end

    // IN EACH RING CYCLE OF A RING WRITE
    for (int offset = -3; offset < 16; offset++) begin
      if (offset < 0) begin
        fork
          begin
            ring_reset_begin();
            ring_tick(7);
            ring_reset_end();
          end
          begin
            ring_tick(4 + offset);
            ring_frame(8'hC0, RING_ADDR_CONTROL, 8'h00, frame, lost);
            if (!lost) begin
              fail("a frame was served during the ring reset");
            end
          end
        join
      end
      else begin
        fork
          ring_frame(8'hC0, RING_ADDR_CONTROL, 8'h00, frame, lost);
          begin
            while (ring_queue.size() == 0) begin
              ring_tick(1);
            end
            while (ring_queue.size() == 4) begin
              @(ring_done);
            end
            ring_tick(offset);
            ring_reset_begin();
            ring_tick(7);
            ring_reset_end();
          end
        join
      end
      wait_ring_ready();
      control_outcome(offset >= 0, offset < 12, $sformatf("ring reset %0d ring cycles into a ring write", offset));
    end

    // CORE CLOCK STOPPED OVER A RING RESET
    // The status request is high for about half of each transfer, so the
    // stop points are spread over a whole transfer.
    settle("before the core clock stops");
    for (int stop = 0; stop < 12; stop++) begin
      tick(1 + 3 * stop);
      clk_running = 0;
      ring_reset_begin();
      ring_tick(7 + stop % 9);
      ring_reset_end();
      wait_ring_ready();
      ring_tick(30 + 2 * stop);
      expect_register(RING_ADDR_CONTROL, 8'h00, $sformatf("ring reset with clk stopped (stop %0d)", stop));
      expect_register(RING_ADDR_STATUS, 8'h00, $sformatf("ring reset with clk stopped (stop %0d)", stop));
      expect_register(RING_ADDR_ID, RING_ID_VALUE, $sformatf("ring reset with clk stopped (stop %0d)", stop));
      clk_running = 1;
      expect_status($sformatf("clk restarted after a ring reset (stop %0d)", stop));
      expect_register(RING_ADDR_CONTROL, 8'h01, $sformatf("clk restarted after a ring reset (stop %0d)", stop));
    end
    control_outcome(0, 1, "clk restarted after ring resets");
    start_traffic(90);
    tick(500);
  endtask

  task automatic test_reset_both();
    make_pool(3, 10, 0);
    cores.delivery_jitter = 2;

    // RANDOM STARTS
    for (int i = 0; i < 6; i++) begin
      int gap;
      start_traffic(90);
      ring_idle_noise = 1;
      tick(100 + $urandom_range(400));
      gap = $urandom_range(30);
      junk_acks = 1;
      fork
        begin
          tick(i % 2 ? gap : 0);
          core_reset_pulse(16, 1);
        end
        begin
          tick(i % 2 ? 0 : gap);
          ring_reset_begin();
          ring_tick(7);
          ring_reset_end();
        end
      join
      ring_idle_noise = 0;
      wait_sweep();
      wait_ring_ready();
      settle("after both resets");
      expect_status("after both resets");
      control_outcome(0, 1, "after both resets");
    end

    // IN EACH CYCLE OF A RING WRITE
    for (int offset = 0; offset < 40; offset += 1) begin
      write_under_core_reset(offset, 1, offset % 2);
      control_outcome(1, 1, $sformatf("both resets %0d cycles into a ring write", offset));
    end
    start_traffic(90);
    tick(500);
  endtask

  // MAIN
  initial begin
    logic [7:0] data;
    logic [7:0] result;
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    seed = 1;
    cycle_limit = 400000;
    fill_marker_cycle = -1;
    fill_latency = -1;
    fill_history[0] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    board = new();
    cores = new();
    traffic_on = 0;
    traffic_percent = 0;
    phase_on = 0;
    junk_acks = 0;
    junk_requests = 0;
    snoop_opposite = 0;
    first_access_wanted = 0;
    ring_idle_noise = 0;
    resp_pending = 0;
    snoop_pending = 0;
    accepted = 0;
    rx_count = 0;
    phase_accepts = 0;
    phase_acks = 0;
    phase_snoops = 0;
    resp_mode = 0;
    snoop_mode = 0;
    reserved_percent = 0;
    in_position = 0;
    out_position = 0;
    for (int i = 0; i < 4; i++) begin
      predict_known[i] = 0;
    end

    // POWER-UP RESET
    core_reset = 1;
    reset_fall = 0;
    reset_rise = -1;
    ring_reset = 1;
    ring_fall = 0;
    ring_rise = -1;
    ring_tick(10);
    ring_reset_end();
    tick(4);
    core_reset_end(0);
    wait_sweep();
    wait_ring_ready();
    if (!req_ready) begin
      fail("req_ready low after the power-up sweep");
    end
    expect_register(RING_ADDR_ID, RING_ID_VALUE, "power-up");
    expect_status("power-up");

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "races": test_races();
      "evictions": test_evictions();
      "exhaustion": test_exhaustion();
      "duplicate_ack": test_duplicate_ack();
      "counters": test_counters();
      "ready_toggle": test_ready_toggle();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    // END OF RUN
    settle("end of run");
    expect_status("end of run");
    report_sent_queue_gates();
    errors += board.errors + cores.errors;
    if (cores.releases_checked > 0) begin
      $display("case no_notice_with_upgrade: %0d notices and writebacks checked against the outstanding tags, %0d held back beside a request",
               cores.releases_checked, cores.releases_held);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d cycles, %0d requests, %0d responses (%0d retries), %0d snoops, %0d lane acknowledgments, %0d transactions, %0d settled late, %0d retries for resources",
             test_name, cycle, accepted, board.responses, board.retries, board.snoops, board.lane_acks,
             board.txn_started, board.ambiguous, board.resource_retries);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
