`timescale 1ns/1ps

package core_agents;
  import banting_pkg::*;

  localparam int CORES = 64;

  // HOLDING KINDS
  localparam int HELD_SHARED = 1;
  localparam int HELD_EXCLUSIVE = 2;

  typedef struct {
    bit is_snoop;
    response_packet_t response;
    snoop_packet_t snoop;
    longint due;
  } delivery_t;

  typedef struct {
    logic [6:0] id;
    logic [5:0] core;
    longint due;
  } ack_t;

  // Cores and the network between them and the slice. Each core receives
  // the slice's responses and snoops from one ordered stream.
  class core_cluster;
    int holds [CORES][int];
    int requested [CORES][int];
    int tag_line [CORES][256];
    logic [2:0] tag_op [CORES][256];
    bit tag_busy [CORES][256];
    int next_tag [CORES];
    delivery_t stream [CORES][$];
    longint last_due [CORES];
    bit hold [CORES];
    int holders [int];
    int touched [int];
    ack_t acks [$];
    int outstanding;
    bit release_on_grant [int];
    longint release_grant [int];
    request_packet_t releases [$];
    int releases_checked;
    int releases_held;
    int duplicate_acks;
    int ack_backlog;
    bit ack_shuffle;
    bit ack_draining;
    bit ack_hold;
    bit ack_scatter;
    bit repeat_reads;

    // NETWORK DELAYS
    int delivery_jitter;
    int ack_jitter;

    // RECORD AND ERRORS
    int errors;
    longint now;
    logic [2:0] last_response [int];
    longint last_response_cycle [int];
    longint port_cycle [int];

    function new();
      forget();
      errors = 0;
      now = 0;
      releases_checked = 0;
      releases_held = 0;
      delivery_jitter = 0;
      ack_jitter = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30) begin
        $display("[%0d] ERROR cores: %s", now, message);
      end
    endfunction

    // Every core drops its lines and requests, and the network drains
    function void forget();
      for (int c = 0; c < CORES; c++) begin
        holds[c].delete();
        requested[c].delete();
        stream[c].delete();
        last_due[c] = 0;
        hold[c] = 0;
        next_tag[c] = 0;
        for (int t = 0; t < 256; t++) begin
          tag_busy[c][t] = 0;
        end
      end
      holders.delete();
      touched.delete();
      acks.delete();
      last_response.delete();
      last_response_cycle.delete();
      port_cycle.delete();
      release_on_grant.delete();
      release_grant.delete();
      releases.delete();
      outstanding = 0;
      duplicate_acks = 0;
      ack_backlog = 0;
      ack_shuffle = 0;
      ack_draining = 0;
      ack_hold = 0;
      ack_scatter = 0;
      repeat_reads = 0;
    endfunction

    function int record_key(int core, int line);
      return (core << 26) | line;
    endfunction

    function bit holds_line(int core, int line);
      return holds[core].exists(line);
    endfunction

    function int held_kind(int core, int line);
      return holds[core].exists(line) ? holds[core][line] : 0;
    endfunction

    function int holder_count(int line);
      return holders.exists(line) ? holders[line] : 0;
    endfunction


    function bit idle();
      if (acks.size() > 0 || outstanding > 0) begin
        return 0;
      end
      for (int c = 0; c < CORES; c++) begin
        if (stream[c].size() > 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // REQUESTS
    // Returns 0 when the core may not send this request now
    function bit issue(int core, int line, logic [2:0] op, output request_packet_t packet);
      int tag;
      packet = '0;
      if (requested[core].exists(line)) begin
        if (op == OP_WRITEBACK || op == OP_EVICT_NOTICE) begin
          releases_held++;
        end
        return 0;
      end
      // Core obligation 1, which a test may lift for read-shared
      if ((op == OP_READ_SHARED || op == OP_READ_EXCLUSIVE) && holds[core].exists(line)
          && !(repeat_reads && op == OP_READ_SHARED)) begin
        return 0;
      end
      if ((op == OP_WRITEBACK || op == OP_EVICT_NOTICE) && !holds[core].exists(line)) begin
        return 0;
      end
      tag = -1;
      for (int i = 0; i < 256; i++) begin
        if (!tag_busy[core][(next_tag[core] + i) % 256]) begin
          tag = (next_tag[core] + i) % 256;
          break;
        end
      end
      if (tag < 0) begin
        return 0;
      end
      next_tag[core] = (tag + 1) % 256;
      packet.opcode = op;
      packet.core = core;
      packet.req_tag = tag;
      packet.bank = line[1:0];
      packet.set = line[9:2];
      packet.line_tag = line[25:10];
      touched[line] = 1;
      if (op == OP_WRITEBACK || op == OP_EVICT_NOTICE) begin
        check_release(core, line, op);
        drop(core, line);
      end
      if (op != OP_EVICT_NOTICE) begin
        tag_busy[core][tag] = 1;
        tag_line[core][tag] = line;
        tag_op[core][tag] = op;
        requested[core][line] = op;
        outstanding++;
      end
      return 1;
    endfunction

    // Core obligation 5, held against the tag table rather than the
    // request map that the core consults before it sends
    function void check_release(int core, int line, logic [2:0] op);
      releases_checked++;
      for (int t = 0; t < 256; t++) begin
        if (tag_busy[core][t] && tag_line[core][t] == line) begin
          fail($sformatf("core %0d sends op %0d for %s with its op %0d (tag %0d) outstanding", core, op,
                         $sformatf("b%0d s%0d t%h", line[1:0], line[9:2], line[25:10]), tag_op[core][t], t));
        end
      end
    endfunction

    function void drop(int core, int line);
      if (holds[core].exists(line)) begin
        holds[core].delete(line);
        holders[line] = holders[line] - 1;
      end
    endfunction

    // NETWORK TO THE CORES
    function longint due_time(int core, longint cycle);
      longint due;
      due = cycle + 1 + (delivery_jitter > 0 ? $urandom_range(delivery_jitter) : 0);
      if (due < last_due[core]) begin
        due = last_due[core];
      end
      last_due[core] = due;
      return due;
    endfunction

    function void push_response(response_packet_t packet, longint cycle);
      delivery_t item;
      if (tag_busy[packet.core][packet.req_tag]) begin
        port_cycle[record_key(packet.core, tag_line[packet.core][packet.req_tag])] = cycle;
      end
      item.is_snoop = 0;
      item.response = packet;
      item.snoop = '0;
      item.due = due_time(packet.core, cycle);
      stream[packet.core].push_back(item);
    endfunction

    function void push_snoop(snoop_packet_t packet, longint cycle);
      delivery_t item;
      item.is_snoop = 1;
      item.response = '0;
      item.snoop = packet;
      for (int c = 0; c < CORES; c++) begin
        if (packet.kind == SNOOP_BROADCAST || packet.target == c) begin
          item.due = due_time(c, cycle);
          stream[c].push_back(item);
        end
      end
    endfunction

    function void deliver(longint cycle);
      now = cycle;
      for (int c = 0; c < CORES; c++) begin
        while (!hold[c] && stream[c].size() > 0 && stream[c][0].due <= cycle) begin
          delivery_t item;
          item = stream[c].pop_front();
          if (item.is_snoop) begin
            receive_snoop(c, item.snoop);
          end
          else begin
            receive_response(c, item.response);
          end
        end
      end
    endfunction


    function void receive_response(int core, response_packet_t packet);
      int line;
      logic [2:0] op;
      if (!tag_busy[core][packet.req_tag]) begin
        fail($sformatf("core %0d got response op %0d for free tag %0d", core, packet.opcode, packet.req_tag));
        return;
      end
      line = tag_line[core][packet.req_tag];
      op = tag_op[core][packet.req_tag];
      tag_busy[core][packet.req_tag] = 0;
      requested[core].delete(line);
      outstanding--;
      last_response[record_key(core, line)] = packet.opcode;
      last_response_cycle[record_key(core, line)] = now;
      if (packet.opcode == RESP_GRANT_SHARED || packet.opcode == RESP_GRANT_EXCLUSIVE) begin
        if (op >= OP_WRITEBACK) begin
          fail($sformatf("core %0d got a grant for op %0d", core, op));
          return;
        end
        take(core, line, packet.opcode == RESP_GRANT_EXCLUSIVE ? HELD_EXCLUSIVE : HELD_SHARED);
        if (release_on_grant.exists(record_key(core, line))) begin
          request_packet_t writeback;
          release_on_grant.delete(record_key(core, line));
          release_grant[record_key(core, line)] = now;
          if (issue(core, line, OP_WRITEBACK, writeback)) begin
            releases.push_back(writeback);
          end
        end
      end
      else if (packet.opcode == RESP_WRITEBACK_ACK && op != OP_WRITEBACK) begin
        fail($sformatf("core %0d got a writeback-ack for op %0d", core, op));
      end
      else if (packet.opcode > RESP_RETRY) begin
        fail($sformatf("core %0d got response opcode %0d", core, packet.opcode));
      end
    endfunction

    // Ownership: an exclusive holder is alone
    function void take(int core, int line, int kind);
      int others;
      others = holder_count(line) - (holds[core].exists(line) ? 1 : 0);
      if (kind == HELD_EXCLUSIVE && others > 0) begin
        fail($sformatf("core %0d granted %s exclusive while %0d other cores hold it", core,
                       $sformatf("b%0d s%0d t%h", line[1:0], line[9:2], line[25:10]), others));
      end
      if (kind == HELD_SHARED) begin
        for (int c = 0; c < CORES; c++) begin
          if (c != core && holds[c].exists(line) && holds[c][line] == HELD_EXCLUSIVE) begin
            fail($sformatf("core %0d granted %s shared while core %0d holds it exclusive", core,
                           $sformatf("b%0d s%0d t%h", line[1:0], line[9:2], line[25:10]), c));
          end
        end
      end
      if (!holds[core].exists(line)) begin
        holders[line] = holder_count(line) + 1;
      end
      holds[core][line] = kind;
    endfunction

    // A holder answers at once, whatever it has requested; others drop it
    function void receive_snoop(int core, snoop_packet_t packet);
      int line;
      ack_t ack;
      line = {6'd0, packet.line_tag, packet.set, packet.bank};
      if (!holds[core].exists(line)) begin
        return;
      end
      drop(core, line);
      ack.id = packet.txn_id;
      ack.core = core;
      ack.due = now + (ack_jitter > 0 ? $urandom_range(ack_jitter) : 0);
      acks.push_back(ack);
      if (duplicate_acks > 0) begin
        acks.push_back(ack);
        duplicate_acks--;
      end
    endfunction

    // Up to eight acknowledgments that are due, in order. Scattered, a cycle
    // carries a random number of them on randomly chosen lanes.
    function void take_acks(longint cycle, output logic [7:0] valid, output logic [127:0] data);
      int count;
      int limit;
      int lane;
      int first_lane;
      int order [LANES];
      valid = '0;
      data = '0;
      count = 0;
      first_lane = $urandom_range(LANES - 1);
      for (int i = 0; i < LANES; i++) begin
        order[i] = (first_lane + i) % LANES;
      end
      limit = LANES;
      if (ack_scatter) begin
        order.shuffle();
        limit = $urandom_range(LANES, 1);
      end
      if (ack_hold) begin
        return;
      end
      if (acks.size() >= ack_backlog) begin
        if (ack_backlog > 0 && !ack_draining && ack_shuffle) begin
          acks.shuffle();
        end
        ack_draining = 1;
      end
      else if (acks.size() == 0) begin
        ack_draining = 0;
      end
      if (ack_backlog > 0 && !ack_draining) begin
        return;
      end
      while (count < limit && acks.size() > 0 && acks[0].due <= cycle) begin
        ack_t ack;
        ack = acks.pop_front();
        lane = order[count];
        valid[lane] = 1;
        data[16 * lane +: 16] = {3'($urandom), ack.core, ack.id};
        count++;
      end
    endfunction

  endclass

endpackage
