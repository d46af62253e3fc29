Banting-DIR protocol models
===========================

The directory protocol and the bank pipeline are checked by two Murphi models
in ``model/``, verified with rumur. Both use the smallest size at which
requests collide: two cores, one bank, a set of two ways and two transaction
ids. ``make -C model`` builds and runs every configuration below and fails if
any of them reports an error or runs past its limit of 300 s. The build
products go to the folder named by ``BUILD`` (``../build/model`` by default).
``make -C model variants`` runs each model with one protocol rule removed and
fails unless every such variant gives a counterexample, which shows that the
checks can fail.

Message model
-------------

``model/messages.m`` follows every message of the protocol as the interface
specification gives it. The bank handles one request at a time, atomically,
against the directory table, and the engine counts acknowledgments, notices and
writebacks against each transaction. The slice side holds one egress queue per
response source (bank and engine), the snoop queue with its fence, and the
transaction records. Each core has one ordered channel from the slice that
carries its responses and snoops in the order in which the slice sent them, one
ordered request queue into the slice, and acknowledgments that may arrive in
any order. The cores keep the core obligations: a core answers an invalidation
by what it holds when it arrives, a holder acknowledges at once even with its
own upgrade outstanding, a core that does not hold the line drops it, and a
notice or writeback stands in for the acknowledgment.

A message that the receiving state does not expect is an error: a grant,
writeback-ack or retry without a matching request, an acknowledgment for an
idle transaction, an acknowledgment or release from a core that the directory
does not count, a release for an absent line, a writeback from a non-owner, a
counter below zero, and an invalidation dropped by a core that its transaction
still counts. The properties are:

- ownership: at most one exclusive holder and no sharer beside it, and every
  exclusive copy is recorded as exclusive with that owner, or pending;
- data: a ghost set of the cores that the directory counts equals the cores
  that hold the line, have a grant in flight, or have an answer in flight, and
  the count, owner and expected acknowledgments agree with that set; an absent
  line has no holder, and a tag is in at most one way or install;
- order: a snoop never leaves while a grant of its line to a target core is
  still in the slice;
- deadlock: from every state a state is reachable in which no core waits for a
  response (rumur liveness), and no state stutters.

Pipeline model
--------------

``model/pipeline.m`` runs the bank cycle by cycle with the stages of the design
plan. B0 issues a completion ahead of a request and holds an op while any op in
B1 to B4 has the same set, with no bypass. A request also waits while the op in
B3 plans a write, and a completion while the op in B3 writes its macro. A
request also waits while the completion queue holds a completion for its set,
the fix of ``PASS_COMPLETION`` below. B1
reads the word, B2 matches installs in flight and registers the write plan, B3
computes the next state, the response, the start message and the transaction
id, and B4 writes the word and sends. The transaction table, the free list,
the response and snoop credits and the completion queue are modelled as
built. The engine takes a start, sends its snoop after any delay and then
completes the transaction after any further delay.

An architectural copy of the directory takes every op at B3 in issue order.
The model checks that the word an op read at B1 equals that copy when the op
reaches B3 (no stale lookup), that the array equals the copy whenever no op of
the set is in flight, that no macro is read and written in one cycle, that
every allocated id owns exactly one pending way and no pending way is evicted,
that a tag is in at most one way or install (so a miss on an install in flight
is retried), that an id is never allocated twice, and that the bank always
drains (liveness, and no stuttering state).

Results
-------

All runs use two threads.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Size
     - States
     - Rules fired
     - Time (s)
   * - ``messages``
     - 2 cores, 3 lines, 2 ways, 2 ids, one request outstanding per core
     - 1,003,122
     - 3,666,769
     - 51
   * - ``messages_two_outstanding``
     - as above with two requests outstanding per core, searched to depth 20
     - 2,071,767
     - 6,538,575
     - 61
   * - ``pipeline``
     - 2 cores, 1 set, 3 tags, 2 ways, 2 ids
     - 2,077,926
     - 6,622,148
     - 55
   * - ``pipeline_two_sets``
     - 2 cores, 2 sets, 1 tag per set, 2 ways, 2 ids
     - 1,119,001
     - 2,988,246
     - 25

Every variant gives its counterexample in under 10 s.

What the models leave out
-------------------------

The message model at two outstanding requests per core grew past 10 million
states without finishing, so the full search allows one read, upgrade or
writeback per core (notices are free), and the size with two runs only to
depth 20 and without the liveness property, which a cut search cannot prove.
The counterexample of the single-count fence is 16 steps deep, inside that
bound. The message model also leaves out:

- the bank pipeline, whose timing the pipeline model covers;
- more than one bank, and broadcasts to more than two cores;
- starvation: liveness shows that every state can drain, not that a retried
  core is ever served;
- a full snoop queue, since the queue holds as many entries as there are ids;
- resets, the control ring and port back-pressure beyond queue depths of one
  to three.

The pipeline model leaves out:

- acknowledgment counting and notices, which it folds into the engine's delay,
  and the clean-eviction notice, which follows the writeback's path without a
  response;
- the core obligations: requests are arbitrary, and counts stop at two;
- more than one macro, so a completion never shares a cycle with a write;
- cross-set effects at the one-set size, and evictions at the two-set size.

Decisions
---------

- The ghost holder set counts a core from the moment its grant enters the
  egress until its acknowledgment, notice or writeback is counted. Every data
  property is stated against it.
- Upgrade and read-exclusive are one case at the bank. An upgrade whose copy
  was invalidated before it arrived is answered with grant-exclusive.
- The bank reserves its egress entry before it takes a request, as the design
  plan reserves a response credit at issue.
- The fence keeps, for each egress queue, the number of responses ahead of the
  snoop and lets the snoop go when every count is zero. A single count over
  all queues fails (see below).
- A transaction id is free again from the cycle after its completion leaves
  B3. B4 needs only the word that it writes.
- The B2 write plan assumes that a transaction can start, so a retry for lack
  of an id or credit leaves its write slot unused.
- A core may answer its grant in the cycle after the completion leaves the
  engine. The real round trip is longer, but no bound on it is specified.

Counterexamples and fixes
-------------------------

Each counterexample is a variant in the models and a directed case for the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Variant
     - Counterexample
     - Fix
   * - ``NO_FENCE``
     - Core 1 shares X and sends an upgrade; core 0's read-exclusive invalidates core 1 and completes, with the grant to core 0 still in the egress; core 1's upgrade then sends core 0 an invalidation that leaves ahead of that grant.
     - The snoop fence holds every snoop until each earlier response has left.
   * - ``COUNT_FENCE``
     - A completion's grant-shared of X to core 1 waits in the engine queue; core 0's read-exclusive of X marks its invalidation to core 1 with one response ahead; a grant of Y to core 1, produced later by the bank, leaves first and meets the mark, so the invalidation leaves ahead of the grant of X.
     - The fence marks each egress queue separately (design plan, Snoop fence).
   * - ``HOLD_OWN_REQUEST``
     - Core 0 evicts X and reads it again; core 1's read-shared invalidates core 0, which holds the invalidation until its new grant and then drops the new copy, so the directory counts a core that holds nothing.
     - Core obligation 3: a core answers by what it holds on arrival.
   * - ``EARLY_COMPLETION``
     - Core 0's notice completes the transaction of core 1's read-shared before its snoop has left; core 0's second read is granted while that stale invalidation is still in the slice, and the order check stops the run. Left later than the grant, the invalidation would remove the new copy.
     - Completion waits until the snoop has left the port.
   * - ``NOTICE_DURING_REQUEST``
     - Core 1 holds X shared, sends an upgrade and then a notice for X; the upgrade is granted and the notice frees the way, so core 1 holds X exclusive in a line the directory has dropped.
     - Core obligation 5 must count a notice or writeback as a request outstanding (interface specification, Core obligations).
   * - ``PASS_COMPLETION``
     - Completions for sets A and B are queued, A at the head and held by an op of set A in the pipeline; the requester of B sends a new request for its line as soon as its grant leaves, and the request issues ahead of the completion of B and finds the line still pending.
     - A request waits at B0 while the completion queue holds a completion for its set; the design goes further and issues no request while any completion is queued (design plan, Bank pipeline).
   * - ``NO_B2_INTERLOCK``
     - Two read-shared requests for one line issue two cycles apart; the second reads the set before the first has written it.
     - The set interlock covers B1 to B4.
   * - ``NO_SLOT_CHECK``
     - A request for set A is issued behind a writing op of set B in B3, and its read meets that write in the same cycle.
     - A request waits while the op in B3 plans a write.
   * - ``NO_INSTALL_MATCH``
     - A miss on X in a full set evicts a way for X; a second miss on X evicts the other way, so X would be installed twice.
     - A miss whose tag matches an install in flight gets retry.

Directed testbench cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
   * - ``fence_upgrade``
     - Upgrade from a core whose copy was just invalidated, while the completion grant to the new owner is held by ``resp_ready`` low; the new owner sees its grant before the invalidation.
   * - ``fence_two_queues``
     - Completion grant of X to core A held in the egress, a read-exclusive of X from core B, then a directory hit of Y for core A from another bank; the invalidation of X reaches A only after the grant of X.
   * - ``reread_after_notice``
     - A core evicts X and reads it again while another core's read-shared invalidates it; the core drops the invalidation and keeps the new copy.
   * - ``notice_before_snoop``
     - Notice racing a directed invalidation with ``snoop_ready`` low; completion waits for the snoop and the later grant arrives after it.
   * - ``no_notice_with_upgrade``
     - Bench assertion: the core model never sends a notice or writeback for a line with its own request outstanding.
   * - ``completion_order``
     - Four completions queued for different sets with the head set kept busy; each requester writes back the moment its grant leaves the port; every writeback meets the final state, and no error bit is set.
   * - ``back_to_back_set``
     - Read-shared requests for one line from two cores on consecutive cycles; the second sees the count of the first.
   * - ``write_then_lookup``
     - A lookup of one set right behind a writing op of another set in the same bank; the lookup issues one cycle later and both results are correct.
   * - ``install_retry``
     - Repeated misses on one tag in a full set while its eviction is in flight; the second and later misses get retry and the first is installed once.
