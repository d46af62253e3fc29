Control node reset repair (run C6)
==================================

Cause
-----

A sender of either control node handshake clears its request only by a
synchronous reset on its own clock, and its hold register has no reset. A
sender whose clock has not run since power-up therefore keeps a random
request and random hold data. The receiver served any request that it found
high once its own reset had ended (``capture = request_sync & ~acknowledge``
with ``acknowledge <= reset_n & request_sync``). With ``ring_clk`` still and
the ring node's request at 1, every ``rst_n`` was followed by a write of
CONTROL from the hold data. Hold data 0 wrote accept enable 0, and
``req_ready`` never rose. The status handshake has the same structure, so
with ``clk`` still the ring's copy took the core side's power-up data after
``ring_rst_n``.

A receiver cannot tell a transfer that its reset cut from a sender that was
never reset, so the rule of serving a request still high after the reset was
itself the fault.

Fix
---

The receiver holds its acknowledge high while its side is in reset
(``acknowledge <= ~reset_n | request_sync``), commit 8711ee1. A request still
high when the reset ends is closed without being served. A sender that sees
the acknowledge during the other side's reset drops its request, and the ring
node answers busy until the acknowledge falls after the reset. A ring write
whose handshake is open when the core reset reaches the core domain is now
dropped, where it used to be carried out after the reset. The interface
specification (Resets) states the busy window, and CONTROL is 1 after every
``rst_n``.

Bench
-----

The bench may not reach inside the design, so the open request is made at the
ports: ``ring_clk`` stops right after the node takes the data byte of a CONTROL
write of 0, and ``clk`` stops at 12 points spread over a status transfer. On
the previous receiver (commit 74196c6's ``handshake_receiver``, all else as
c8cf6c7):

.. code-block:: text

   test=reset_core  first core reset with ring_clk stopped: req_ready low 271 cycles after rst_n rose
   test=reset_core  ring_clk restarted after two core resets: CONTROL reads 00
   test=reset_core  write 43 cycles after rst_n fell: result 01, expected busy
   test=reset_ring  ring reset with clk stopped (stop 0): register 01 reads 01 result 01, expected 00
   (10 of the 12 stop points fail; with the busy section removed, the ring_clk case fails alone)

On the repaired receiver every run passes, the twelve runs in 15.4 s (the
limit is 40 s), ``test=reset_core`` in 29,123 cycles (27,715 before) and
``test=reset_ring`` in 11,905 (10,155). The top's configuration gives 100% of
lines and branches and catches all 50 mutants.

Build C6
--------

C6 builds every level from a clean clone with an empty ``build/``, eight
threads a level, the partitions side by side: synthesis at 8711ee1, the
partitions from floorplan on at 61a752b (the engine was started again after
a comment in its budget file changed, since the files beside a level's SDC
are inputs of its stages), and the top at c8cf6c7. RTL, flow and constraints
are the same at all three, but for that comment. This machine ran each stage
in about twice C5's time:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to clock tree (min)
     - Route (min)
     - ECO round (min)
   * - ``dir_bank``
     - 5.3 (C5 2.8)
     - 59.2 (27.5)
     - 65.4 (28.2)
   * - ``inv_engine``
     - 12.6 (C5 7.1)
     - 65.5 (34.4)
     - 34.2 (16.1)
   * - ``banting_dir``
     - 13.5 (C5 8.6)
     - 68.1 (33.7)
     - see below

The partitions came out as in C5. Their ECO rounds print C5's lines, and
their ``--record`` sign-off runs left ``runs/signoff.csv`` unchanged:

.. code-block:: text

   dir_bank     eco: pass 1, setup -44.7 ps and hold 12.0 ps on 6_route
   dir_bank     eco: pass 2, setup 13.8 ps and hold 14.7 ps on 6_eco
   inv_engine   eco: pass 1, setup -43.0 ps and hold 13.1 ps on 6_route
   inv_engine   eco: pass 2 not taken at this level
   SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS inv_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

The bench, coverage and mutant checks of both partitions ran the new bench.
The partitions' own checks (scan shift, floorplan, cells at floorplan and
after routing, spare cells) all pass.

The top, by its stage reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - placement
     - +45.1
     - --
     - 15,612 cells, 66.7% utilization
   * - clock tree
     - +15.3
     - +14.0 (FF)
     - 95 clock nets carry the builder's rule, as in C5
   * - global route, after repair
     - +8.5
     - -24.9 (FF)
     - overflow 0
   * - detailed route, as ECO pass 1 reads it
     - +46.4
     - -9.6 (FF)
     - 0 violations (C5's pass 1 read +48.0 / -5.9 ps)
   * - ECO pass 1
     - --
     - --
     - 586 cells new or resized, 1,171 nets routed again
   * - ECO pass 1, access-point guard
     - --
     - --
     - ``u_fill_s1/data_out[160]`` D pin without an access point, in the
       2nd optimization iteration of the pass's detailed route; the guard
       routed the flop's nets again. No ECO pass of C5 fired the guard.
   * - ECO pass 1, router markers
     - --
     - --
     - 56 after the second detailed route (44 shorts, 52 on M2); the 85
       nets that they name routed again, and 56 remained
   * - ECO pass 2
     - +46.3
     - -2.0 (FF)
     - as read on pass 1's database; 92 cells new or resized, 184 nets
       routed again, 0 markers
   * - ECO round, stage report
     - +46.4
     - +11.1 (FF)
     - 18,276 cells, 67.2% utilization, 208.7 minutes (C5 43.6)
   * - closing pass 1
     - +43.3
     - --
     - 0 nets with router markers; 17 pins over their slew limit, 2 after
       it; 3 repeaters on bank-row crossings and 14 buffers and inverters
       to a strong size; 34 nets routed again, 0 markers; 105 clock nets
       carry the builder's rule, as in C5
   * - closing pass 2
     - --
     - --
     - 0 markers, 0 repeaters, 2 drivers to a strong size, 4 nets routed
       again, 0 markers after it
   * - closing pass 3, stage report
     - +43.4
     - +11.6 (FF)
     - nothing to mend; 18,279 cells, 67.2% utilization; the closing stage
       took 111.7 minutes (C5 19.8)
   * - sign-off (``signoff run --record``)
     - +43.3
     - +14.0 (FF), +38.3 (SS)
     - **SIGNOFF PASS**; worst setup ``u_bank0/scan_out[1]`` to the port
       ``scan_out[1]``, worst hold at FF ``fill_in[27]`` into station 1

The top's build went on in a second session from the stored ``6_route.odb``:
make found every stage up to the route up to date by its digests and ran the
ECO round from its first pass. Pass 1 printed the same figures as in the
stopped attempt and fired the guard at the same pin. Pass 1 took 152
minutes, because its detailed route ran three times (the guard, then the
marked nets), each with a full 0th iteration of about 23 minutes on this
machine. Pass 2 took 60.

The closing stage, the final stage (1.6 minutes), the hand-off views and
the top's sign-off followed in the same session. The top's ``clocks.tsv``
and ``scan_order.tsv`` changed with the new layout (its registers' clock
arrives 4.6 ps later on average at SS, 359.0 against 354.4 ps) and were taken
from the build before sign-off, so ``rebuilt`` compares C6's tables. The other
tables are unchanged. The last line of the top's run:

.. code-block:: text

   SIGNOFF PASS banting_dir: 30 passed; not applicable: frozen, antenna, faults, record

Against C5 at the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - C5
     - C6
   * - setup at SS, ``func``
     - +50.0 ps
     - +43.3 ps
   * - hold at FF, ``func``
     - +12.6 ps
     - +14.0 ps
   * - ``shift`` setup at SS / hold at FF
     - +774.7 / +12.6 ps
     - +773.0 / +14.0 ps
   * - port skew at SS
     - 28.7 ps
     - 24.7 ps
   * - register clock slew at TT
     - 33.2 ps
     - 32.1 ps
   * - IR drop, VDD / VSS
     - 1.33% / 1.22%
     - 1.33% / 1.22%
   * - slice power at TT, top's own
     - 110.55 mW, 6.75 mW
     - 110.57 mW, 6.76 mW
   * - cells after routing, without taps
     - 9,892
     - 9,869
   * - hold buffers on ``fill_in`` (``scripts/top_figures``)
     - 663
     - 744

Where the guard fired
~~~~~~~~~~~~~~~~~~~~~

Pass 1's 585 new hold buffers were compared with the routed database. 260 of
them went into station 1's rows (y 41.0 to 43.5 um, x 36 to 241 um), which
already held the 272 station flops, 222 ``fill_in`` port buffers and 215 hold
buffers from the route stage. Eleven new buffers stand within 3 um to the
side and 1 um above or below ``u_fill_s1/data_out[160]``. Of the 56 markers
that the pass left, 43 lie in those rows, and 52 of the 56 are on M2, where
the cells' M1 pins are reached.
The pin without an access point and the shorts therefore come from the same
crowding: the hold repair of the ``fill_in`` port paths, which
``signoff/pending`` already lists (row ``top_figures``), puts about half of
its buffers beside the station. Pass 2 routed those nets again with its own
92 cells and left no marker, so the round handed on a clean database. The
one-site padding of new cells did not prevent the crowding, and it was
left as it is.

The project's own checks on C6, as ``scripts/signoff.sh`` runs them: scan
shift, cells at floorplan and after routing, and spare cells pass at every
level, as do ``scripts/four_state`` (13,068 samples), ``scripts/flat_timing``
and ``scripts/clock_skew`` (748 pairs, 14.5 ps at SS and 14.0 ps at FF,
limit 40). The floorplan check passes at the partitions and fails at the top
on its order item alone, with the same first bits as in C5 (row
``floorplan_banting_dir`` of ``signoff/pending``):

.. code-block:: text

   FAIL order: fill_in bits not west to east: 2 16 30 43 57
   FAIL order: fill_out bits not west to east: 1 2 14 16 28

Flat timing on the three sign-off runs:

.. code-block:: text

   check  mode   corner       flat  banting_dir     dir_bank   inv_engine
   setup  func   SS           16.3         43.3         23.7          7.2
   hold   func   SS           35.8         38.3         31.9         37.7
   hold   func   FF           13.8           14           15         11.7
   setup  shift  SS          773.0          773       6657.2       6636.6
   hold   shift  SS           38.5         38.3         31.9         37.7
   hold   shift  FF           14.9           14           15         11.7
   FLAT TIMING PASS

The flat worst setup path is the bank's scan output through the top to
``scan_out[1]``, in ``func``, and the worst hold paths at FF are ``fill_in[27]``
and ``fill_in[30]`` into station 1.

Not run on C6: ``signoff run --release`` and ``make images`` (the pictures
in ``doc/images`` are C5's). The own checks ran one by one on the same build,
not through ``scripts/signoff.sh``.

Flat timing with hold at SS
---------------------------

``scripts/flat_timing`` now times hold at SS as well as at FF. It was run on
C6's partitions (their sign-off folders) and the top's routed database before
the ECO round (a netlist written from ``6_route.odb``, with the route's SPEF),
so the top's own hold misses at FF are still in it. The figures are not
sign-off figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Flat (ps)
     - Worst endpoint
   * - setup
     - ``func``
     - SS
     - +17.9
     - inside the engine, as in C5
   * - hold
     - ``func``
     - SS
     - +7.2
     - ``fill_in[90]`` into station 1
   * - hold
     - ``func``
     - FF
     - -6.9
     - ``fill_in[215]`` into station 1
   * - setup
     - ``shift``
     - SS
     - +773.0
     - ring handshake hold data
   * - hold
     - ``shift``
     - SS
     - +8.3
     - ``fill_in[90]`` into station 1
   * - hold
     - ``shift``
     - FF
     - -6.0
     - ``fill_in[215]`` into station 1

A second run listed the 400 worst hold endpoints of each session
(``--paths 400``). None of them lies on a path across a partition edge. The
400th is at +41.0 ps at SS and +14.8 ps at FF in ``func``, so every path
across a partition edge has more hold slack than that at both corners. The
worst hold paths at SS are the same ``fill_in`` port paths as at FF, the
paths that the top's ECO round repairs.
