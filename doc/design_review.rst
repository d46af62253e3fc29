Banting-DIR design review
=========================

The plan was reviewed twice by engineers who had no part in it, working concrete
cases through it. Each row gives the failing case, its severity, the fix now in
the design or the reason for none, and the test or run that covers it. Bench
runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - 1
     - ``resp_ready`` falls while beat B is shown. A ready seen a cycle late loses B or shows it twice; on the snoop port a lost broadcast hangs its counter and a repeated one completes early.
     - high
     - Each ready drives the hold enable of its port's output register in the same cycle, behind a two-entry buffer.
     - bench ``test=ready_toggle``: both readies toggle every cycle at full rate; every beat is checked once against the model
   * - 2
     - A's grant for X waits in the egress with ``resp_ready`` low; B's read-exclusive sends A a directed invalidation that leaves first; A drops it and the counter never reaches zero.
     - high
     - Replaced. The first fix, a core rule to hold such an invalidation until the response, deadlocks an upgrade (second review, case 1). The slice now holds every snoop until every response produced before it has left (snoop fence), and the network keeps the slice's order to each core.
     - message model (fence removed: counterexample); bench ``test=races``, invalidation meeting a grant held by ``resp_ready`` low, cases ``fence_upgrade`` and ``fence_two_queues``
   * - 3
     - A snoop waits on ``snoop_ready``; A's notice completes T; A is granted X again and the stale invalidation destroys the new copy.
     - high
     - A snoop counts as sent only when it leaves the port; completion waits for it.
     - message model; bench ``test=races``, notice racing a directed eviction with ``snoop_ready`` low, case ``notice_before_snoop``
   * - 4
     - A miss in a full set retries; each retry evicts another line, so eight retries leave all ways pending and the freed way goes to a later miss.
     - high
     - An eviction serves its requester: the record keeps the new tag and the completion installs it. A miss on a tag being installed, or with no eligible way, gets retry and starts nothing.
     - pipeline model; bench ``test=evictions``, case ``install_retry``
   * - 5
     - With one invalidating request per cycle, a completion per request as a full lookup needs the whole array.
     - high
     - A completion reads and writes only the macro of its way and can share a cycle with a write to another macro; about 75% of array slots in the worst mix.
     - bench ``test=workload``: ``request_rate`` and ``ack_rate`` measured in one phase
   * - 6
     - A notice that stands in for the last acknowledgment passes the bank pipeline first and misses 7 cycles.
     - medium
     - The 7-cycle limit counts from the lanes; the notice path (13 cycles) is stated in the interface specification and measured.
     - bench ``test=latency`` prints ``completion_latency`` and ``notice_latency``
   * - 7
     - 550 ps of input delay plus the top wire reach the engine's lane pins near 660 ps, past a 600 ps partition budget.
     - medium
     - The lanes go straight to engine flops at its west edge; the engine's budget for them is 700 ps.
     - engine and flat timing at the slow corner
   * - 8
     - Requester, tag and kind plus a line address do not fit a 32-bit record.
     - medium
     - Responses carry core and tag only; the record is requester 6, tag 8, grant kind 1, install 1, new tag 16.
     - bench checks every response field against the model
   * - 9
     - An extra acknowledgment wraps the 7-bit counter to 127 and hangs the transaction silently.
     - medium
     - Excess matches hold the counter at zero and set a sticky error; ready-to-complete is latched at zero.
     - bench ``test=duplicate_ack``: duplicated acknowledgment, STATUS read over the ring; ``test=counters``: an excess acknowledgment on every id
   * - 10
     - ``ring_rst_n`` clears a hold register in the core's capture cycle; the core stores a mix.
     - medium
     - Hold registers have no reset; only a sender waits for the other side's signal to be low after its reset.
     - bench reset runs, reset asserted in each cycle of a transfer
   * - 11
     - A gated register's clock stays off during reset, so it keeps its power-up value.
     - medium
     - The clock-gate wrapper ORs the domain's reset into the enable.
     - four-state simulation; gate-level runs from random starts
   * - 12
     - The core reset clears the fill stations and drops beats in flight.
     - medium
     - The stations have no reset.
     - bench reset runs check the fill bus across ``rst_n``
   * - 13
     - One source point per bump gives 2.7% of drop at the top.
     - medium
     - Partitions 1.0%, top 2.0%; each bump is given to sign-off as points across its pad.
     - ``ir`` at every level
   * - 14
     - 0.119 um2 a cell leaves no room for hold buffers and growth from scan to route.
     - medium
     - Utilization is defined at the floorplan and reported after route; sizes are reset from the first synthesis.
     - floorplan check script; utilization at floorplan and after route

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R1
     - Under the hold rule, A's upgrade on a line that A and B share waits for A's acknowledgment, which A holds until the response: deadlock. And a non-holder C that held the broadcast answers it after its own grant and drops the new copy.
     - high
     - The hold rule is deleted. A core answers by what it holds on arrival (core obligation 3); the snoop fence provides the order that finding 2 needed.
     - message model (old rule: counterexample); bench ``test=races``, upgrade by one of two sharers and read-exclusive by a non-holder
   * - R2
     - ``rst_n`` drops the core side's acknowledge before the ring side sees it; the core then waits for the request to fall and the ring side for the acknowledge: the handshake hangs.
     - medium
     - Only a sender waits for the other side to be low, and a receiver holds its acknowledge high while its own side is in reset, so the sender closes its transfer (finding M4).
     - bench reset runs, ``rst_n`` asserted in each cycle of a ring write
   * - R3
     - ``rst_n`` alone forgets live copies, and an acknowledgment still in the network completes a new transaction that reuses its id.
     - medium
     - No fix inside the slice is possible, because the lanes have no ready. The integration notes require the cores to drop the slice's lines and the network to drain before requests resume; CONTROL accept enable helps software hold the port closed. The bench's reset runs follow that rule.
     - bench reset runs

Findings from the models and the bench
--------------------------------------

These were found by the protocol models, by the top-level bench and by
simulation from random start states, and changed the plan. They were checked
the same way as the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - M1
     - A grant of X to core 1 waits in the engine's egress queue; core 0's read-exclusive of X marks its invalidation with one response ahead; a later grant of Y to core 1 from a bank leaves first and meets the mark, so the invalidation of X leaves ahead of the grant of X.
     - high
     - The fence keeps entered and left counts per egress source, and a snoop waits until every source has reached its mark.
     - message model (variant ``COUNT_FENCE``: counterexample); bench ``test=races``, case ``fence_two_queues``
   * - M2
     - Completions for sets A and B are queued, A at the head and blocked by its set interlock; B's requester answers its grant at once and its new request issues ahead of B's completion, finding the line still pending.
     - high
     - The bank issues no request while any completion is queued, and a completion reaches the bank's queue before its grant can bring a new request there.
     - pipeline model (variant ``PASS_COMPLETION``: counterexample); bench ``test=exhaustion``, case ``completion_order``
   * - M3
     - Core 1 shares X, sends an upgrade and then a notice for X; the upgrade is granted, the notice frees the way, and core 1 holds X exclusive in a line the directory has dropped.
     - high
     - Core obligation 5: no notice or writeback for a line while the core's own request for it is outstanding.
     - message model (variant ``NOTICE_DURING_REQUEST``: counterexample); bench check on every notice and writeback in every run, and case ``no_notice_with_upgrade``
   * - M4
     - ``ring_clk`` has not run since power-up, and the ring node's request flop holds 1 with random hold data. After ``rst_n`` the core side serves that request: CONTROL is written 0 (``req_ready`` never rises) or a spurious ERROR_CLEAR is sent, again after every later ``rst_n``. With ``clk`` stopped, the ring's copy takes the core side's power-up data after ``ring_rst_n``.
     - high
     - A receiver holds its acknowledge high through its own reset, so a request still high when the reset ends is closed without being served. A ring write that meets the core reset is answered busy or dropped, and CONTROL is 1 after it.
     - bench ``test=reset_core``, ``ring_clk`` stopped with a CONTROL write open across two core resets; ``test=reset_ring``, ``clk`` stopped in each phase of a status transfer across a ring reset
