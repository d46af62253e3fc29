Clock tree and global route of the top
======================================

Run T1 takes the top at commit 6d0428f from synthesis through its clock tree
and into global routing with ``make final-banting_dir`` (eight threads), on
the routed views of the bank (R2) and the engine (E3). Four trials before it,
in a scratch copy on earlier engine views, decided the clock tree's structure
and found the first route faults. None of the trials is a result.

Clock tree
----------

The tree builder first left the top's registers spread over 308 to 578 ps at
SS. Its upper levels stood over the banks, and legalization moved them up to
180 um into the channel, because every other free row lies inside a fence:

.. code-block:: text

   moved clkbuf_4_13_0_clk_regs   BUFx12_ASAP7_75t_L   169.3 from 139.2 218.5 to 139.2 49.1
   moved u_fill_s2/wire1917       BUFx12f_ASAP7_75t_R  181.7 from 241.2 229.5 to 241.2 47.8

Three changes followed, all in ``flow/banting_dir.tcl``:

- Before every legalization, each new cell joins the fence that it stands
  in.
- The leaves are balanced on the legal placement: every group of registers
  on one driver that is early against the latest group gets delay buffers of
  about 20 ps each, in front of its driver or between the driver and those
  registers alone (592 buffers in T1).
- The clock wire estimate stays M5's after the constraints are read. The
  platform's figure, 51 ohm/um against M7's 12.5, showed 160 ps of false hold
  misses at the north station behind its 175 um of M7, and hold repair ran
  out of buffers (``RSZ-0060``).

The blocks' trunk then needs the blocks' own insertion delay added to the
arrival on their pins. A trial that left it out clocked the engine's
registers 115 ps after the top's at FF, and the top saw -118 ps of hold on
the lanes into the engine.

.. list-table::
   :header-rows: 1

   * - ``banting_dir``, SS
     - Top registers (ps)
     - Spread (ps)
     - Blocks' registers, mean (ps)
   * - first trial, stock tree
     - 308 to 578
     - 270
     - not balanced
   * - cells joined to fences
     - 308 to 444
     - 136
     - not balanced
   * - T1, leaves and blocks balanced
     - 448 to 494
     - 45.5
     - 468 against the top's 471

After the tree stage, with repair, T1 has hold +13.6 ps at FF (4,239 hold
buffers, most of them on shift paths) and setup -47.3 ps at SS on
``scan_in[14]`` into the ring chain's first flop. The SDC times that port
against ``clk``, although the chain is on ``ring_clk``.

Route access
------------

A trial route stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank3/clk (dir_bank).

Banks 1 to 3 stood at a pitch of 51.03 um, off the 1.728 um grid that keeps
block pins on the top's M5 tracks. The bank pitch is now rounded up to that
grid (51.84 um). The top's core grid also stops 2.16 um short of the blocks'
pin edges, a change made first for the same error and kept.

Global route
------------

T1's global route ended after 50 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              428069         51059           11.93%             2 /  0 / 335
   M6              442589         33922            7.66%            11 /  0 / 2194
   Total          3210072        346943           10.81%            18 /  3 / 3382
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names ``fill_in`` nets in the strip south of the
engine and beside it (y below 40 um), in tiles of no horizontal capacity. The
``fill_in`` pins stand on M7 at the south edge in bit order, and over the
engine only M7, which is vertical, is free. Station 1's flops are placed by
the placer anywhere in the channel's fence, so most bits need a sideways jog,
which finds room only in the 2 um under the engine or in the side regions.
Run T2 placed each station's flops by script above their own bits, in bit
order, even bits in one row and odd bits two rows up, held there, and timed
the ring chain's scan ports against ``ring_clk``. After its tree the top met
setup (+27.8 ps at SS) and hold (+12.4 ps at FF), with the top's registers at
445 to 496 ps. Its global route still overflowed:

.. code-block:: text

   M6              442589         34318            7.75%            11 /  0 / 2110
   Total          3209923        342636           10.67%            17 /  3 / 3272

Of the 1,076 congested tiles, 1,006 have no capacity at all, and 2,461 of
the names in them are ``fill_in`` nets, at y below 40 um over the engine. A
flop's D pin and its port, though within a few tenths of a micron, often fall
in neighbouring routing tiles, and the global router then puts the sideways
step in a tile over the engine, where no horizontal layer is free. Run T3
moves each ``fill_in`` pin onto the M7 track over its flop's D pin and stands
station 2's flops with their D pins over station 1's outputs.

T3 met setup (+47.8 ps) and hold (+13.3 ps) after its tree, with the top's
registers at 445 to 497 ps, and its global route overflowed as before:

.. code-block:: text

   M6              442589         35842            8.10%            11 /  0 / 2201
   Total          3209916        344795           10.74%            16 /  3 / 3418

So neither the stations' placement nor the pins' alignment is the cause.

Capacity of the top layer over the blocks
-----------------------------------------

A global route of T3's clock tree database with five extra iterations, in a
scratch folder, left 11,762 overflows, and its congestion report is the 2D
one: over the engine and the banks the vertical capacity summed over all
layers was 0, where M7 should have had about 2,600 tracks across the
engine. The guide of ``fill_in[104]`` went up on M5, which the engine
obstructs, rather than on M7:

.. code-block:: text

   fill_in[104]
   114570 0 115140 570 M7
   113430 0 114000 46740 M5

The global router gives its highest routing layer the obstructions of the
layer under it wherever a macro obstructs that layer. The blocks' abstracts
obstruct M1 to M6, and the top routes up to M7, so M7 lost its capacity over
every block. Over the engine no layer was left, so the fill bits over it
detoured round its ends, which is where T1 to T3 overflowed.

``flow/global_route.tcl`` now holds the global-route settings that the route
and ECO stages share. Where a macro obstructs the layer under the level's
top layer, the global router gets one layer more (M8 at the top) with its
capacity set to 0, and the detailed router and extraction keep to the
level's own layers. The partitions' SRAMs obstruct only M1 to M4, so the
partitions route as before. With the extra layer, the same scratch route
reported M7's resources at 733,354 against 434,384 and no overflow after
30 extra iterations.

.. list-table::
   :header-rows: 1

   * - Global route of T3's tree
     - M7 resources
     - Overflow
   * - M2 to M7 (T3, 50 iterations)
     - 434,384
     - 3,418 (M6 2,201)
   * - M2 to M7, M8 with no capacity (30 iterations)
     - 733,354
     - 0

Repair at global route (trial T4)
---------------------------------

Trial T4 runs the route stage of this commit on T3's clock tree database.
Its repair after the global route first stopped in legalization:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 76 instances:
   [ERROR DPL-0036] Detailed placement failed.

On global routes the resizer legalizes the cells that it adds by itself, at
the placer's default reach of 27 um, and keeps every cell out of a fence of
which it is no member. The 76 were wire buffers that repair put on the fill
bus over the banks and hold buffers in the fenced north strip. The route
stage now removes the fences, since every cell stands in its place after
the tree, and runs the level's own legalization after the slew and setup
repairs. Before each legalization at the top, a new cell over a block, or
in the strip too narrow for rows between the engine and the core's south
edge, moves straight across the block, keeping its x. This also keeps the
hold buffers of the ``fill_in`` ports out of the bottom row's gaps, where
the tree stage had legalized those near the engine's ends, up to 37 um
sideways.

Hold repair on global routes then legalized the whole top after each
buffer. Ten legalizations took 20 minutes for the first of 271 endpoints,
so the run was stopped. The top now repairs hold on placement estimates,
inside the incremental global route (``hold_repair_estimate``). That took
under a minute (120 hold buffers), and the incremental route had no
overflow.


Nets across the bank row
------------------------

The trial sign-off of T4 found 158 pins over the slew limit of 320 ps at
SS, most of them data inputs of station 2 in the north strip. Each of these
nets runs about 175 um on M7 over a bank. The drivers were the BUFx2 delay
cells of hold repair, which the repair had put at the channel end:

.. code-block:: text

   u_fill_s2/data_out[170]$_DFF_P_/D  746.05 <- u_fill_s2/hold6684  BUFx2  (170.5, 50.5)
   u_fill_s2/data_out[97]$_DFF_P_/D   744.44 <- u_fill_s2/hold6634  BUFx2  (106.5, 50.2)
   u_fill_s2/data_out[135]$_DFF_P_/D  386.85 <- u_fill_s2/wire6536  BUFx16f (134.4, 50.5)

The extracted net of the last line holds one segment of 5,446 ohm and 31.5
fF in all, so M7 extracts at about 31 ohm/um, against the 12.5 ohm/um of the
platform's estimate. Even a BUFx16f leaves that wire over the limit.

The top now puts a BUFx16f beside the driver of every signal net across the
bank row, right after each hold repair, so a delay cell never drives the
long wire (``buffer_level_crossings`` in ``flow/banting_dir.tcl``). On T4's
routed database it found 287 such nets and buffered 281; legalization moved
the new cells at most 1.7 um. This halves the worst slew but cannot bring
it under 320 ps.

We also tried the remaining lever, a wider wire. M7's legal widths are
0.032, 0.16, 0.288 um and up, so a rule of 0.16 um with 0.072 um spacing
was given to the 287 nets:

- The global router stopped on a net with a rule:
  ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
  (108, 77) usage=65439 limit=3900``. The usage is an unsigned underflow,
  not congestion. Set after global routing instead, the rule reached the
  detailed router.
- The detailed router, rerouting only those nets on T4's database at 4
  threads, needed 34 minutes for 60% of its first pass and stood at 2,448
  violations there. T4's whole first pass had taken 9 minutes at 8 threads
  with 1,087 violations at 60%. The trial was stopped, and the rule is not
  in the flow.

The slew of the nets across the bank row therefore stays open at the top.

Run T5: the top from this flow
------------------------------

T5 is the first top built in the repository's build from its own
floorplan, on the routed views of R4 and E6. Two faults stopped it before
routing, and both are fixed in the flow:

- Placement failed its check (``DPL-0033``) on 8 station flops. Repair had
  resized them to SDFHx2 in place, 0.054 um wider, so each overlapped its
  held neighbour. Keeping room for the largest scan flop left no room for
  station 1's eastern bits, so the top now keeps SDFHx2 to SDFHx4 out of
  repair.
- Global routing refused two ``fill_in`` pins on one track
  (``GRT-0080``). The taps, which now go in before the stations, had pushed
  an even bit's flop under an odd bit's track. A pin whose track is taken
  now takes the nearest free one.

The tree stage gave 34 long clock wires their own drivers and added 458
delay buffers to balance the leaves (latest group 466.5 ps at SS). The
route stage found 330 nets across the bank row, of which the tree stage's
hold repair had already given 302 a BUFx16f and the route stage 22 more.

.. list-table::
   :header-rows: 1

   * - Figure
     - T4 (trial)
     - T5
   * - Overflow, first pass and after repair
     - 0 and 0
     - 0 and 0
   * - Router markers after route
     - 0
     - 0
   * - Setup after route, SS
     - +26.4 ps
     - +44.9 ps
   * - Hold after route, FF
     - -85.3 ps
     - -61.8 ps
   * - Cells after route
     - --
     - 20,879
   * - Route stage time, 8 threads
     - --
     - 1,586 s

The hold misses after route are again at station 2, whose clock arrives up
to 104 ps after the mean at FF (mean 271.8 ps, latest 376.2 ps). The leaf
balance works on M5's estimate, 19 ohm/um, while the clock wires to the
north strip run on M7 over the banks, which extracts at about 31 ohm/um.

The ECO round found 161 pins over the slew limit, left the nets across the
bank row as they were (all their loads lie far from the driver), and added
869 hold buffers. After it, the flow read setup +41.2 ps and hold +0.2 ps,
with 0 router markers.

The whole sign-off run of T5 says FAIL. Routing, DRC, LVS, the grid,
placement, the macros, the constraints and both corners' slack pass (setup
+34.8 ps at SS, hold +0.2 ps at FF). It fails on three causes:

- Structure, equivalence, the netlist simulation, power and IR. The
  floorplan's port buffer step moved each buffered output port onto the
  buffer's output net and left the port's name on the driver's net, so the
  netlist drives ``resp_valid``, ``snoop_valid`` and 12 ``scan_out`` ports
  twice, through a loop over their buffers:

  .. code-block:: text

     fail loop: 14 combinational loops not listed under [[allow]] what = "loop": (place1582, u_bank1), (place1583, u_bank1), (place1588, place985), (port_buffer_resp_valid), (port_buffer_scan_out_0) and 9 more
     fail outputs: 2 of 411 outputs differ from the synthesised netlist: resp_valid, snoop_valid

  The step now keeps each port on its own net and moves the cells to the
  inner net. Checked on a floorplan only: the old step leaves 14 output
  ports off their own net or with a second driver, the new one none. The
  flat timing and clock skew scripts could not run on T5 for the same
  reason (28 loaded nets without parasitics).
- Slew: 149 pins over 320 ps at SS, worst 585 ps, 111 of them at station
  2's inputs, as described above.
- Port skew: station 2's registers 100.8 ps after the mean at SS, against
  50 ps, on 80 of 662 port registers.

The next top run needs the fixed port buffers, a clock estimate for the
wires over the banks that matches their extraction, and a way to bring the
bank-row crossings under the slew limit.

Run T6: the tree balanced on extracted wire figures, stopped
------------------------------------------------------------

T6 rebuilt the top at 87b879b, with the fixed port buffers and a leaf
balance that read each clock wire across the bank row as a ladder of M7's
extracted figures (31 ohm/um, 0.18 fF/um) in place of M5's estimate. The
figures of that estimate are spliced into the placement estimate through a
SPEF, because a corner takes its parasitics from one source (the partition
record of runs R5 and E7 has the probe).

The tree stage then found the latest group at 638.6 ps at SS, against 466.5
in T5, and added 3,029 delay buffers against 458. The clock path to station
1, in the channel, showed why:

.. code-block:: text

   24.2  261.5 ^ clkbuf_long_4/Y (BUFx16f_ASAP7_75t_L)
  146.3  407.8 ^ clkbuf_4_12_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
  29.3  437.1 ^ clkbuf_long_1/Y (BUFx16f_ASAP7_75t_L)
  133.4  570.5 ^ wire2030/Y (BUFx6f_ASAP7_75t_SL)
  ...
  28.4  656.0 ^ clkbuf_leaf_85_clk_regs/Y (BUFx8_ASAP7_75t_L)

The tree builder puts its upper levels over the banks, and legalization
moved one of them into the north strip, so station 1's leaves in the
channel were clocked across the bank row and back. On M5's estimate that
detour cost about half as much, which is how T5 came to balance station 2
100 ps short. T6 was stopped in detailed routing.

The north strip's registers now get a tree of their own. A chain of three
BUFx16f from the ``clk`` port climbs the east region, where the top owns
every layer, and enters the strip at its east end, so no clock wire crosses
the bank row. The chain hangs on the port's net during the build, so that
the builder makes the strip's tree, and moves back to the port's net after
it. The builder is told to add no insertion delay: it counted the chain's
whole tree as one sink's insertion delay and put twelve BUFx12 (290 ps)
ahead of the register tree to meet it. A scratch tree stage on T6's
placement then put the latest group at 416.0 ps at SS with 474 delay
buffers.

Run T7: the top with its own north strip tree
---------------------------------------------

T7 is the top at 6049d04, on the routed views of R5 and E7. It was built in
a second checkout of the same commit while the first build was busy, and
its build folder then replaced the first one's; every stage digest matches
the commit's files.

.. code-block:: text

   cts: 272 north strip clock pins on a tree of their own
   cts: the north strip's chain moves from clknet_leaf_50_clk to the port's net
   cts: 8 long clock wires given drivers of their own
   cts: leaf balance round 0, latest group 416.0 ps at SS, 474 delay buffers
   cts: 2 balance buffers
   route: 298 nets cross the bank row, 21 given a BUFx16f
   eco: 156 pins over their slew limit, 0 register clock pins over 60 ps
   eco: 334 cells new or resized, 667 nets routed again
   eco: detailed_route markers 0

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T7
   * - Latest leaf group at the tree stage, SS
     - 466.5 ps
     - 416.0 ps
   * - Leaf delay buffers
     - 458
     - 476
   * - Overflow, router markers after route
     - 0, 0
     - 0, 0
   * - Setup after route, SS (flow)
     - +44.9 ps
     - +46.5 ps
   * - Hold after route, FF (flow)
     - -61.8 ps
     - +2.6 ps
   * - Setup and hold after the ECO round (flow)
     - +41.2 ps, +0.2 ps
     - +47.7 ps, +11.0 ps
   * - Top registers' clock arrival at SS, after the ECO round
     - --
     - 368.4 to 460.2 ps, mean 419.5 ps
   * - Standard cells, area
     - 21,759
     - 21,552, 2,119.3 um2
   * - Route stage, ECO stage (8 threads, machine shared)
     - 1,586 s, 1,261 s
     - 2,523 s, 2,384 s

The fixed port buffers clear structure, equivalence, both RTL and netlist
simulations and power. The whole sign-off run is in the table of runs. What
stays open:

- IR drop on VSS, 27.38% (192 mV) against 2%, in one row: the first row of
  station 1, just above the engine. All 711 pins over 14 mV sit on that row
  at y = 41.58 um, over the engine's width, while the average VSS drop is
  4.6 mV and VDD's worst is 13.7 mV. The core grid stops short of the blocks
  by the rows' halo, and that row's VSS rail lies on the grid's edge, so it
  gets no vias from the straps and is fed only from its ends. The grid
  needs straps that reach over that rail.
- Port skew, 51.1 ps at SS against 50: station 2's tree now starts at the
  port and comes out early (``u_fill_s2/data_out[84]`` at 368.4 ps against
  the mean of 419.5 ps, 38 of 662 port registers over). The leaf balance
  leaves a group alone within 20 ps of the latest group, on the placement
  estimate. A smaller window, or a delay buffer at the root of the strip's
  tree, is the next step.
- Slew, 147 pins over 320 ps at SS, worst 565 ps. 130 of them end nets that
  cross the bank row to station 2. The extracted crossing nets explain why
  even a BUFx16f leaves them over: each has one segment of about 5.4 kohm
  over the bank and 25 to 38 fF of coupling to the crossing nets on the
  neighbouring M7 tracks, all of it on the far node, against 7 to 8 fF to
  ground:

  .. code-block:: text

     *D_NET crossing_net_195 0.0461798
     6 crossing_net_195:22 crossing_net_195:24 5396.91
     29 crossing_net_195:24 crossing_net_314:18 0.0163634
     57 crossing_net_107:34 crossing_net_195:24 0.0163

  The other 17 pins are six BUFx2 and one INVx2 driver pins in the west
  region (323 to 341 ps), which the ECO round's ``repair_design`` left, and
  one ``fill_in`` port net.
- Skew across partition edges (``scripts/clock_skew``): 23 of 748 pairs over
  40 ps at SS, worst 48.9 ps; all within 40 ps at FF (worst 35.9 ps).
  Flat timing passes: setup +12.5 ps and hold +3.6 ps in ``func``, +773.3 ps
  and +11.0 ps in ``shift``.

A trial for the crossing nets rerouted the 298 of them on T7's routed
database with two of every three M7 tracks over the bank row blocked, so
that no two crossing nets run on neighbouring tracks (``spread`` trial,
outside the flow). Its detailed route ended its first pass with 1,906
markers, most of them on M2 and M3 near the nets' ends, after 20 minutes at
six threads on a shared machine, and was stopped early in its second pass. It
decided nothing yet; its extraction was not reached.

Run T8: grid, crossings and clock estimate, stopped in global route
-------------------------------------------------------------------

T8 is the top at be67afc, on the routed views of R5 and E7. A reading of T7
first corrected two causes stated above.

- The slow crossing nets do not run on M7. Of the 300 nets across the bank
  row in T7, 113 run up on M7, and about 180 run up the 1.7 um gaps between
  the banks and beside the bank row on M3 or M5, packed on neighbouring
  tracks. Their median extraction (T7's final SPEF, by layer of the
  vertical run):

  .. list-table::
     :header-rows: 1

     * - Layer of the run
       - Nets
       - Resistance
       - Capacitance
       - Of it coupling
     * - M7
       - 113
       - 2.4 kohm
       - 18.3 fF
       - 1.4 fF
     * - M5
       - 70
       - 3.8 kohm
       - 44.7 fF
       - 39.5 fF
     * - M3
       - 104
       - 6.0 kohm
       - 37.6 fF
       - 31.1 fF

  The 5.4 kohm segment quoted for T7 is such an M3 run, and so, most
  likely, were the "M7" figures of T4 that the leaf balance's ladder still
  uses. The global router sees only M7 over the banks and the whole stack in
  a gap, so the gaps looked cheap.
- The VSS rail of station 1's first row lies at y = 41.58 um, the edge of
  the core grid. Its M5 straps ended at the VSS rail of the second row
  (y = 42.10 um), because the stacked via onto the first rail would have
  reached across the grid's edge.

T8 carried five changes to ``flow/banting_dir.tcl``: the grid over the
blocks' halo stops one row short of the rows' halo, so the first rows' rails
get their vias (checked on T8's grid: the VSS straps now start at
y = 41.557 um, and the rail under the banks at y = 50.76 um is reached too);
the bank-row gaps get no global routing capacity below M7; the trunk's and
the north chain's wires are estimated as extracted (20 ohm/um, 0.08 fF/um,
read from T7, where the estimate had 0.17 fF/um); the blocks are balanced
against the 189 top registers on paths to and from them, not against all of
the top's registers; and the leaf window is 10 ps.

With every layer closed in the gaps, global routing ended with 1,808
overflows on M6, all of them horizontal, in tiles of the gaps such as
``(242.25, 73.53) - (242.82, 74.10)`` where the fill bus's nets jog:

.. code-block:: text

   M6              412546         32061            7.77%             9 /  0 / 1808
   [ERROR GRT-0116] Global routing finished with congestion.

Only the vertical layers (M3 and M5) now close in the gaps, and 2.16 um
short of the row's edges. A global route of T8's tree database with that
closure ended with no overflow, and 68,852 of M7's resources in use against
56,186 with every layer closed.

T8's tree stage also showed the leaf balance's step to be short. A BUFx4
that drives one clock pin adds about 24 ps at SS on the estimate, not 20
(25.3 ps and more late, with the 5% derate, over T8's 651 delay buffers).
On the corrected estimate the leaf groups spread from 401.3 to 451.9 ps,
and the 20 latest groups were all behind delay buffers, so the chains
overshot. The step is now 25 ps, which errs short.

Run T9: closed gaps and the corrected clock estimate, stopped in the ECO round
------------------------------------------------------------------------------

T9 is the top at 1ca3d92, on the routed views of R5 and E7.

.. code-block:: text

   cts: leaf balance round 0, latest group 416.0 ps at SS, 464 delay buffers
   cts: 189 top registers on paths to and from the blocks
   cts: mean clock latency at SS, top registers at the blocks 424.3 ps, block registers 415.9 ps
   cts: 1 balance buffers
   route: 5 gaps of the bank row closed on M3 M5
   route: 277 nets cross the bank row, 29 given a BUFx16f
   eco: 81 pins over their slew limit, 0 register clock pins over 60 ps
   eco: 406 cells new or resized, 811 nets routed again
   [ERROR DRT-1231] Pin u_ingress/landing\[18\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_egress/g_bank\[1\].u_queue/g_entry\[0\].stored_response\[9\]$_DFF_P_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - Figure after the route stage (flow, extracted)
     - T7
     - T9
   * - Overflow, router markers
     - 0, 0
     - 0, 0
   * - Setup at SS, hold at FF
     - +46.5 ps, +2.6 ps
     - +37.3 ps, +1.2 ps
   * - Top registers' clock arrival at SS
     - 368.8 to 459.8 ps (91.0 ps)
     - 376.4 to 421.7 ps (45.3 ps)
   * - Top registers' clock arrival at FF
     - 221.5 to 284.2 ps (62.7 ps)
     - 227.7 to 260.1 ps (32.4 ps)
   * - Pins over the slew limit at the ECO round
     - 156
     - 81
   * - Route stage (8 threads, machine shared)
     - 2,523 s
     - 3,209 s

The corrected estimate and the smaller window halved the spread of the
top's registers after routing. The blocks' mean on the estimate (415.9 ps)
is the figure that T7's routed blocks showed (411 to 415 ps), where T7's
tree stage had estimated 451.9 ps.

The ECO round's detailed route stopped in its third pass, when two pins of
flops that the round had not moved lost their access points (DRT-1231), so
T9 has no final database and no sign-off run. The error is the router's own;
the same message is known from incremental routing in other designs. It was
not seen in T7's ECO round.

Of the crossing nets in T9's routed database, 196 run up on M7 and about
120 still on M3 or M5. About 60 of those run in routing cells that
straddle a bank's edge (x near 86, 138, 190 and 241 um): the closure covered
only the cells wholly inside a gap. The others run up the side regions
beside the bank row, 25 in the west region and 31 in the east. The closure
now reaches a macro halo over each bank's edge, where the bank obstructs
M3 and M5 anyway. A global route of T9's tree database with it ended with
no overflow, and its guides hold no run on M3 or M5 inside the bank row
between x = 36.3 and 241.1 um; 83 nets still run up the side regions on M3
or M5, the side regions' own nets among them.

Run T10: the widened gap closure, through sign-off
--------------------------------------------------

T10 is the top at 821b9bb, built in a second checkout of the same flow and
copied into the repository's build, where every stage reads up to date. Its
ECO round routed with 0 markers. The whole sign-off run says SIGNOFF FAIL,
but only on two records that T7 left: the pending row for port skew, which
now passes, and the recorded setup slack (0.041465 ns against 0.064554 ns).
Both are updated; the run was not repeated. DRC, LVS, routing, timing,
clocks, power and the simulations pass.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - T7
     - T10
   * - Setup at SS, hold at FF
     - +41.5 ps, +11.0 ps
     - +64.6 ps, +5.1 ps
   * - Port skew at SS (limit 50 ps)
     - 51.1 ps
     - 28.6 ps
   * - Skew across partition edges at SS (``scripts/clock_skew``, limit 40 ps)
     - 48.9 ps
     - 22.6 ps (FF 18.1 ps)
   * - Flat timing, ``func`` setup and hold
     - +12.5 ps, +3.6 ps
     - +12.5 ps, +4.6 ps
   * - Pins over the slew limit at SS, worst
     - 147, 565 ps
     - 42, 666 ps (``u_fill_s1/wire1910/A``)
   * - IR drop, VSS and VDD (limit 2%)
     - 27.38%, 1.96%
     - 2.78%, 1.95%, both at the engine's supply point
   * - Power at TT, whole slice
     - 112.8 mW
     - 112.5 mW

The row of station 1 that dropped 27% is fed now. What remains of IR is the
engine's own drop read at the top, at the engine's centre, 0.78% over the
top's share on VSS. The 42 slow pins were not yet located in the layout.
Scan shift, the cell check and flat timing pass on T10.

Run T11: a denser upper grid, bumps from the south edge, and a closing ECO
------------------------------------------------------------------------------

T11 is the whole design rebuilt from a clean build at dcb07de (grid and bump
plan) and 0d827e1 (closing ECO). The bank and the engine came out as in runs
R5 and E7, with byte-identical views, and their sign-off runs again say
SIGNOFF PASS (bank setup +18.3 ps, hold +11.2 ps; engine +10.5 ps and
+13.4 ps).

The static drop of T10 sat at the engine's supply point. The top's M8 and M9
straps stood 25 um apart, and the first row of VSS pads lay at y = 50 um,
above the engine (y = 2.2 to 38.2 um), so the engine's ground current ran up
to 40 um of 1.6 um M9 straps at 0.4 ohm a square. The M8 and M9 straps now
stand 10 um apart, and the bump plan starts at the grid's south edge with a
VSS row, each pad centred between two straps of its own rail. The plan keeps
a bump every 50 um per rail, with the rails staggered by 25 um.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T10
     - T11
   * - Source points, VDD and VSS
     - 340, 408
     - 680, 1,020
   * - IR drop, VDD (limit 2%)
     - 1.95%
     - 1.13% (7.9 mV)
   * - IR drop, VSS (limit 2%)
     - 2.78%
     - 0.91% (6.4 mV)

The slow pins were located this time, on T11's routed database before the
ECO round, with the extracted parasitics. Of 63 pins over 320 ps at SS, nine
were the outputs of BUFx2 and INVx1 to INVx3 cells driving the request
payload across the channel to all four banks. The other 54 were single-load
crossings of the bank row, each driven by a BUFx16f, and fill_in ports.
Their routes, read from the wires:

.. code-block:: text

   crossing_net_251  BUFx16f at (204.0, 50.6) to u_fill_s2 bit 219 at (202.5, 225.6)
     M4 (205.3, 49.5) to (241.9, 49.5), M5 up x = 244.1 from y = 53.3 to 223.4, M4 back west to x = 202.5
   crossing_net_314  BUFx16f at (106.5, 49.8) to u_fill_s2 bit 134 at (138.3, 225.1)
     M4 127 um along the channel, M7 170 um
   fill_in[84]       port at (99.6, 0.0) to its hold buffer at (100.1, 42.7)
     M4 west along y = 0.9 under the engine to x = 51.8, M3 up beside it, M2 and M3 east through the channel

So about 30 crossings left the bank row sideways and climbed M3 or M5 in the
side regions, just past the closed gaps, and others jogged along the channel
to reach a free M7 track. Many fill bits' tracks over their flops meet the
M7 straps, which the flop placement does not yet avoid. The ECO round leaves
such nets alone, since all their loads lie far from the driver.

A closing ECO stage on the ECO round's database now mends them. A slow BUF
or INV output takes BUFx12f or INVx8 of its Vt. Every other slow net is cut
by a BUFx16f where its routed path to the slowest pin is halfway in
resistance, or at the nearest point of the path that lies in a row; for the
detours that is the middle of the side-region climb. In T11 the stage made
one pass: 6 resizes, 45 repeaters, 102 nets routed again with 0 markers.

.. list-table::
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - Pins over the slew limit at SS (sign-off), worst
     - 42, 666 ps
     - 8, 385 ps
   * - Setup at SS after the stage (flow, extracted)
     - --
     - +53.5 ps
   * - Hold at FF after the stage (flow, extracted)
     - --
     - +11.4 ps

The 8 pins left lie on nets that the pass routed again or on its
repeaters' own nets (``u_fill_s2/data_out[66]`` D at 385 ps,
``u_fill_s1/wire1889`` A at 383 ps). The stage now repeats its pass on the
extracted result, up to three times (run T12).

Run T12: the closing ECO in passes
----------------------------------

T12 is T11's ECO round database taken through the closing stage of 8c491fb,
which repeats its pass on the extracted result up to three times. Every stage
up to the ECO round read up to date.

.. code-block:: text

   closing: pass 1, 51 pins over their slew limit
   closing: pass 1, 45 repeaters in all
   closing: pass 2, 8 pins over their slew limit
   closing: pass 2, 50 repeaters in all
   closing: pass 3, 2 pins over their slew limit
   closing: pass 3, 51 repeaters in all
   closing: 0 pins over their slew limit after the repeaters

Each pass routed its nets again with 0 router markers. The stage took 4,107 s
at 8 threads on a machine shared with a sign-off run, and left setup at
+51.1 ps (SS) and hold at +11.4 ps (FF) in the flow's own figures, with 51
repeaters and 9 drivers resized. One net in the second pass
(``u_fill_s2/net1295``) had no point in a row along its path; the third
pass found it under the limit after its neighbours were routed again.

The sign-off run of T12 passes slew at every corner, but its routing check
fails:

.. code-block:: text

   fail rules/Min_Area/M2: 10312 in .../routing/violations.txt: _00_ at 1.377 102.411 um, ...
   fail rules/Corner_Spacing/M3: 391 in .../routing/violations.txt: ...

The markers lie all over the die, on nets that the stage never touched. The
stage extracted the parasitics after each pass and wrote the database only
after the last one, and extraction drops the detailed router's patches from
the database in memory, so the database lost every min-area patch of the
route stage and the ECO round. T11, whose single pass wrote the database
before extracting, passed the same check. Each pass now runs in a session
of its own, reads the database that the pass before wrote, and writes its
own before extracting (run T13).

Run T13: the closing passes in sessions of their own
----------------------------------------------------

T13 is T12's ECO round database taken through the closing stage of 087ce2e,
in which each pass runs in its own session and writes its database before
it extracts. The passes chose exactly what T12's did (51, then 8, then 2
slow pins; 51 repeaters and 9 resized drivers in all, 0 router markers in
each pass), and the stage left setup at +51.1 ps and hold at +11.4 ps in the
flow's figures. The routing check, run alone on T13's final database
(`signoff run signoff/banting_dir.toml --only routing`), now passes:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 207 s
           fail pending/*: nothing fails under the pending row banting_dir:routing: remove the row

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T12
     - T13
   * - Routing markers (M2 min-area, corner spacing and the rest)
     - 12,839
     - 0

The pending row for routing was removed. DRC was not run on T13, since the
next run (T15) changes the floorplan and is signed off as a whole.

Run T14: a track plan for the crossings of the bank row
-------------------------------------------------------

The slow crossings of T11 and T12 were traced to the M7 straps. Each area of
the die had its own grid, and the M7 straps of each stood at a phase of its
own. Read from T13's power grid (strap centres against the 10.8 um pitch):

.. list-table::
   :header-rows: 1

   * - Area
     - First VSS strap
     - Phase in the pitch
   * - Channel, north strip, side regions (core grid)
     - 3.080 um
     - 3.080 um
   * - Bank 0 (its own grid, offset from its west edge)
     - 38.288 um
     - 5.888 um
   * - Bank 1
     - 90.128 um
     - 3.728 um
   * - Engine
     - 55.568 um
     - 1.568 um

A fill bit whose track was free in the channel could meet a strap over its
bank or over the engine, and the flop placement did not look at the straps
at all. The straps now stand at one phase everywhere: the pitch is a fifth
of the bank pitch (51.840 / 5 = 10.368 um, 162 M7 tracks), and every grid's
offset counts from bank 0's west edge (core 6.104 um, banks 2.000 um, engine
5.456 um). On the new grid, 82 of the 85 M7 strap pieces of each rail stand
at the common phase. The other three are the pairs that the grid generator puts in
the gaps between the banks, so the gaps count as taken. Station 1's flop
for each bit now stands over the bit's pin with its D and QN pins on free M7
tracks that no other bit uses, a quarter of the bits in each of four rows;
station 2's flop has its D pin on the track of station 1's QN pin; and
fill_in and fill_out move onto the tracks of their flops' pins. No fill pin
lies on a strap or over a gap.

T14 is the top rebuilt with the track plan alone (the grid and the
stations, from a working tree that was not committed on its own; 007e7c9
holds the plan with the changes below) through detailed routing, on the
routed views of R5 and E7. Its census of crossing nets on the routed database, before the ECO
round, against T13's ECO round database (the closing stage's input):

.. list-table::
   :header-rows: 1

   * - Crossing nets, vertical runs inside the bank row's height
     - T13, 6_eco
     - T14, 6_route
   * - Crossing nets
     - 258
     - 202
   * - M3 beside or between the banks
     - 1,668 um on 36 nets
     - 2,550 um on 37 nets
   * - M5 beside or between the banks
     - 5,456 um on 78 nets
     - 5,794 um on 64 nets
   * - M7 over the banks
     - 25,960 um on 151 nets
     - 16,849 um on 99 nets
   * - Worst slew at a crossing's load, SS
     - 592 ps
     - 1,237 ps
   * - Pins over the slew limit, SS
     - 51 (closing pass 1)
     - 107 (before the ECO round)

The track plan alone changed little, so the crossings were read again at
global route, on the routing guides of the next run's clock-tree database.
131 of its 272 crossing nets had M3 or M5 guides beside the row. A
crossing's route, for example ``crossing_net_100`` from x = 114 um in the
channel, ran 80 um west along the channel, up M5 at x = 33 um and back east
in the north strip, although its own M7 track over bank 1 was free. A
routing cell is 0.57 um wide, about nine M7 tracks, and the flow reduced
M7's capacity by 20% like every layer above M3, so that with the straps'
share a cell column over the banks held about six crossings before the
router went round. Guides of the same database with two changes:

.. list-table::
   :header-rows: 1

   * - Global route of the same clock-tree database
     - Crossings with M3 or M5 guides in the row
     - M3 and M5 guide length beside the row
   * - As in T14
     - 131 of 272
     - 20,611 um
   * - M7 at its whole capacity
     - 11
     - 1,826 um
   * - and the row's end closures 5.184 um wide (were 1.728)
     - 3
     - 498 um

The three left are bits 267 and 268, whose tracks run along bank 3's east
edge, and one net of the control node from the east region to the north
strip. Both changes went into the next run (T15). T14 went no further than
detailed routing.

Run T15: the track plan at full capacity, and scan order by clock arrival
---------------------------------------------------------------------------

T15 is the top at 007e7c9 (flow) built from its floorplan to GDS, on the
routed views of R5 and E7, in a second build folder and moved into
``build/`` for sign-off. It carries the track plan of T14 and three more
changes:

- M7 keeps its whole global-routing capacity, and the closures at the bank
  row's two ends are 5.184 um wide (were 1.728).
- After the clock tree, each chain of ``clk`` is stitched again: area by
  area (west region, channel, north strip, east region), and inside an area
  leaf by leaf in falling order of mean clock arrival at FF, so that a step
  between two leaves reaches a register clocked no later than the one
  before it. A chain keeps its first and last flops. Stitched by location
  before the tree, the top's two ``clk`` chains stepped between 1,391 pairs
  of registers on different leaves (T13), and snaked across the bank row in
  every 5 um column.

.. code-block:: text

   cts: chain scan_in[12] stitched again over 1 areas and 157 leaves
   cts: chain scan_in[13] stitched again over 4 areas and 145 leaves
   [INFO RSZ-0032] Inserted 2134 hold buffers.          (T14: 4188)
   route: 271 nets cross the bank row, 2 given a BUFx16f
   global overflow 0, repair overflow 0, detailed_route markers 0

Census of the crossing nets, on the ECO round's database (the closing
stage's input), against T13's:

.. list-table::
   :header-rows: 1

   * - Vertical runs inside the bank row's height
     - T13, 6_eco
     - T15, 6_eco
   * - Crossing nets
     - 258
     - 271
   * - M3 beside or between the banks
     - 1,668 um on 36 nets
     - 348 um on 5 nets
   * - M5 beside or between the banks
     - 5,456 um on 78 nets
     - 200 um on 16 nets
   * - M7 over the banks
     - 25,960 um on 151 nets
     - 39,883 um on 232 nets
   * - Worst slew at a crossing's load, SS
     - 592 ps
     - 302 ps (``crossing_net_270``)
   * - Pins over the slew limit before the closing stage
     - 51
     - 11

The M5 runs beside the row are the short climbs from the channel into the
gaps' open ends, 12 um a net on average. The five nets with M3 beside the
row are bits at the row's two ends (``crossing_net_1``, ``_8``, ``_267``,
``_268``) and ``crossing_net_195``; none of them is over the slew limit.

The closing stage then added no repeater. Its first pass found 11 slow pins,
all outputs of small drivers of the request payload to the four banks,
and resized them
(INVx2 and INVx3 to INVx8, BUFx2 to BUFx12f); its second pass resized one
more inverter; its third found none. No fill bit and no crossing has a
closing repeater.

.. list-table::
   :header-rows: 1

   * - Closing stage
     - T12 / T13
     - T15
   * - Pins over the slew limit at its start
     - 51
     - 11
   * - Repeaters added
     - 51 (45 on crossings and fill_in ports)
     - 0
   * - Drivers resized
     - 9
     - 12
   * - Router markers
     - 0
     - 0

Cells after routing by purpose, read from the final databases (a hold
buffer counts as a shift-path one when it leads to a scan input):

.. list-table::
   :header-rows: 1

   * - Purpose
     - T13
     - T15
   * - Logic and registers (synthesized, with scan)
     - 5,801
     - 5,800
   * - Taps and end caps
     - 8,410
     - 8,410
   * - Hold buffers, shift paths
     - 2,867
     - 1,279
   * - Hold buffers, functional paths
     - 1,147
     - 1,579
   * - Clock tree
     - 509
     - 525
   * - Clock balance (leaf delay and root balance buffers)
     - 496
     - 909
   * - Port buffers
     - 490
     - 490
   * - Crossing buffers
     - 318
     - 271
   * - Repair buffers
     - 678
     - 471
   * - Scan enable tree
     - 210
     - 204
   * - Closing repeaters
     - 51
     - 0
   * - Total
     - 20,977
     - 19,938

Most of the remaining functional hold buffers (861 at the tree) sit on the
``fill_in`` nets, whose input budget holds from the registers' mean clock
arrival while station 1 is clocked later. The end caps are one at each end
of every row segment, and the blocks cut each of the top's 846 rows into
several. The leaf balance took 892 delay buffers at the tree in T14 and
T15, against about 500 in T13, with the stations' flops in four rows; this
was noticed and not pursued. Setup at the top's worst path came out at
+14.6 ps, against +51 ps in T13. It runs from an egress queue register to
the enable of a clock gate in the engine queue. The register sits behind
six leaf delay buffers (``clkbuf_leaf_delay_173`` to ``_178``, 165 ps at
SS), since the leaf balance delays early groups of registers to the latest
one, while the gate's own clock pin hangs on an undelayed leaf and is
clocked 231 ps before the register. The balance counts register clock pins
only, so clock gates stay early; this is left for a later run.

.. code-block:: text

   336.6 ^ clkbuf_leaf_43_clk/Y (BUFx8)
   502.0 ^ clkbuf_leaf_delay_178/Y (BUFx4)         six delay buffers
   502.5 ^ u_egress/g_bank[2].u_queue/stored[0]/CLK
  1176.1   data arrival time (ENA of u_engine_queue/g_entry[7].u_gate.u_icg)
  1271.0 ^ u_egress/u_engine_queue/g_entry[7].u_gate.u_icg/CLK
    14.6   slack (MET)

T15's sign-off ran twice on the same databases, from d5b2890's tree with
the top's hand-off tables and the emptied pending list that 711f171 then
committed. The
first run passed every check but two: its record still held T12's figures
(setup 52.3 ps, cell area 1,855.1 um2, wire length 179,446 um), and the
pending row for DRC had nothing left under it. With the row removed and the
figures recorded (``--record``), the second run says:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.33%, VSS 1.23% at the engine)
   PASS  drc, lvs
   SIGNOFF PASS banting_dir: 30 passed; not applicable: frozen, antenna, faults, record

The project's own checks on the same data: scan shift through all 15 chains,
the cell check at floorplan and after routing (SLVT 2.0%), four-state reset,
flat timing (func +12.5 / +9.9 ps, shift +739.6 / +14.4 ps) and clock skew
across the partitions' edges (748 pairs, at most 38.7 ps at SS and 21.7 ps
at FF, limit 40) all pass.
