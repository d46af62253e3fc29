Banting-DIR integration notes
=============================

These notes list what chip integration must provide around each Banting-DIR
slice. The chip carries 32 slices, each placed as one hard macro with its own
power mesh on M8 and M9.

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

Reset
-----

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

Clocks
------

``clk`` (1.0 GHz) and ``ring_clk`` (250 MHz) enter on the east edge and are
asynchronous to each other. In scan shift both run at 100 MHz with ``scan_en``
high. Every crossing between the two is inside the slice.

Fill bus
--------

The neighbouring L2 data slice's 272-bit fill bus enters on the south edge and
leaves on the north edge, bit 0 at the west on both, two ``clk`` cycles later.
Neighbouring slices abut so that the bus runs straight through. The bus has no
reset and no ready.

Port timing
-----------

Input and output delays at the slice's pins, counted from the mean clock
arrival at the slice's port registers, with a ``BUFx2_ASAP7_75t_R`` driver and a
10 fF load:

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
