`timescale 1ns/1ps

package directory_model;
  import banting_pkg::*;

  // The bank may look up a request after completions that reached the port
  // before its response, and may still count a transaction or snoop entry
  // shortly after the port has seen its grant or snoop.
  localparam int RESOURCE_SLACK = 16;

  // KINDS OF OUTCOME
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_RESPONSE = 1;
  localparam int OUTCOME_TRANSACTION = 2;

  typedef struct packed {
    logic [2:0] state;
    logic [15:0] tag;
    logic [5:0] owner;
    logic [7:0] count;
    logic [19:0] txn;
  } way_t;

  typedef way_t [WAYS-1:0] set_ways_t;

  function automatic int line_of(logic [1:0] bank, logic [7:0] set, logic [15:0] tag);
    return {6'd0, tag, set, bank};
  endfunction

  function automatic string line_name(int line);
    return $sformatf("b%0d s%0d t%h", line[1:0], line[9:2], line[25:10]);
  endfunction

  typedef class snoop_record;

  class transaction;
    int index;
    int bank;
    int set;
    int way;
    int seq;
    logic broadcast;
    logic [5:0] target;
    logic [15:0] line_tag;
    int expected;
    int remaining;
    logic [5:0] requester;
    logic [7:0] req_tag;
    logic grant_exclusive;
    logic install;
    logic [15:0] new_tag;
    longint accept_cycle;
    longint snoop_cycle = -1;
    longint last_answer_cycle = -1;
    bit last_answer_lane;
    longint grant_cycle = -1;
    bit applied;
    bit granted;
    snoop_record record;
    transaction after [$];
  endclass

  class snoop_record;
    snoop_packet_t packet;
    longint cycle;
    transaction owner;
    longint ack_cycles[$];
    bit live = 1;
  endclass

  class request_entry;
    request_packet_t packet;
    longint accept_cycle;
    int bank;
    int seq;
    bit evaluated;
    int outcome;
    logic [2:0] expected_op;
    transaction txn;
    bit response_seen;
    response_packet_t response;
    longint response_cycle;
    longint response_start;
    bit done;
  endclass

  typedef struct {
    int kind;
    logic [2:0] resp_op;
    set_ways_t ways;
    int applied;
    int answer_txn;
    int txn_way;
    logic broadcast;
    logic [5:0] target;
    logic [15:0] line_tag;
    int expected;
    logic grant_exclusive;
    logic install;
    logic [15:0] new_tag;
  } outcome_t;

  class directory_scoreboard;
    way_t directory [BANKS][SETS][WAYS];
    transaction transactions [$];
    transaction live [BANKS][$];
    request_entry queue [BANKS][$];
    request_entry outstanding [int];
    request_entry unanswered [BANKS][$];
    transaction expected_snoops [BANKS][$];
    snoop_record observed_snoops [BANKS][$];
    snoop_record by_id [128];
    int seq;
    longint now;

    // ERRORS AND FIGURES
    int errors;
    bit excess_error;
    bit idle_error;
    int hit_latency;
    int completion_latency;
    int completions_timed;
    int notice_latency;
    int responses;
    int retries;
    int snoops;
    int lane_acks;
    int txn_started;
    int ambiguous;
    int resource_retries;

    function new();
      reset();
      clear_latencies();
      errors = 0;
      seq = 0;
      now = 0;
      responses = 0;
      retries = 0;
      snoops = 0;
      lane_acks = 0;
      txn_started = 0;
      ambiguous = 0;
      resource_retries = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30) begin
        $display("[%0d] ERROR scoreboard: %s", now, message);
      end
    endfunction

    // Forget everything, as rst_n does
    function void reset();
      way_t empty;
      empty = '0;
      foreach (directory[b, s, w]) begin
        directory[b][s][w] = empty;
      end
      transactions.delete();
      for (int b = 0; b < BANKS; b++) begin
        live[b].delete();
        queue[b].delete();
        unanswered[b].delete();
        expected_snoops[b].delete();
        observed_snoops[b].delete();
      end
      outstanding.delete();
      for (int i = 0; i < 128; i++) begin
        by_id[i] = null;
      end
      excess_error = 0;
      idle_error = 0;
    endfunction

    function void clear_latencies();
      hit_latency = 0;
      completion_latency = 0;
      completions_timed = 0;
      notice_latency = 0;
    endfunction

    // PORT EVENTS
    function void accept_request(request_packet_t packet, longint cycle);
      request_entry entry;
      int key;
      now = cycle;
      entry = new();
      entry.packet = packet;
      entry.accept_cycle = cycle;
      entry.bank = packet.bank;
      entry.seq = seq++;
      key = {packet.core, packet.req_tag};
      if (packet.opcode != OP_EVICT_NOTICE) begin
        if (outstanding.exists(key)) begin
          fail($sformatf("bench reused core %0d tag %0d", packet.core, packet.req_tag));
        end
        outstanding[key] = entry;
      end
      queue[entry.bank].push_back(entry);
    endfunction

    function void observe_response(response_packet_t packet, longint cycle, longint start);
      int key;
      request_entry entry;
      now = cycle;
      responses++;
      if (packet.reserved != 0) begin
        fail($sformatf("response reserved bits %h", packet.reserved));
      end
      key = {packet.core, packet.req_tag};
      if (!outstanding.exists(key)) begin
        fail($sformatf("response op %0d core %0d tag %0d answers no request", packet.opcode, packet.core, packet.req_tag));
        return;
      end
      entry = outstanding[key];
      if (entry.response_seen) begin
        fail($sformatf("second response core %0d tag %0d", packet.core, packet.req_tag));
        return;
      end
      entry.response_seen = 1;
      entry.response = packet;
      entry.response_cycle = cycle;
      entry.response_start = start;
      if (packet.opcode == RESP_RETRY) begin
        retries++;
      end
      if (entry.evaluated) begin
        check_response(entry);
      end
    endfunction

    function void observe_snoop(snoop_packet_t packet, longint cycle);
      snoop_record record;
      int bank;
      now = cycle;
      snoops++;
      if (packet.reserved != 0) begin
        fail($sformatf("snoop reserved bits %h", packet.reserved));
      end
      if (packet.txn_id >= OUTSTANDING) begin
        fail($sformatf("snoop id %0d out of range", packet.txn_id));
        return;
      end
      if (by_id[packet.txn_id] != null && by_id[packet.txn_id].live) begin
        fail($sformatf("snoop id %0d reused while its transaction is in flight", packet.txn_id));
      end
      record = new();
      record.packet = packet;
      record.cycle = cycle;
      by_id[packet.txn_id] = record;
      bank = packet.bank;
      if (packet.txn_id / IDS_PER_BANK != bank) begin
        fail($sformatf("snoop id %0d is not an id of bank %0d", packet.txn_id, bank));
      end
      observed_snoops[bank].push_back(record);
    endfunction

    function void observe_ack(logic [6:0] id, logic [5:0] core, longint cycle);
      snoop_record record;
      now = cycle;
      lane_acks++;
      record = by_id[id];
      if (record == null || !record.live) begin
        idle_error = 1;
        return;
      end
      if (record.owner == null) begin
        record.ack_cycles.push_back(cycle);
      end
      else begin
        count_answer(record.owner, cycle, 1);
      end
    endfunction

    // ANSWERS TO A TRANSACTION
    function void count_answer(transaction t, longint cycle, bit lane);
      if (t.remaining == 0) begin
        excess_error = 1;
        return;
      end
      t.remaining--;
      if (cycle > t.last_answer_cycle || (cycle == t.last_answer_cycle && lane)) begin
        t.last_answer_cycle = cycle;
        t.last_answer_lane = lane;
      end
      if (t.remaining == 0) begin
        try_complete(t);
      end
    endfunction

    function bit ready(transaction t);
      return t.snoop_cycle >= 0 && t.remaining == 0;
    endfunction

    function void try_complete(transaction t);
      request_entry entry;
      int key;
      if (!ready(t) || t.granted) begin
        return;
      end
      key = {t.requester, t.req_tag};
      if (!outstanding.exists(key)) begin
        return;
      end
      entry = outstanding[key];
      if (entry.response_seen) begin
        check_response(entry);
      end
    endfunction

    // RESPONSE CHECKS
    function void check_response(request_entry entry);
      int key;
      longint ready_cycle;
      key = {entry.packet.core, entry.packet.req_tag};
      if (entry.outcome == OUTCOME_TRANSACTION) begin
        transaction t;
        t = entry.txn;
        if (!ready(t)) begin
          if (queue[entry.bank].size() == 0) begin
            fail($sformatf("grant core %0d tag %0d before its transaction %s completed (%0d answers missing, snoop %0s)",
                           entry.packet.core, entry.packet.req_tag, line_name(line_of(t.bank, t.set, t.line_tag)),
                           t.remaining, t.snoop_cycle >= 0 ? "sent" : "not sent"));
            finish_entry(entry);
          end
          return;
        end
        ready_cycle = t.last_answer_cycle > t.snoop_cycle ? t.last_answer_cycle : t.snoop_cycle;
        if (entry.response_cycle <= t.snoop_cycle) begin
          fail($sformatf("grant core %0d tag %0d left no later than its snoop", entry.packet.core, entry.packet.req_tag));
        end
        else if (entry.response_start <= ready_cycle) begin
          fail($sformatf("grant core %0d tag %0d valid before its last answer", entry.packet.core, entry.packet.req_tag));
        end
        if (entry.response.opcode != entry.expected_op) begin
          fail($sformatf("completion core %0d tag %0d opcode %0d, expected %0d", entry.packet.core,
                         entry.packet.req_tag, entry.response.opcode, entry.expected_op));
        end
        if (t.last_answer_cycle > t.snoop_cycle) begin
          int latency;
          latency = int'(entry.response_start - t.last_answer_cycle);
          if (t.last_answer_lane) begin
            completions_timed++;
            if (latency > completion_latency) begin
              completion_latency = latency;
            end
          end
          else if (latency > notice_latency) begin
            notice_latency = latency;
          end
        end
        t.grant_cycle = entry.response_cycle;
        t.granted = 1;
        t.record.live = 0;
      end
      else begin
        if (entry.response.opcode != entry.expected_op) begin
          fail($sformatf("response core %0d tag %0d op %0d line %s opcode %0d, expected %0d", entry.packet.core,
                         entry.packet.req_tag, entry.packet.opcode,
                         line_name(line_of(entry.packet.bank, entry.packet.set, entry.packet.line_tag)),
                         entry.response.opcode, entry.expected_op));
        end
        if (entry.response.opcode != RESP_RETRY) begin
          int latency;
          latency = int'(entry.response_start - entry.accept_cycle);
          if (latency > hit_latency) begin
            hit_latency = latency;
          end
        end
      end
      finish_entry(entry);
    endfunction

    function void finish_entry(request_entry entry);
      int key;
      key = {entry.packet.core, entry.packet.req_tag};
      entry.done = 1;
      if (outstanding.exists(key) && outstanding[key] == entry) begin
        outstanding.delete(key);
      end
    endfunction

    // COMPLETION INTO THE DIRECTORY
    function way_t completed_way(transaction t);
      way_t way;
      way.state = t.grant_exclusive ? STATE_EXCLUSIVE : STATE_SHARED_ONE;
      way.tag = t.install ? t.new_tag : t.line_tag;
      way.owner = t.requester;
      way.count = 1;
      way.txn = 0;
      return way;
    endfunction

    function void apply(transaction t);
      if (t.applied) begin
        return;
      end
      directory[t.bank][t.set][t.way] = completed_way(t);
      t.applied = 1;
    endfunction

    function int txn_index(way_t way);
      return int'(way.txn);
    endfunction

    function string set_text(set_ways_t ways);
      string text;
      text = "";
      for (int w = 0; w < WAYS; w++) begin
        if (ways[w].state == STATE_PENDING) begin
          transaction t;
          t = transactions[txn_index(ways[w])];
          text = {text, $sformatf(" [%0d P t%h ready %0d applied %0d inst %0d new %h]", w, ways[w].tag, ready(t), t.applied,
                                  t.install, t.new_tag)};
        end
        else begin
          text = {text, $sformatf(" [%0d s%0d t%h o%0d c%0d]", w, ways[w].state, ways[w].tag, ways[w].owner, ways[w].count)};
        end
      end
      return text;
    endfunction

    // EVALUATION AGAINST ONE SET
    // Completions of the ways in the mask are taken as already written
    function outcome_t evaluate(request_packet_t packet, set_ways_t start, int applied);
      outcome_t result;
      int hit;
      way_t way;
      logic [2:0] op;
      result.kind = OUTCOME_NONE;
      result.resp_op = RESP_RETRY;
      result.ways = start;
      result.applied = applied;
      result.answer_txn = -1;
      result.txn_way = -1;
      result.broadcast = 0;
      result.target = 0;
      result.line_tag = 0;
      result.expected = 0;
      result.grant_exclusive = 0;
      result.install = 0;
      result.new_tag = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (applied[w]) begin
          result.ways[w] = completed_way(transactions[txn_index(start[w])]);
        end
      end
      op = packet.opcode;
      if (op > OP_EVICT_NOTICE) begin
        result.kind = OUTCOME_RESPONSE;
        result.resp_op = RESP_RETRY;
        return result;
      end
      hit = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (result.ways[w].state != STATE_INVALID && result.ways[w].tag == packet.line_tag) begin
          hit = w;
        end
      end

      // WRITEBACK AND NOTICE
      if (op == OP_WRITEBACK || op == OP_EVICT_NOTICE) begin
        if (op == OP_WRITEBACK) begin
          result.kind = OUTCOME_RESPONSE;
          result.resp_op = RESP_WRITEBACK_ACK;
        end
        if (hit >= 0) begin
          way = result.ways[hit];
          if (way.state == STATE_PENDING) begin
            result.answer_txn = txn_index(way);
          end
          else if (way.count <= 1) begin
            result.ways[hit] = '0;
          end
          else begin
            result.ways[hit].count = way.count - 1;
          end
        end
        return result;
      end

      // READS AND UPGRADES ON A PRESENT LINE
      if (hit >= 0) begin
        way = result.ways[hit];
        result.kind = OUTCOME_RESPONSE;
        if (way.state == STATE_PENDING) begin
          result.resp_op = RESP_RETRY;
          return result;
        end
        if (op == OP_READ_SHARED) begin
          result.resp_op = RESP_GRANT_SHARED;
          if (way.state == STATE_SHARED_ONE && way.owner != packet.core) begin
            result.ways[hit].state = STATE_SHARED_MANY;
            result.ways[hit].count = 2;
          end
          else if (way.state == STATE_SHARED_MANY) begin
            result.ways[hit].count = way.count + 1;
          end
          else if (way.state == STATE_EXCLUSIVE && way.owner == packet.core) begin
            result.ways[hit].state = STATE_SHARED_ONE;
          end
          else if (way.state == STATE_EXCLUSIVE) begin
            start_transaction(result, hit, 0, way.owner, way.tag, 1, 0, 0, packet);
          end
          return result;
        end
        result.resp_op = RESP_GRANT_EXCLUSIVE;
        if (way.state == STATE_SHARED_MANY) begin
          start_transaction(result, hit, 1, 0, way.tag, int'(way.count), 1, 0, packet);
        end
        else if (way.owner == packet.core) begin
          result.ways[hit].state = STATE_EXCLUSIVE;
        end
        else begin
          start_transaction(result, hit, 0, way.owner, way.tag, 1, 1, 0, packet);
        end
        return result;
      end

      // READS AND UPGRADES ON AN ABSENT LINE
      result.kind = OUTCOME_RESPONSE;
      result.resp_op = RESP_RETRY;
      for (int w = 0; w < WAYS; w++) begin
        way = result.ways[w];
        if (way.state == STATE_PENDING) begin
          transaction t;
          t = transactions[txn_index(way)];
          if (t.install && t.new_tag == packet.line_tag) begin
            return result;
          end
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        if (result.ways[w].state == STATE_INVALID) begin
          result.resp_op = op == OP_READ_SHARED ? RESP_GRANT_SHARED : RESP_GRANT_EXCLUSIVE;
          result.ways[w].state = op == OP_READ_SHARED ? STATE_SHARED_ONE : STATE_EXCLUSIVE;
          result.ways[w].tag = packet.line_tag;
          result.ways[w].owner = packet.core;
          result.ways[w].count = 1;
          result.ways[w].txn = 0;
          return result;
        end
      end
      begin
        int victim;
        victim = -1;
        for (int w = 0; w < WAYS; w++) begin
          if (result.ways[w].state != STATE_PENDING) begin
            if (victim < 0 || result.ways[w].count < result.ways[victim].count) begin
              victim = w;
            end
          end
        end
        if (victim < 0) begin
          return result;
        end
        way = result.ways[victim];
        start_transaction(result, victim, way.state == STATE_SHARED_MANY, way.state == STATE_SHARED_MANY ? 6'd0 : way.owner,
                          way.tag, int'(way.count), op != OP_READ_SHARED, 1, packet);
        result.resp_op = op == OP_READ_SHARED ? RESP_GRANT_SHARED : RESP_GRANT_EXCLUSIVE;
      end
      return result;
    endfunction

    function void start_transaction(inout outcome_t result, input int way, input logic broadcast, input logic [5:0] target,
                                    input logic [15:0] line_tag, input int expected, input logic grant_exclusive,
                                    input logic install, input request_packet_t packet);
      result.kind = OUTCOME_TRANSACTION;
      result.txn_way = way;
      result.broadcast = broadcast;
      result.target = broadcast ? 6'd0 : target;
      result.line_tag = line_tag;
      result.expected = expected;
      result.grant_exclusive = grant_exclusive;
      result.install = install;
      result.new_tag = packet.line_tag;
    endfunction

    // RESOURCES
    // A retry for lack of an id or a snoop entry is allowed only where the
    // bank could have run out of either at its lookup.
    function bit resources_short(request_entry entry);
      int ids;
      int entries;
      ids = 0;
      entries = 0;
      foreach (live[entry.bank][i]) begin
        transaction t;
        t = live[entry.bank][i];
        if (t.seq < entry.seq) begin
          if (!t.granted || t.grant_cycle >= entry.accept_cycle - RESOURCE_SLACK) begin
            ids++;
          end
          if (t.snoop_cycle < 0 || t.snoop_cycle >= entry.accept_cycle - RESOURCE_SLACK) begin
            entries++;
          end
        end
      end
      return ids >= IDS_PER_BANK || entries >= SNOOP_FIFO_DEPTH;
    endfunction

    // REQUEST QUEUE OF EACH BANK
    function void commit(request_entry entry, outcome_t result);
      int set;
      transaction completed [$];
      set = entry.packet.set;
      for (int w = 0; w < WAYS; w++) begin
        if (result.applied[w]) begin
          completed.push_back(transactions[txn_index(directory[entry.bank][set][w])]);
          apply(completed[completed.size() - 1]);
        end
      end
      entry.evaluated = 1;
      entry.outcome = result.kind;
      entry.expected_op = result.resp_op;
      if (result.kind == OUTCOME_TRANSACTION) begin
        transaction t;
        t = new();
        t.index = transactions.size();
        t.bank = entry.bank;
        t.set = set;
        t.way = result.txn_way;
        t.seq = entry.seq;
        t.broadcast = result.broadcast;
        t.target = result.target;
        t.line_tag = result.line_tag;
        t.expected = result.expected;
        t.remaining = result.expected;
        t.requester = entry.packet.core;
        t.req_tag = entry.packet.req_tag;
        t.grant_exclusive = result.grant_exclusive;
        t.install = result.install;
        t.new_tag = result.new_tag;
        t.accept_cycle = entry.accept_cycle;
        transactions.push_back(t);
        live[entry.bank].push_back(t);
        result.ways[t.way].state = STATE_PENDING;
        result.ways[t.way].txn = t.index;
        entry.txn = t;
        t.after = completed;
        expected_snoops[entry.bank].push_back(t);
        txn_started++;
      end
      for (int w = 0; w < WAYS; w++) begin
        directory[entry.bank][set][w] = result.ways[w];
      end
      if (result.answer_txn >= 0) begin
        count_answer(transactions[result.answer_txn], entry.accept_cycle, 0);
      end
      if (entry.packet.opcode == OP_EVICT_NOTICE) begin
        entry.done = 1;
      end
      else if (result.kind == OUTCOME_RESPONSE) begin
        unanswered[entry.bank].push_back(entry);
        if (entry.response_seen) begin
          check_response(entry);
        end
      end
      else if (entry.response_seen) begin
        check_response(entry);
      end
    endfunction

    function set_ways_t current_set(int bank, int set);
      set_ways_t ways;
      for (int w = 0; w < WAYS; w++) begin
        ways[w] = directory[bank][set][w];
      end
      return ways;
    endfunction

    function bit snoop_matches(outcome_t result, snoop_packet_t packet, int bank, int set);
      return result.kind == OUTCOME_TRANSACTION && packet.kind == result.broadcast && packet.target == result.target
             && packet.line_tag == result.line_tag && packet.set == set && packet.bank == bank;
    endfunction

    // Returns 1 when the head of the bank's queue was settled
    function bit settle_head(int bank);
      request_entry entry;
      set_ways_t ways;
      outcome_t base;
      outcome_t candidates [$];
      bit pending;
      bit resources_low;
      bit by_snoop;
      logic [WAYS-1:0] completable;
      int refused_index;
      snoop_record evidence;
      entry = queue[bank][0];

      // Completions whose grant left before this request came are in place
      foreach (live[bank][i]) begin
        if (live[bank][i].granted && live[bank][i].grant_cycle < entry.accept_cycle) begin
          apply(live[bank][i]);
        end
      end
      ways = current_set(bank, entry.packet.set);
      pending = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (ways[w].state == STATE_PENDING) begin
          pending = 1;
        end
      end
      base = evaluate(entry.packet, ways, 0);
      resources_low = base.kind == OUTCOME_TRANSACTION && resources_short(entry);
      if (entry.packet.opcode >= OP_WRITEBACK || (!pending && !resources_low)) begin
        commit(entry, base);
        return 1;
      end

      // Ambiguous: settled by the response or the bank's next snoop
      by_snoop = 0;
      evidence = null;
      if (observed_snoops[bank].size() > expected_snoops[bank].size()) begin
        evidence = observed_snoops[bank][expected_snoops[bank].size()];
      end
      if (entry.response_seen && (evidence == null || entry.response_cycle <= evidence.cycle)) begin
        by_snoop = 0;
      end
      else if (evidence != null) begin
        by_snoop = 1;
      end
      else begin
        return 0;
      end
      ambiguous++;
      candidates.push_back(base);
      refused_index = -1;
      completable = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (ways[w].state == STATE_PENDING) begin
          transaction t;
          t = transactions[txn_index(ways[w])];
          if (ready(t) && !t.applied) begin
            completable[w] = 1;
          end
        end
      end
      for (int size = 1; size <= $countones(completable); size++) begin
        for (int mask = 1; mask < 256; mask++) begin
          if ((mask & ~int'(completable)) == 0 && $countones(mask) == size) begin
            candidates.push_back(evaluate(entry.packet, ways, mask));
          end
        end
      end
      foreach (candidates[i]) begin
        if (candidates[i].kind == OUTCOME_TRANSACTION && resources_short(entry)) begin
          outcome_t refused;
          refused = base;
          refused.kind = OUTCOME_RESPONSE;
          refused.resp_op = RESP_RETRY;
          refused.ways = ways;
          refused.applied = 0;
          candidates.push_back(refused);
          refused_index = candidates.size() - 1;
          break;
        end
      end
      foreach (candidates[i]) begin
        if (by_snoop && snoop_matches(candidates[i], evidence.packet, bank, entry.packet.set)) begin
          commit(entry, candidates[i]);
          return 1;
        end
        if (!by_snoop && candidates[i].kind == OUTCOME_RESPONSE && candidates[i].resp_op == entry.response.opcode) begin
          if (i == refused_index) begin
            resource_retries++;
          end
          commit(entry, candidates[i]);
          return 1;
        end
      end
      $display("[%0d] set %0d of bank %0d: %s", now, entry.packet.set, bank, set_text(ways));
      if (by_snoop) begin
        fail($sformatf("snoop kind %0d target %0d %s id %0d does not fit request core %0d op %0d %s",
                       evidence.packet.kind, evidence.packet.target,
                       line_name(line_of(evidence.packet.bank, evidence.packet.set, evidence.packet.line_tag)),
                       evidence.packet.txn_id, entry.packet.core, entry.packet.opcode,
                       line_name(line_of(entry.packet.bank, entry.packet.set, entry.packet.line_tag))));
      end
      else begin
        fail($sformatf("response opcode %0d does not fit request core %0d tag %0d op %0d %s (expected %0d)",
                       entry.response.opcode, entry.packet.core, entry.packet.req_tag, entry.packet.opcode,
                       line_name(line_of(entry.packet.bank, entry.packet.set, entry.packet.line_tag)), base.resp_op));
      end
      commit(entry, base);
      return 1;
    endfunction

    // SNOOPS IN BANK ORDER
    function bit match_snoop(int bank);
      transaction t;
      snoop_record record;
      snoop_packet_t packet;
      if (expected_snoops[bank].size() == 0 || observed_snoops[bank].size() == 0) begin
        return 0;
      end
      t = expected_snoops[bank].pop_front();
      record = observed_snoops[bank].pop_front();
      packet = record.packet;
      if (packet.kind != t.broadcast || packet.target != t.target || packet.line_tag != t.line_tag || packet.set != t.set) begin
        fail($sformatf("snoop kind %0d target %0d %s, expected kind %0d target %0d %s", packet.kind, packet.target,
                       line_name(line_of(packet.bank, packet.set, packet.line_tag)), t.broadcast, t.target,
                       line_name(line_of(t.bank, t.set, t.line_tag))));
      end
      foreach (unanswered[bank][i]) begin
        request_entry earlier;
        earlier = unanswered[bank][i];
        if (earlier.seq < t.seq && (!earlier.response_seen || earlier.response_cycle >= record.cycle)) begin
          fail($sformatf("snoop %s left before the response to core %0d tag %0d produced ahead of it",
                         line_name(line_of(packet.bank, packet.set, packet.line_tag)), earlier.packet.core,
                         earlier.packet.req_tag));
          break;
        end
      end
      // A lookup that saw a completion's state comes after its grant
      foreach (t.after[i]) begin
        if (!t.after[i].granted || t.after[i].grant_cycle >= record.cycle) begin
          fail($sformatf("snoop %s left before the grant to core %0d tag %0d of the completion that it follows",
                         line_name(line_of(packet.bank, packet.set, packet.line_tag)), t.after[i].requester,
                         t.after[i].req_tag));
        end
      end
      while (unanswered[bank].size() > 0 && unanswered[bank][0].response_seen) begin
        void'(unanswered[bank].pop_front());
      end
      t.snoop_cycle = record.cycle;
      t.record = record;
      record.owner = t;
      foreach (record.ack_cycles[i]) begin
        count_answer(t, record.ack_cycles[i], 1);
      end
      record.ack_cycles.delete();
      if (t.remaining == 0) begin
        try_complete(t);
      end
      return 1;
    endfunction

    function void prune(int bank);
      while (live[bank].size() > 0 && live[bank][0].granted && live[bank][0].grant_cycle < now - 4 * RESOURCE_SLACK
             && queue[bank].size() == 0) begin
        apply(live[bank][0]);
        void'(live[bank].pop_front());
      end
    endfunction

    // Called once a cycle after every port event of that cycle
    function void progress(longint cycle);
      bit moved;
      now = cycle;
      do begin
        moved = 0;
        for (int b = 0; b < BANKS; b++) begin
          while (match_snoop(b)) begin
            moved = 1;
          end
          while (queue[b].size() > 0) begin
            if (settle_head(b)) begin
              void'(queue[b].pop_front());
              moved = 1;
            end
            else begin
              break;
            end
          end
        end
      end while (moved);
      for (int b = 0; b < BANKS; b++) begin
        prune(b);
      end
    endfunction

    // QUIESCENT STATE
    function bit drained();
      for (int b = 0; b < BANKS; b++) begin
        if (queue[b].size() > 0 || expected_snoops[b].size() > 0 || observed_snoops[b].size() > 0) begin
          return 0;
        end
        foreach (live[b][i]) begin
          if (!live[b][i].granted) begin
            return 0;
          end
        end
      end
      return outstanding.size() == 0;
    endfunction

    function void report_leftovers();
      for (int b = 0; b < BANKS; b++) begin
        if (queue[b].size() > 0) begin
          fail($sformatf("bank %0d: %0d requests never settled, first core %0d tag %0d op %0d %s", b, queue[b].size(),
                         queue[b][0].packet.core, queue[b][0].packet.req_tag, queue[b][0].packet.opcode,
                         line_name(line_of(queue[b][0].packet.bank, queue[b][0].packet.set, queue[b][0].packet.line_tag))));
        end
        if (expected_snoops[b].size() > 0) begin
          fail($sformatf("bank %0d: %0d snoops never seen, first %s", b, expected_snoops[b].size(),
                         line_name(line_of(b, expected_snoops[b][0].set, expected_snoops[b][0].line_tag))));
        end
        if (observed_snoops[b].size() > 0) begin
          fail($sformatf("bank %0d: %0d snoops that no request started, first %s", b, observed_snoops[b].size(),
                         line_name(line_of(b, observed_snoops[b][0].packet.set, observed_snoops[b][0].packet.line_tag))));
        end
        foreach (live[b][i]) begin
          if (!live[b][i].granted) begin
            fail($sformatf("transaction %s for core %0d tag %0d never completed (%0d answers missing, snoop %0s)",
                           line_name(line_of(b, live[b][i].set, live[b][i].line_tag)), live[b][i].requester,
                           live[b][i].req_tag, live[b][i].remaining, live[b][i].snoop_cycle >= 0 ? "sent" : "not sent"));
            break;
          end
        end
      end
      foreach (outstanding[key]) begin
        fail($sformatf("request core %0d tag %0d op %0d never answered", outstanding[key].packet.core,
                       outstanding[key].packet.req_tag, outstanding[key].packet.opcode));
        break;
      end
    endfunction

    // Every completion in place; returns the entry of a line, or state invalid
    function way_t lookup(int line);
      way_t none;
      none = '0;
      for (int b = 0; b < BANKS; b++) begin
        foreach (live[b][i]) begin
          if (live[b][i].granted) begin
            apply(live[b][i]);
          end
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        way_t way;
        way = directory[line[1:0]][line[9:2]][w];
        if (way.state != STATE_INVALID && way.tag == line[25:10]) begin
          return way;
        end
      end
      return none;
    endfunction

  endclass

endpackage
