Banting-DIR design plan
=======================

Banting-DIR is one slice of the coherence directory of a 64-core processor,
built in ASAP7 at 1.0 GHz. It has four directory banks (``dir_bank``, one
hardened partition placed four times as ``u_bank0`` to ``u_bank3``), an
invalidation engine (``inv_engine``, a second partition, ``u_engine``) and the
top-level logic of ``banting_dir``. The chip carries 32 slices. What the slice
does at its ports is given in the interface specification; this plan gives how
it is built. The sizes and codes shared by all levels are in
``rtl/banting_pkg.sv``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Work
   * - request ingress
     - top
     - two-entry skid buffer on the request port, steering by the bank bits onto one shared request bus, a credit counter per bank
   * - egress arbiter
     - top
     - one queue per source (four banks, the engine), round robin over their heads, two-entry output buffer on the response port
   * - snoop fence
     - top
     - queue that holds each snoop until every response produced before it has left, two-entry output buffer on the snoop port
   * - fill stations
     - top
     - ``u_fill_s1`` and ``u_fill_s2``, 272 flops each, no reset
   * - control node
     - top
     - ring node on ``ring_clk``, handshakes to and from the core domain, CONTROL and STATUS
   * - reset
     - top
     - two-flop synchronizers and the reset pipeline to the partitions
   * - directory bank
     - ``dir_bank``
     - request and completion queues, five-stage lookup pipeline, four ``fakeram_256x64``, transaction table and free list
   * - invalidation engine
     - ``inv_engine``
     - acknowledgment counters, snoop queues, record file (one ``fakeregfile_64x64``), completion select

Memories, clock gates and synchronizers stand behind wrappers
(``directory_array``, ``record_file``, ``clock_gate``, ``sync_2ff``).

Partition interfaces
--------------------

Every partition port is registered inside the partition, the engine's lanes
behind one gate level of id predecode (see Engine). Flow control between
levels is by credits: a sender holds one credit per free entry of the receiving
queue and spends it with each valid, and the receiver returns a one-cycle credit
pulse when it frees the entry.

``dir_bank``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; synchronous reset from the top's reset pipeline
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``req_valid``, ``req_payload``
     - in
     - 1, 41
     - request (``bank_request_t``); the payload bus is shared by the four banks
   * - ``req_credit``
     - out
     - 1
     - one request queue entry freed
   * - ``resp_valid``, ``resp_payload``
     - out
     - 1, 17
     - response (``bank_response_t``) to the egress arbiter
   * - ``resp_credit``
     - in
     - 1
     - one entry of the bank's egress queue freed
   * - ``msg_valid``, ``msg_payload``
     - out
     - 1, ``ENGINE_MESSAGE_WIDTH``
     - start or notice (``engine_message_t``) to the engine
   * - ``snoop_credit``
     - in
     - 1
     - one entry of the bank's snoop queue in the engine freed
   * - ``cmp_valid``, ``cmp_payload``
     - in
     - 1, ``COMPLETION_WIDTH``
     - completion (``completion_t``) from the engine
   * - ``cmp_credit``
     - out
     - 1
     - one completion queue entry freed
   * - ``ready``
     - out
     - 1
     - the reset sweep has finished

``inv_engine``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``msg_valid``, ``msg_payload``
     - in
     - 4, 4 x ``ENGINE_MESSAGE_WIDTH``
     - one ordered channel per bank, bank b in slice b
   * - ``snoop_credit``
     - out
     - 4
     - per bank
   * - ``cmp_valid``, ``cmp_payload``
     - out
     - 4, ``COMPLETION_WIDTH``
     - completion to one bank a cycle; the payload is shared
   * - ``cmp_credit``
     - in
     - 4
     - per bank
   * - ``ack_valid``, ``ack_data``
     - in
     - 8, 128
     - the slice's lanes, wired from the top's west pins
   * - ``resp_valid``, ``resp_payload``
     - out
     - 1, 17
     - completion grant (``bank_response_t`` layout) to the egress arbiter
   * - ``resp_credit``
     - in
     - 1
     - one entry of the engine's egress queue freed
   * - ``snoop_valid``, ``snoop_payload``
     - out
     - 1, 64
     - snoop beat, in port layout, to the snoop fence
   * - ``snoop_sent``
     - in
     - 1
     - a snoop beat left the snoop port; also the credit of the snoop path
   * - ``error_excess``, ``error_idle``
     - out
     - 1, 1
     - sticky error bits
   * - ``error_clear``
     - in
     - 2
     - one-cycle clear of each error bit

Bank pipeline
-------------

The bank takes a completion ahead of a request. A completion waiting at the head
of its queue holds every request back, even while the completion itself waits
for the set interlock or its macro; the wait is at most four cycles, and it keeps
the completion queue's state out of the request's issue path. A request is
therefore never issued while any completion is queued. A completion reaches the
bank's queue two cycles after the engine sends it, while its grant needs at
least two cycles to the response port and the core's next request at least
three from the request port to the bank, so a core's request never overtakes the
completion that answered it. A lookup follows the cache
model's split into array read, tag compare and way-select drive.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - B0 issue
     - pick the completion or request at the head of its queue; set interlock; array slot check
   * - B1 array read
     - a request reads its set in all four macros; a completion reads one macro
   * - B2 tag compare
     - eight 16-bit compares, state decode, victim choice, in-flight install match
   * - B3 way select
     - select the entry, next state, response, engine message, transaction id, merged write word
   * - B4 write back
     - write one macro; response and engine message leave from the B4 registers

An op waits at B0 while any op in B1 to B4 has the same set; there is no
bypass. A request is not issued into a cycle in which a write holds the macros,
and a completion is not issued into one in which a write holds its macro. The op
in B3 registers its write plan (whether it writes and which macro), so the check
at B0 reads flops. Because the macros have no write mask, every write is the
whole 64-bit word, merged from the word read in B1.

A request reserves a response credit at issue and gives it back at B4 if it
produces no response. A start message spends a snoop credit and takes the lowest
free transaction id at B3; without either the request is answered with retry.
The transaction table holds set, way, install and new tag for each of the bank's
``OUTSTANDING/4`` ids. A completion finds its set and way there, reads and
writes only the macro of its way, and frees the id.

After reset the bank writes zero (invalid) into every word of every macro, one
set per cycle in all four macros, and then raises ``ready``.

Engine
------

The lane register holds each acknowledgment's id predecoded into two one-hot
halves, the valid with the low three bits and the high four bits alone, so a
counter's match is one AND gate. The predecode is one gate level between the
engine's lane pins and that register, inside the 300 ps that the 700 ps lane
budget leaves. The slice's other inputs that pass logic ahead of their first
register are named in the interface specification (Ports). Each counter
registers its excess flag, and the sticky error bit follows one cycle later.

A start initializes its transaction's counter with the expected count the cycle
it arrives and queues its snoop in the bank's snoop queue. A round robin hands
one snoop a cycle to the snoop fence, writes the transaction's record into the
record file (two 32-bit records to a word through the write mask) and returns
the bank's snoop credit. The engine learns that the snoop has left the slice
from ``snoop_sent``, in order. Each counter subtracts, in one cycle, its matches
among the eight lanes and its bank's notice; the counter loop stays one cycle.
More matches than the count left hold the counter at zero and set the excess
error; a match on an idle id sets the idle error. A transaction whose snoop has
been sent latches ready-to-complete when its counter is zero. One completion a
cycle is selected, reads its record, and sends the grant to the egress arbiter
and the completion to its bank in the same cycle.

Completion latency, counted in clock edges from the cycle in which the last
acknowledgment is on the lanes:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - engine lane register
   * - 2
     - counter update and ready-to-complete
   * - 3
     - completion select and record read
   * - 4
     - engine output register
   * - 5
     - engine egress queue in the top
   * - 6
     - response port register

Hit latency: ingress skid (1), steering register (2), bank request queue (3),
B1 (4), B2 (5), B3 (6), B4 and response out (7), egress queue (8), response port
register (9).

Snoop fence
-----------

The top counts, for each egress source (four banks and the engine), the
responses that enter its queue and those that leave the port. A snoop entering
the fence queue takes each source's entered count as its mark and moves on to
the port buffer once every source's left count has reached its mark. The counts
are kept per source because the round robin lets a later response of one source
overtake an earlier response of another, so a single pair of totals could
release a snoop ahead of an older grant. Each source's responses leave in the
order in which they entered, which is what the per-source marks rely on. A grant
always enters the egress before the snoop of any later transaction on its line
reaches the fence, so a core always receives the grant first. The fence costs a
snoop the egress's own latency, a few cycles, and no throughput.

The fence queue holds ``SNOOP_PATH_CREDITS`` entries. While it holds a snoop the
port buffer can be empty, so every credit of the engine's snoop path can sit in
the fence queue at once.

Clocks and resets
-----------------

``clk`` enters on the east edge, where one strong buffer drives four
branches: a planned trunk to the partitions, the top's register tree, the
north strip's tree and station 1's tree. The trunk runs west along the
channel to a split over the middle of the bank row, which feeds the engine's
pin and two equal branches, each to the pins of two banks. The partitions'
insertion delay is balanced against the top's own registers at the root.
Registers on a path that crosses a partition edge are held to 40 ps of skew. ``ring_clk`` stays in the east
region, where the control node sits. The two clocks are asynchronous, and the
only crossings between them are the two handshakes of the control node and the
reset synchronizers.

Both resets are synchronous. ``rst_n`` passes a two-flop synchronizer and one
pipeline register in the top, and one more register at each partition's input,
so it reaches every core-domain flop four edges after the pin. The minimum
length of 16 cycles is four times that, which also covers the one-edge clear of
every pipeline behind it. The clock-gate wrapper ORs the reset into its enable,
so gated registers are clocked while reset is asserted. ``ring_rst_n`` passes a
two-flop synchronizer on ``ring_clk``; its minimum of 8 ring cycles covers that
and the frame state. The handshake hold registers have no reset, so a reset of
either side never changes data that the other side may be capturing.

Each handshake's receiver holds its acknowledge high while its own side is in
reset, and a sender starts a transfer only when both its request and the
acknowledge are low. A request that is still high when the receiver leaves
reset is therefore closed without being served. That request may be a transfer
cut by the reset, or the power-up state of a sender whose clock has not yet
run, and serving it would write random hold data. A sender that sees the
acknowledge high during the other side's reset drops its request, and the
ring node answers busy until the acknowledge falls after that reset. CONTROL
is thus 1 after every ``rst_n``, and the ring's copy is 0 after every
``ring_rst_n`` until the core domain's next transfer, whatever the other side
holds. Neither handshake can hang on a reset.

Top clock tree targets
----------------------

Release 1.1 rebuilds the top's clock tree and hold repair with the RTL,
partitions, outline, floorplan, bump plan and testbench of release 1.0. Its
targets are its own, not locked limits. Each is measured on the release
build and compared with release 1.0's run C1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0 (C1)
   * - Top setup at SS, ``func``
     - at least +30 ps
     - +14.6 ps
   * - Top hold at FF
     - met in both modes, at least +9.9 ps in ``func``
     - +9.9 ps
   * - Skew across partition edges at SS (``scripts/clock_skew``)
     - at most 30 ps over 748 pairs or more
     - 38.7 ps
   * - Top cells after routing, taps and end caps left out
     - at most 10,000
     - 11,528
   * - Top's own power at TT, partitions left out
     - below C1
     - 8.57 mW
   * - Its clock network (buffers, gates, register clock pins)
     - at least 15% below C1
     - 4.67 mW
   * - Whole slice at TT
     - at most C1
     - 112.3 mW
   * - Flat timing, ``func``
     - no worse than C1
     - +12.5 / +9.9 ps
   * - Hold buffers on ``fill_in`` nets
     - fewer than 100
     - 1,164
   * - Port skew, register clock slew, IR, slew
     - pass
     - pass

The top's own power and its split, the cells by purpose and the clock
arrivals come from ``scripts/top_figures``, which reads the sign-off run's
power table and activity.

Release 1.2 targets
-------------------

Release 1.2 adds the spare cells at every level and mends two workarounds of
release 1.1 at their causes, with the same RTL, outlines, pins, floorplan,
bump plan and testbench. Its targets are its own, not locked limits, and are
compared with release 1.1's run C2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (C2)
   * - Sign-off
     - SIGNOFF PASS at every level with ``--release``, every own check
       passing, in one clean release build
     - pass, built in steps
   * - Spare cells
     - about 2% of logic cells at every level, a whole group within 30 um
       of every logic cell in a partition and 50 um at the top
     - none
   * - Clock routing rule
     - every clock net that the tree builder gave it keeps it; the closing
       stage finds no router marker; the ECO round's access-point guard does
       not fire
     - 199 nets with markers, the rule taken off their clock nets; the guard
       fired once
   * - Top setup at SS, hold at FF
     - at least +30 ps and +9.9 ps in ``func``, met in ``shift``
     - +64.1 / +13.6 ps
   * - Bank and engine setup, hold
     - met, and no more than 3 ps below C2
     - bank +18.3 / +11.2 ps, engine +10.5 / +13.4 ps
   * - Skew across partition edges at SS (``scripts/clock_skew``)
     - at most 30 ps; FF stated
     - 22.1 ps (FF 32.4 ps)
   * - Top cells after routing, taps and end caps left out
     - at most 10,000 plus the top's spare cells
     - 9,880
   * - Whole slice at TT
     - at most 110.6 mW plus the spare cells' leakage, stated
     - 110.6 mW
   * - Flat timing, both modes
     - met, no worse than C2 by more than 3 ps
     - ``func`` +12.5 / +11.2 ps
   * - Top flow scripts
     - no file over 700 lines
     - 1,652 lines

Spare cells
-----------

Each level carries spare cells, about 2% of its logic cells, so that a fault
found late can be mended in metal and vias only. Logic cells here are the
cells that synthesis made, without taps, end caps, fill, tie cells and the
buffers that placement, repair, hold repair, the port plan and the clock
tree add. The placement stage puts the groups after repair and before
detailed placement, fixed and do-not-touch, so the logic is legalized round
them and no later stage moves, resizes or buffers them.

A group's cells stand in adjacent rows, at most 5 um a row, with one tie-low
cell whose net takes every input of the group. The groups stand on a grid
over each of the level's logic areas, with the fewest points that bring
every point of an area within the grid radius of a group's centre. The
distance bars are 30 um at a partition and 50 um at the top, from any logic
cell to the farthest corner of a whole group. A group reaches about 3 um
from its centre, and a cell at an area's edge may stand a few um beyond the
grid's corner, so the radius is 20 um at the partitions and 45 um at the
top. The logic areas are the core west of the macro column at the
partitions, and at the top the west and east regions, the north strip and
the channel from the engine's halo to the bank row's, with the fill
stations' rows kept free.

The mix follows the functions that each level's netlist uses most, scan
flops first, and always holds two-input NAND and NOR, an inverter, an
AND-OR-invert, XOR, a buffer and the level's scan flop (``SDFHx1``, whose
synchronous reset is logic on ``D``, as in every register of the design).
The library has no mux cell, and synthesis builds a two-input mux from AO22
with an inverter on the select, so AO22 stands in for it. A spare inverter,
whose input is tied low, gives a logic 1.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells (C2)
     - Groups
     - A group
     - Spares
   * - ``dir_bank``
     - 7,563 placed
     - 7
     - SDFHx1 3, INVx2 3, AO21x1 2, AND2x2 2, AO22x1 2, XNOR2x1, XOR2x1,
       AO221x1, OAI22x1, NAND2x1, NOR2x1, AOI21x1, OR4x1, BUFx2, TIELOx1
     - 154 (2.0%)
   * - ``inv_engine``
     - 19,747 routed
     - 10
     - SDFHx1 6, INVx2 5, AND2x2 5, OA21x2 3, XNOR2x1 3, AND3x1 2, AO21x1 2,
       MAJx2 2, NOR2x1 2, XOR2x1 2, AO22x1 2, NAND2x1 2, OAI21x1, AOI21x1,
       BUFx2, TIELOx1
     - 400 (2.0%)
   * - ``banting_dir``
     - 5,804 routed
     - 12
     - SDFHx1 2, INVx2, AO21x1, NAND2x1, NOR2x1, AOI21x1, XOR2x1, AO22x1,
       BUFx2, TIELOx1
     - 132 (2.3%)

``scripts/check_spares`` measures each level's count, mix, form and the
farthest logic cell from a whole group, in ``make signoff`` on the final
databases and in CI on the placed bank.

Budgets
-------

At 1.0 GHz each partition keeps 40% of the period on each side of its edge and
the top wire gets the remaining 20%. A partition's input is therefore budgeted at
600 ps of external delay (another partition's 400 ps plus 200 ps of top wire),
and its output at 600 ps. The same numbers hold in all four bank placements,
because every bank pin is on the bank's south edge and the banks share one
orientation. The acknowledgment lanes are the exception: they run from the
top's west pins straight to engine flops, so the engine sees the port's 550 ps
plus about 150 ps of top wire, and its budget for them is 700 ps.

Static IR drop is shared out as 1.0% of the supply inside a partition, from its
M6 pins, and 2.0% at the top, from the bumps on M9: 3% together.

SLVT cells are held to at most 32% of the cells of each level.

Sizing
------

``OUTSTANDING`` sets the number of transactions in flight, and with it the
engine's counters and the banks' transaction tables, the parts of the design
that grow most with it. It is set after the first synthesis to bring the cell
counts nearest the estimates (bank 22,000, engine 19,000, top 10,000); the
counts and the chosen value are recorded in runs/.

At 128, the top of the range, the first synthesis gave bank 8,134, engine
20,642 and top 6,135 cells, so the bank and the top stand far below their
estimates. The planned sizes of those two levels were therefore reset from
that synthesis to twice its counts, bank 16,300 and top 12,300 cells, and
the engine keeps 38,000. No logic was added or removed for the reset. The
outlines were frozen with the RTL: bank 8,480 um2 (about 49.8 x 170.4 um),
engine 6,470 um2 (168.8 x 38.3 um) and top 63,951 um2 (277 x 231 um).
