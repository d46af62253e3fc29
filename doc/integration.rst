Banting-DIR integration notes
=============================

Banting-DIR is one slice of the coherence directory of a 64-core processor,
built in ASAP7 for 1.0 GHz. The chip carries 32 slices, each placed as one
hard macro with its own power mesh on M8 and M9. These notes give what chip
integration must provide around a slice and where the views for it are.

Every figure here is from run C6, the build of all three levels with the
repaired handshake receiver (``runs/control_reset.rst``), whose partitions
are the same as release 1.2's run C5, and the tables in ``handoff/`` are its
own. Every
timing figure rests on the typical-only SRAM views with 10% derates, so it
is an estimate.

Placement
---------

The slice is a rectangle of 277.020 x 230.850 um, with every pin on
its boundary. It is placed in R0 only. The pin sides, the fill bus's bit
order, the bump plan and the static IR figures all hold for that
orientation, and a mirrored slice would put the NoC pins away from the router
and reverse the fill bus against its neighbours.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, from the south or west end
     - Faces
   * - west
     - M4
     - ``ack_valid[i]`` and ``ack_data[16i+15:16i]``, lane 0 at the south, then ``snoop_*``, ``resp_*``, ``req_*``
     - the network router
   * - east
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``, then ``rst_n``, ``clk``, then ``scan_en``, ``scan_in``, ``scan_out``
     - the control ring, the clock and reset sources, the test controller
   * - south
     - M7
     - ``fill_in[271:0]``, bit 0 at the west
     - the L2 data slice that drives the fill bus
   * - north
     - M7
     - ``fill_out[271:0]``, bit 0 at the west
     - the next receiver of the fill bus

The slice routes its signals on M1 to M7 and its supplies on M8 and M9 over
its whole area, so the chip routes nothing across it and places no cell
inside it. Neighbours may abut on every edge. The exact position of every pin
is in the pin file (``pins.tsv``, see Hand-off views).

Fill bus
--------

The neighbouring L2 data slice's 272-bit fill bus enters on the south edge and
leaves on the north edge two ``clk`` cycles later. The two
stations that carry it have no reset and no ready, so the bus passes during
either reset.

Both pin rows are on M7, bit 0 at the west. ``fill_in`` runs from
x = 36.368 um (bit 0) to 240.400 um (bit 271) and ``fill_out`` from 37.712 um
to 242.320 um. The pins and both stations' flops sit on M7 tracks that are
clear of the slice's M7 supply straps and of the gaps between the banks, so
the pitch varies. Each pin takes the track of its station flop's pin, and the
flops step off the straps, so the rows are not strictly in bit order: 22
adjacent ``fill_in`` pairs and 48 ``fill_out`` pairs stand reversed, every
bit within three places of its rank. The pin file gives each bit's place.
This is open in ``signoff/pending``. A ``fill_out`` bit stands between
0.704 um and 3.136 um east of its ``fill_in`` bit (1.920 um for 145 of the
272 bits). A block abutted on either edge therefore meets the bus only
where its own pins follow the pin file, and otherwise the chip joins each bit
with a short M7 jog at the seam. The bus is budgeted at 400 ps of input and
of output delay (see Port timing).

Power
-----

The slice's M8 and M9 mesh has straps 1.6 um wide every 10 um on each rail,
and the M9 straps are its supply pins (``VDD``, ``VSS``). Sign-off fed the
mesh from bumps 50 um apart on each rail, staggered by 25 um between the two
rails, each pad 16 um square and centred between two M9 straps of its own
rail. The pad rows start at the grid's south edge with VSS.
The bump positions that sign-off used are listed in
``signoff/banting_dir.bumps.toml``, as points every micron along the straps
under each pad. The chip's bumps must land on those straps at those positions,
because the IR figures below hold only for them.

The specification allows 3% of static IR drop per rail, shared out between the
levels because their drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured from
     - Result
     - Run
   * - ``dir_bank``
     - 1.0%
     - its M6 supply pins
     - 0.24%
     - C6
   * - ``inv_engine``
     - 1.0%
     - its M6 supply pins
     - 0.66%
     - C6
   * - ``banting_dir``
     - 2.0%
     - the bumps on M9
     - VDD 1.33% (9.3 mV), VSS 1.22% (8.6 mV)
     - C6

The whole slice draws 110.6 mW at TT in the workload run's activity, of which
the top's own cells draw 6.8 mW.

Clocks
------

``clk`` (1.0 GHz) and ``ring_clk`` (250 MHz) enter on the east edge and are
asynchronous to each other. Every crossing between them is inside the slice,
so the chip needs no relation between the two. In scan shift both run at
100 MHz with ``scan_en`` high.

Port delays count from the mean clock arrival at the slice's registers, so
the chip's clock tree balances the slice's ``clk`` pin against that mean.
Insertion delay from each clock pin to the top's registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
   * - ``clk``
     - SS
     - 2,142
     - 334.3
     - 359.0
     - 375.8
   * - ``clk``
     - FF
     - 2,142
     - 205.9
     - 224.7
     - 240.2
   * - ``ring_clk``
     - SS
     - 38
     - 70.0
     - 70.5
     - 70.9
   * - ``ring_clk``
     - FF
     - 38
     - 39.3
     - 39.8
     - 40.3

The partitions' registers hang on a trunk of their own, with equal branches
to the four banks. The clock reaches the banks' pins at 170.0 to 170.7 ps
at SS and the engine's at 157.8 ps, and their own trees add a mean of 216.5
ps in the bank and 242.6 ps in the engine. ``clocks.tsv`` of each level holds these figures at SS and FF.

Resets
------

Both resets are active low and synchronous to their own clock inside the
slice. Each is synchronized by two flops, so the chip may assert and release
it at any time. The slice bounds only the wire from the pin to the first
synchronizer stage (1,000 ps).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every core-domain register but the fill stations, then each bank writes every set invalid; ``req_ready`` rises at most 270 cycles after ``rst_n`` rises
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - the ring node, its frame state and its copy of CONTROL and STATUS

Either reset may be applied alone, also while the other clock is stopped or
has not yet run. CONTROL is 1 after ``rst_n``, and the ring's copy reads 0
after ``ring_rst_n`` until the core domain's next transfer, whatever state the
other domain powered up in. A ring write that meets the core reset is answered
busy or dropped (interface specification, Resets), so the ring master writes
CONTROL again after ``rst_n`` if it needs a value other than 1.

``rst_n`` clears every transaction and the whole directory. After it, the slice
knows of no copy, so the system must not send it a request until:

- every core has dropped its copies of lines that map to this slice and has
  given up its outstanding requests to it, and
- the network holds no response, snoop or acknowledgment of this slice.

An acknowledgment still in the network when the slice leaves reset can be
counted against a new transaction that reuses its id, and a copy that a core
kept is unknown to the directory. Neither can be detected inside the slice,
because the lanes have no ready. The CONTROL register's accept enable, which a
ring write clears, lets software hold ``req_ready`` low while it cleans up; it
returns to 1 with ``rst_n``.

``ring_rst_n`` resets only the control node. The ring is a daisy chain, so while
one node is in reset the ring carries zeros past it; the ring master should
reset the whole ring together and wait three ``ring_clk`` cycles before the
first frame.

Network ordering
----------------

The network must deliver this slice's responses and snoops to one core in the
order in which the slice sent them, across the two ports. A beat counts as sent
in the cycle in which its valid and ready are both high. Responses and snoops of
one slice to different cores, and those of different slices, need no common
order.

The slice relies on this order, and keeps its own side of it: a snoop never
leaves before a response that the slice produced earlier, and a completion's
grant never leaves before the completion's snoop. Without the network's order a
core could see an invalidation before the grant that made it a holder, drop it,
and leave the transaction waiting forever.

Acknowledgments
---------------

The eight lanes carry any core's acknowledgment on any lane, up to eight a
cycle, with no back-pressure: the network must not offer more than eight in a
cycle. A broadcast reaches all 64 cores, and every core that holds the line
answers it exactly once.

Core obligations
----------------

The cores' coherence controllers must keep the obligations listed in the
interface specification. The one that integration most often gets wrong is the
third: a core answers an invalidation by what it holds when the invalidation
arrives, and acknowledges at once even while its own request for the line is
outstanding. A core that holds an invalidation back until its own response
deadlocks an upgrade, because the upgrade's completion waits for that very
acknowledgment.

Port timing
-----------

Input and output delays at the slice's pins in functional mode, counted from
the mean clock arrival at the slice's port registers, with a
``BUFx2_ASAP7_75t_R`` driver and a 10 fF load:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``req_valid``, ``req_data``
     - 450
     -
   * - ``req_ready``
     -
     - 400
   * - ``resp_valid``, ``resp_data``
     -
     - 450
   * - ``resp_ready``, ``snoop_ready``
     - 400
     -
   * - ``snoop_valid``, ``snoop_data``
     -
     - 500
   * - ``ack_valid``, ``ack_data``
     - 550
     -
   * - ``fill_in``, ``fill_out``
     - 400
     - 400
   * - ``ring_in``, ``ring_out`` (on ``ring_clk``)
     - 1600
     - 1600

The slice keeps the rest of the period, less 30 ps of setup uncertainty. In
shift mode every port is driven and sampled at 30% of the 10 ns period
(3,000 ps). ``budgets.tsv`` lists every port in both modes with its clock,
delay, the slice's share, driver and load, and the partitions' files list
their pins' budgets (600 ps each way, 700 ps on the engine's lanes).

Scan
----

Every flop is a scan flop. ``scan_en`` selects shift and must be 0 in
functional mode, where ``scan_in`` is ignored. In shift both clocks run at
100 MHz. Each chain stays inside one partition and one clock domain, and
``scan_in[i]`` always pairs with ``scan_out[i]``. Every flop inverts its scan
data, so a chain with an odd length delivers its data inverted at
``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition
     - Clock
     - Flops
     - Output inverted
   * - 0, 2, 4, 6
     - ``u_bank0`` to ``u_bank3``, first chain
     - ``clk``
     - 1,054
     - no
   * - 1, 3, 5, 7
     - ``u_bank0`` to ``u_bank3``, second chain
     - ``clk``
     - 1,053
     - yes
   * - 8 to 11
     - ``u_engine``
     - ``clk``
     - 852
     - no
   * - 12, 13
     - top
     - ``clk``
     - 1,071
     - yes
   * - 14
     - top (ring node)
     - ``ring_clk``
     - 38
     - no

A full load of
the longest chain takes 1,071 shift cycles. ``scan_chains.tsv`` gives each
chain's ports, clock and length, and ``scan_order.tsv`` every flop's position,
position 1 being the flop that ``scan_in`` feeds.

Spare cells
-----------

Every level carries spare cells for a later change in metal and vias only.
They stand in groups, fixed in the rows where the level's logic lies, and no
stage after placement moves, resizes or buffers them. Each group has one
tie-low cell, and every input of the group's cells, a spare flop's ``CLK``,
``D``, ``SE`` and ``SI`` included, is on that cell's net. The outputs are
open. The flops are therefore off the clock tree and off the scan chains, and
timing sees them as constants.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells a group
     - Spare cells
     - Whole group within
   * - ``dir_bank`` (each of four)
     - 7
     - 22
     - 154
     - 30 um of every logic cell
   * - ``inv_engine``
     - 10
     - 40
     - 400
     - 30 um
   * - ``banting_dir``
     - 12
     - 11
     - 132
     - 50 um

Instance names are ``spare_NN_CELL_K``: the group number, the master without
its Vt suffix and the cell's index in its group (``spare_04_NAND2x1_0``). The
group's tie cell is ``spare_NN_TIELOx1_0`` and its net ``spare_NN_tie``, and
every spare is in LVT. The places of the groups are in each level's
``reports/spare_cells.txt`` from the placement stage, and the mix is given in
the design plan (Spare cells).

A change that uses a spare:

- takes each input that it needs off the tie net and onto its new net, and
  leaves the unused inputs tied;
- for a spare flop, moves ``CLK`` to the nearest leaf net of the clock tree
  that clocks the registers the flop works with, and ``SE`` to the nearest
  ``scan_enable`` leaf net; the flop is brought into a chain by cutting the
  chain between the two flops nearest to it and routing ``SI`` from the first
  and ``QN`` on to the second, which changes that chain's length and, since
  every flop inverts its scan data, its output polarity; ``scan_order.tsv``
  and ``scan_chains.tsv`` are then written again;
- is signed off with the level's limits and a ``[frozen]`` table that keeps
  ``base_layers`` against the released database, with the used spares
  named in ``except`` and the reason.

Hand-off views
--------------

``make handoff`` writes every view from the levels' final databases into
``build/handoff/LEVEL/`` and rebuilds nothing. It stops on a level without a
final database, on partition views older than their database or written with
other constraints, and on any view that comes out missing or empty. The
generators are ``scripts/handoff``, ``flow/handoff.tcl`` (OpenROAD) and
``flow/handoff_budgets.tcl``.

.. list-table::
   :header-rows: 1

   * - View
     - ``banting_dir/``
     - ``dir_bank/``, ``inv_engine/``
   * - layout (the top's with the blocks merged)
     - ``banting_dir.gds``
     - ``LEVEL.gds``
   * - abstract
     - ``banting_dir.lef``
     - ``LEVEL.lef``
   * - timing model at SS, TT, FF
     - ``banting_dir_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - netlist, and with supply pins
     - ``banting_dir.v``, ``banting_dir_power.v``
     - ``LEVEL.v``, ``LEVEL_power.v``
   * - parasitics at SS, TT, FF
     - ``banting_dir_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
   * - constraints
     - ``banting_dir_func.sdc``, ``banting_dir_shift.sdc``
     - ``LEVEL_budget.sdc``, the budget that the top was built on
   * - pins, budgets, scan chains, scan order, clock insertion delay
     - ``pins.tsv``, ``budgets.tsv``, ``scan_chains.tsv``, ``scan_order.tsv``, ``clocks.tsv``
     - the same

Each timing model is written in a session with its corner alone, from the
final database and its SPEF, and without the input driver. The kit has one set
of extraction rules, so the three SPEF files are the same extraction under
each corner's name. The SDC files are written by STA after the mode's
constraints are read on the final database, so each port delay names the
register at the clock's mean arrival in that layout and needs no script of
ours. The netlists leave out the filler cells.

The tables are tab separated. The first line names the script and database
that wrote them and the second holds the column names:

- ``pins.tsv``: port, direction, bus, bit (``-`` for a single port), edge,
  order along the edge from its south or west end, layer, and the pin's
  centre in um from the slice's origin.
- ``budgets.tsv``: port, direction, mode (``budget`` for a partition), clock,
  constraint (``clock``, ``input_delay``, ``output_delay``, ``max_delay`` or
  ``constant_0`` and ``constant_1``), period, setup uncertainty, maximum and
  minimum delay, the slice's share (the period less the maximum delay, or the
  bound of a ``max_delay``), driver and load. A port may have more than one
  row in a mode.
- ``scan_chains.tsv``: chain, scan input and output, clock, length, whether
  the output is inverted, and the partition instance that holds it.
- ``scan_order.tsv``: chain, position and flop instance.
- ``clocks.tsv``: clock, port, corner, sinks (the registers, or a block's
  clock pin), their count and the minimum, mean and maximum arrival.

The partitions' tables are kept in ``handoff/dir_bank/`` and
``handoff/inv_engine/``, and sign-off compares them with the rebuilt ones.
The top's will be kept in ``handoff/banting_dir/`` once its pins are final.
