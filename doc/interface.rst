Banting-DIR interface specification
===================================

Banting-DIR is one slice of the coherence directory of a 64-core processor.
For every line that a core caches it keeps a tag, a state, an owner pointer and
a count of sharers, and it invalidates other copies when a core asks for
exclusive ownership. This document gives what is seen at the slice's ports and
registers, fully enough to verify the slice from it. Times are in cycles of
``clk`` unless a clock is named.

Ports
-----

Every output comes straight from a flop, and most inputs go straight to one.
These inputs pass logic first: ``req_valid`` (a multiplexer ahead of the skid
buffer), ``resp_ready`` and ``snoop_ready`` (the hold enable of their port's
output register and the sent strobe, in the same cycle), ``ack_valid`` and the
lane ids in ``ack_data`` (predecoded and gated with the valid ahead of the lane
registers) and ``ring_in`` (decoded, with its hop count reduced, ahead of
``ring_out``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``req_valid``, ``req_data``
     - in
     - 1, 64
     - ``clk``
     - request from the network
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the slice takes ``req_data`` in a cycle with both high
   * - ``resp_valid``, ``resp_data``
     - out
     - 1, 64
     - ``clk``
     - response to a core
   * - ``resp_ready``
     - in
     - 1
     - ``clk``
     - the network takes the response in a cycle with both high
   * - ``snoop_valid``, ``snoop_data``
     - out
     - 1, 64
     - ``clk``
     - invalidation to one core or to all
   * - ``snoop_ready``
     - in
     - 1
     - ``clk``
     - the network takes the snoop in a cycle with both high
   * - ``ack_valid``, ``ack_data``
     - in
     - 8, 128
     - ``clk``
     - eight acknowledgment lanes, lane i on ``ack_data[16i+15:16i]``
   * - ``fill_in``
     - in
     - 272
     - ``clk``
     - fill bus of the neighbouring L2 data slice, from the south
   * - ``fill_out``
     - out
     - 272
     - ``clk``
     - the same bus, two cycles later, to the north
   * - ``ring_clk``
     - in
     - 1
     -
     - control ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, synchronous
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - control ring bytes from the previous node
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - control ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 15, 15
     -
     - scan chains (see Test)

Valid and ready follow the usual rule on all three handshake ports: a transfer
happens in a cycle in which both are high, and once the slice raises
``resp_valid`` or ``snoop_valid`` it keeps the valid and the data unchanged until
the transfer. The slice never drops, repeats or reorders beats on these ports
because of ``resp_ready`` or ``snoop_ready``, which may change in any cycle. The
response port runs at one beat per cycle while ``resp_ready`` stays high, and the
snoop port while ``snoop_ready`` is high and the fence (see Ordering) holds no
snoop. The lanes
have no ready: every lane beat whose valid is high is taken.

Packets
-------

Reserved bits are sent as 0 by the slice and ignored on input.

Request (``req_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - opcode: 0 read-shared, 1 read-exclusive, 2 upgrade, 3 writeback, 4 clean-eviction notice, 5 to 7 reserved
   * - 8:3
     - core, the requester
   * - 16:9
     - request tag, returned in the response
   * - 18:17
     - line address bits 1:0, the bank
   * - 26:19
     - line address bits 9:2, the set
   * - 42:27
     - line address bits 25:10, the tag
   * - 63:43
     - reserved

Response (``resp_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - opcode: 0 grant-shared, 1 grant-exclusive, 2 writeback-ack, 3 retry
   * - 8:3
     - core, the requester
   * - 16:9
     - request tag of the request answered
   * - 63:17
     - reserved

A response carries no address, because the core matches it by its tag.

Snoop (``snoop_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - kind: 0 directed invalidation, 1 broadcast invalidation
   * - 6:1
     - target core of a directed invalidation, 0 for a broadcast
   * - 13:7
     - transaction id
   * - 39:14
     - line address (bank 15:14, set 23:16, tag 39:24)
   * - 63:40
     - reserved

The network delivers a directed invalidation to its target core and a
broadcast to all 64 cores.

Acknowledgment lane (``ack_data[16i+15:16i]``, valid on ``ack_valid[i]``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - transaction id from the snoop
   * - 12:7
     - acknowledging core
   * - 15:13
     - spare, ignored

Any acknowledgment may use any lane, and up to eight arrive per cycle.

Transaction ids
---------------

The slice has ``OUTSTANDING`` transactions (128 as built), split evenly over the
four banks. The id of a bank's transaction is the bank number times
``OUTSTANDING/4`` plus its index inside the bank, so ids of bank 0 come first.
Ids at and above ``OUTSTANDING`` are never used.

Directory protocol
------------------

A line lives in the bank given by its address bits 1:0, in the set given by
bits 9:2. Each set has eight ways. A way holds one of five states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - invalid
     - the way is free
   * - shared-one
     - one core holds the line and its number is known (the owner field)
   * - shared-many
     - ``count`` cores hold the line, their numbers unknown
   * - exclusive
     - one core, the owner, holds the line and may have written it
   * - pending
     - an invalidation transaction for the line is in flight

A line is present when a way of its set holds its tag in a state other than
invalid. The count of a shared-one or exclusive line is 1.

Requests on a line that is present and not pending, or absent:

.. list-table::
   :header-rows: 1

   * - Request
     - Line
     - Outcome
   * - read-shared
     - absent
     - install shared-one, owner = requester; grant-shared
   * - read-shared
     - shared-one, owner = requester
     - no change; grant-shared
   * - read-shared
     - shared-one, other owner
     - shared-many, count 2; grant-shared
   * - read-shared
     - shared-many
     - count + 1; grant-shared
   * - read-shared
     - exclusive, owner = requester
     - shared-one, owner = requester; grant-shared
   * - read-shared
     - exclusive, other owner
     - transaction: directed invalidation to the owner, 1 acknowledgment expected; on completion shared-one, owner = requester, and grant-shared
   * - read-exclusive or upgrade
     - absent
     - install exclusive, owner = requester; grant-exclusive
   * - read-exclusive or upgrade
     - shared-one or exclusive, owner = requester
     - exclusive, owner = requester; grant-exclusive
   * - read-exclusive or upgrade
     - shared-one or exclusive, other owner
     - transaction: directed invalidation to the owner, 1 expected; on completion exclusive, owner = requester, and grant-exclusive
   * - read-exclusive or upgrade
     - shared-many
     - transaction: broadcast invalidation, ``count`` expected; on completion exclusive, owner = requester, and grant-exclusive
   * - writeback or notice
     - present
     - count - 1, and invalid when that reaches 0 (a shared-one or exclusive line becomes invalid); writeback-ack for a writeback, nothing for a notice
   * - writeback or notice
     - absent
     - no change; writeback-ack for a writeback, nothing for a notice
   * - opcode 5 to 7
     - any
     - no change; retry

A line that is pending answers requests as follows:

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - read-shared, read-exclusive, upgrade
     - retry, no change
   * - writeback or notice
     - counts as the requester's acknowledgment of the pending transaction; writeback-ack for a writeback, nothing for a notice

Install and eviction. A request that needs a way for an absent line takes the
lowest-numbered invalid way of the set. With none, it evicts the way with the
lowest count among the ways that are not pending, the lowest-numbered way on a
tie. Evicting a line starts a transaction that serves the requester: a
shared-one or exclusive victim gets a directed invalidation to its owner (1
expected), a shared-many victim a broadcast (``count`` expected). The victim's
way is pending under its old tag until completion, which installs the new line
in that way (shared-one for read-shared, exclusive otherwise, owner = requester)
and sends the grant. Retry, with no change, answers:

- a request for an absent line whose tag matches a line being installed by an
  eviction still in flight in that set;
- a request for an absent line when all eight ways of the set are pending;
- a request that needs a transaction when its bank has no free transaction id
  or no free entry in its snoop queue.

Each bank's snoop queue holds four snoops, which move on to ten entries that
the four banks share. A bank retries for lack of a snoop entry while its four
are taken. A snoop holds its entry from the start of its transaction until it
moves on to the shared ten, at least six cycles, so a bank can run out while
the shared ten have room.

Retry asks the core to send the request again later; it leaves no state behind.

Transactions
------------

A transaction starts in the bank, which sends one snoop and records what to do
on completion. The slice counts the acknowledgments that arrive on the lanes for
the transaction's id, plus every writeback or notice that meets the pending
line. The transaction completes once its snoop has left the snoop port and the
count has reached zero, in any order. Completion sends the grant on the response
port and writes the final state into the directory.

A transaction is ready to complete from the cycle after both have happened.
The slice completes at most one transaction a cycle, taking the banks in round
robin. Inside a bank, ready transactions complete in round-robin order of their
index: after index i completes, the next is the ready transaction with the
lowest index above i, else the ready one with the lowest index (after
``rst_n``, the lowest). A ready transaction therefore waits for at most one
completion of each other transaction of its bank. While ``resp_ready`` is low,
the slice holds at most ten grants of completed transactions (eight in the
response queue of the completions and two in the port buffer), and further
completions wait until the port takes beats.

An acknowledgment whose id is not in flight, or one more than the count still
expects, sets a sticky error bit (see Control ring) and is otherwise ignored;
the count stays at zero. An acknowledgment that arrives after its transaction is
ready to complete and before its grant leaves may set either error bit.

Core obligations
----------------

The slice is correct only if the cores and the network keep these rules. The
testbench keeps them.

#. A core holds a line at most once, and does not request a line that it holds,
   except by upgrade. (A read-shared or read-exclusive from a holder is answered
   as the tables say, but the count may then overstate the holders. Counts run
   to 127.)
#. Each holder answers an invalidation exactly once, by acknowledgment, notice
   or writeback. A core that evicts or writes back a line it holds sends the
   notice or writeback and does not acknowledge a later invalidation of it.
#. A core answers an invalidation by what it holds when the invalidation
   arrives. A holder acknowledges at once and drops its copy, even with its own
   upgrade or other request for the line outstanding. A core that does not hold
   the line drops the invalidation, whatever it has requested.
#. A response or snoop that this slice sends to a core reaches that core in the
   order in which the slice sent it, across both ports (see the integration
   notes).
#. A core has at most one request outstanding for a line, and sends a notice or
   writeback only for a line it holds and never while a request of its own for
   that line is outstanding. (A notice sent beside an upgrade would free the
   line, and the upgrade's grant would then leave the core exclusive in a line
   that the directory has dropped.)

Ordering
--------

- Requests are handled in the order in which the request port accepted them, per
  bank, so the requests and notices of one core for one line keep their order.
- A snoop never leaves the slice before a response that the slice produced
  earlier, so a core always sees its grant before an invalidation of the line
  it was granted. The slice holds each snoop until every response produced
  before it has left the response port in an earlier cycle, because beats that
  leave the two ports in one cycle have no defined order in the network. The
  fence counts the responses that have entered the egress when the snoop
  reaches the top's snoop queue, so a snoop can also wait for responses
  produced after it.
- The grant that completes a transaction leaves after the transaction's snoop
  has left.
- A completion and a request for the same line can meet in the bank. Which goes
  first is free: the request then gets retry, or is handled against the state
  that the completion wrote. The completion's grant and the response to that
  later request leave in either order. A request that the port takes after the
  completion's grant has left is handled against the state that the completion
  wrote.
- Responses of different banks leave in an order that is free, and so do the
  banks' responses against the completion grants. Completion grants leave in the
  order in which their transactions complete, and after ``rst_n`` the round
  robin over the banks starts at bank 0.
- Snoops of different banks leave in an order that is free.
- Acknowledgments for different transactions may arrive in any order and
  together.

Latency
-------

Without contention and with both readies high, measured from the cycle in which
a port takes a beat to the first cycle in which the result is valid at its
port:

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Limit
   * - request to response for a directory hit (grant or writeback-ack)
     - 9
     - 12
   * - last acknowledgment on a lane to the completion's response
     - 6
     - 7
   * - ``fill_in`` to ``fill_out``
     - exactly 2
     - 2
   * - notice (or writeback) that is the last acknowledgment, to the completion's response
     - 13
     - none

Sustained rates: one request per cycle at the request port and eight
acknowledgments per cycle on the lanes, over a workload spread evenly across
the four banks (the banks taken in turn or at random, a quarter of the requests
each).

Fill bus
--------

``fill_out`` equals ``fill_in`` from two cycles earlier, bit for bit. The two
stations that carry it have no reset, so the bus passes during either reset and
from the first clock edge after power-up.

Control ring
------------

The control ring is a daisy chain of 8-bit registers on ``ring_clk``. The slice
forwards each byte from ``ring_in`` to ``ring_out`` one ``ring_clk`` cycle later,
changing only the bytes of a frame addressed to it.

A frame is four consecutive bytes: command, address, data and result. A byte
with bit 7 set, seen outside a frame, is a command; the next three bytes belong
to its frame whatever their value. Other bytes outside a frame are idle and pass
unchanged.

.. list-table::
   :header-rows: 1

   * - Command bits
     - Field
   * - 7
     - start, 1
   * - 6
     - 1 write, 0 read
   * - 5:0
     - hop count

A node that sees hop count 0 is the target: it forwards the command with hop
count 63 (answered), the address unchanged, the data byte replaced by the
register value for a read and passed unchanged for a write, whatever the
result, and the result byte set to a result code. A read of ERROR_CLEAR is done
(0x01) and returns 0. A node
that sees a hop count from 1 to 62 forwards it reduced by one. Hop count 63
passes unchanged, as do the other three bytes.

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
   * - 0x01
     - done: read data valid, or write accepted
   * - 0x02
     - busy: a write is still being carried to the core domain, or the core domain is in reset (see Resets); this one was not taken
   * - 0x03
     - no such register, or a write to a read-only register; nothing changed, read data 0

A write to a missing or read-only register gets 0x03 also while a write is
being carried.

Registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ID
     - read
     - 0xD1
   * - 0x01
     - CONTROL
     - read, write
     - bit 0 accept enable (1 after ``rst_n``); other bits 0
   * - 0x02
     - STATUS
     - read
     - bit 0 ready (the banks have finished their reset sweep), bit 1 excess acknowledgment error, bit 2 idle acknowledgment error; other bits 0
   * - 0x03
     - ERROR_CLEAR
     - write (reads 0)
     - writing 1 to bit 1 or bit 2 clears that STATUS bit

CONTROL and the STATUS bits live in the core domain. A write is carried there by
a request and acknowledge handshake, and the ring side refuses the next write
(busy) until the handshake of the last one has closed. The core domain sends its
CONTROL and STATUS values back by a second handshake, repeated without end, so a
read returns a copy that is at most 40 ns old while both domains run. After
``ring_rst_n`` the copy reads 0 until the first transfer that the core domain
starts after the ring reset arrives, whatever state the core domain is in.

While both domains run out of reset, a ring write acts in the core domain
within 24 ns of its data byte, and the node answers busy for at most 64 ns
after taking it. After ``ring_rst_n`` rises the copy reads 0 for at most 40 ns
plus three ``ring_clk`` cycles. A lane beat sets its STATUS error bit within 4
cycles, and a change of accept enable reaches ``req_ready`` within 4 cycles.

Either clock may stop. While ``clk`` is stopped the ring answers reads with the
last copy, takes one write and answers busy to later ones until ``clk`` runs
again and carries it out. While ``ring_clk`` is stopped the core domain runs on
with its CONTROL.

While accept enable is 0, ``req_ready`` stays low; responses, snoops,
acknowledgments and completions carry on, so the slice drains.

Resets
------

Both resets are synchronous and active low, and each is synchronized by two
flops in its own domain. Cycle 0 of a reset edge is the first edge of the
reset's own clock that samples the new level, and the cycles and times below
count from it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every core-domain register but the fill stations: all transactions, queues and errors; CONTROL returns to 1; then each bank writes every set invalid (256 cycles)
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - the ring node, its frame state and its copy of CONTROL and STATUS

``rst_n`` alone. From the fifth ``clk`` cycle after it falls (two synchronizer
stages, the reset pipeline and the port register) until the sweep ends,
``req_ready``, ``resp_valid`` and ``snoop_valid`` are low. Lane beats are
ignored while the reset is asserted. A lane beat that arrives during the sweep
finds no transaction and sets the idle error, as any acknowledgment for an idle
transaction does. The sweep ends 270 cycles after ``rst_n`` rises at the latest;
``req_ready`` then rises (if accept enable is 1). A request offered in the first
cycle after ``rst_n`` rises waits until then and is taken. The directory comes
back empty: the slice forgets every line, transaction and outstanding response,
so the system must clear the cores' copies and drain the network before it sends
requests again (see the integration notes). The ring keeps running. A ring read
during the core reset returns the copy from before the reset. A ring write whose
data byte reaches the node from 16 ns after ``rst_n`` falls until 8 ns after it
rises is answered busy and not taken, and one that reaches it 16 ns or more
after the rise is served as usual. A write taken before the reset reaches the
core domain is either carried out and then undone by the reset, or dropped, so
CONTROL is 1 after every ``rst_n``, whatever state the ring side is in and
whether or not ``ring_clk`` runs.

``ring_rst_n`` alone. From the third ``ring_clk`` cycle after it falls until two
``ring_clk`` cycles after it rises, ``ring_out`` is 0 and ``ring_in`` is
ignored. The bytes of cycles 0 and 1 after the fall are handled normally. The
``ring_in`` byte of cycle 2 after the rise may be forwarded or ignored, and
frames from cycle 3 on are served. A frame that is on the ring when the reset
falls is lost. The core domain keeps running, with its CONTROL unchanged. A
write that the ring node accepted is carried out whole if the core domain has
seen its request before the ring reset reaches the node, two ``ring_clk`` edges
after ``ring_rst_n`` falls, and dropped whole otherwise; CONTROL never takes a
mix of values.

Both together. The slice behaves as after each alone, independent of the order
in which they rise.

Test
----

Every flop is a scan flop. Fifteen chains stand inside the slice's
partitions and clock domains (two in each bank, four in the invalidation engine,
two in the top's core domain and one on ``ring_clk``). ``scan_en`` selects shift.
In shift mode both clocks run at 100 MHz. In functional mode ``scan_en`` is 0 and
``scan_in`` is ignored. Chain order and length are listed with the hand-off
views.
