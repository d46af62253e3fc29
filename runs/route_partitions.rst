Clock tree and routing of the partitions
========================================

Run R1
------

Run R1 takes both partitions on from the placement of run P2 with
``make final-dir_bank views-final-dir_bank THREADS=8`` and
``make route-inv_engine THREADS=8``. The placed databases are the same bytes
as in P2 (the thread count changes no result up to the clock tree). Timing is
at SS for setup and at FF for hold, with 5% OCV, the SDC's uncertainty and the
port budgets counted from the registers' mean clock arrival. The SRAM views
are typical only, so slack through an SRAM is an estimate.

Macro clock pins
~~~~~~~~~~~~~~~~

The tree builder put the bank's four SRAM clock pins, together with the 44
clock gates, on a tree of their own (``Clock net "clk" for macros has 48
sinks``). The flow now takes the macro clock pins off the net before the
build. The first attempt then hung each pin on the nearest leaf net. The
leaves cluster with the logic near the south edge, so the top macro's pin was
74 um from its leaf buffer and was clocked 83 ps after it at FF:

.. code-block:: text

   26.3  141.5 ^ clkbuf_leaf_6_clk_regs/Y (BUFx8_ASAP7_75t_L)
   83.2  224.7 ^ g_array[3].u_array.u_macro/clk (fakeram_256x64)

Each macro clock pin now gets a BUFx4 beside it, fed from the net that feeds
the nearest leaf buffer. The four macros are then clocked at 152 to 174 ps at
FF, against 123 to 154 ps for the registers. In the engine the record file's
``wclk`` has setup and hold arcs but no clock-to-output arc, so
``is_register_clock`` missed it. The selection uses ``is_clock`` instead, and
both ``wclk`` and ``rclk`` get their buffer.

Hold repair with a 15 ps margin added 2,536 buffers in the bank, most of them
on the scan paths from QN to the next flop's SI, which have no logic and 20
to 30 ps of clock spread to cover at FF.

Macro pins off the M4 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's first detailed route left 7,682 markers after its first pass and
886 after the second, with 1,906 of M4's rectangle rule and 770 shorts on M4
in the first pass, and pin access warned for every SRAM pin:

.. code-block:: text

   [WARNING DRT-0418] Term g_array\[1\].u_array.u_macro/rd_out[5] has no pins on routing grid
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Rect Only            0      0      0      0      0   1906      0      0      0      0
   Short                0    178      7    104      5    770    490     98      0      1

Within the macro the pin centres lie at 60 nm plus multiples of 288 nm. With
the macros at 1.08 + 42m um, every centre falls at 36 nm modulo the M4 pitch
of 48 nm, half a pitch from the tracks at 12 nm. The route stage now moves the M4 tracks
onto the macro pins. With the tracks moved, no pin access warning was left,
the first pass left 3,760 markers (none of the rectangle rule) and the
second 625.

The engine's record file stands at y = 5.13 um, which leaves its pins 6 nm
off the tracks at a pitch of 96 nm. Its first detailed route, with the
tracks kept for the lane ports on M4, stopped in the first pass:

.. code-block:: text

   Failed to find a path between pin u_record_file.u_macro/wmask_in[48] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net net1021 in worker of routeBox ( 155610 23940 ) ( 159600 27930 ).

The route stage now moves the tracks in the engine too, and the lane ports,
at over 200 nm pitch, stand 6 nm off them.

Markers between stacked macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's detailed route ended with three markers, which stayed from the
fourth pass to the last:

.. code-block:: text

   violation type: Metal Spacing
   srcs: inst:g_array\[2\].u_array.u_macro net:g_array\[3\].u_array.rd_out\[0\]
   bbox = (31.9880, 127.0800) - (32.0120, 127.1280) on Layer M4

``rd_out[0]`` is 48 nm above its macro's lower edge, and the macros of the
column abut, so the pin's shape is 48 nm from the M4 obstruction of the macro
under it, below M4's spacing. Every macro but the lowest has it. No wire can
cure it. The macros need a gap, which the floorplan must leave.

Results of R1
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``dir_bank``
     - Setup WNS, TNS (ps)
     - Worst setup slack (ps)
     - Hold WNS, TNS at FF (ps)
     - Latency SS, FF (ps)
     - Spread SS, FF (ps)
     - Overflow
     - Markers
     - Time (s)
   * - placement (P2)
     - 0, 0
     - +1.6
     - not judged
     - ideal
     - ideal
     - --
     - --
     - 17
   * - tree built, before repair
     - -75.3, -5,181.9
     - -75.3
     - -50.5, -6,835.9
     - 230.5, 133.9
     - 30.0, 29.8
     - --
     - --
     - --
   * - after the clock tree stage
     - 0, 0
     - +12.3
     - 0, 0 (+12.9)
     - 229.2, 133.1
     - 31.4, 31.1
     - --
     - --
     - 42
   * - global route, before repair
     - -48.8, -321.8
     - -48.8
     - 0, 0 (+12.1)
     - 233.2, 129.9
     - 27.3, 24.6
     - 0
     - --
     - --
   * - global route, after repair
     - 0, 0
     - +9.7
     - 0, 0 (+11.8)
     - 235.8, 131.4
     - 24.3, 21.2
     - 0
     - --
     - --
   * - detailed route, extracted
     - 0, 0
     - +1.7
     - 0, 0 (+11.0)
     - 212.8, 120.5
     - 23.0, 19.6
     - 0
     - 3
     - 1,911
   * - final, extracted
     - 0, 0
     - +1.7
     - 0, 0 (+11.0)
     - 212.8, 120.5
     - 23.0, 19.6
     - --
     - 3
     - 27

The worst setup path after routing runs from an SRAM output (``rd_out[59]``
of macro 0) through the tag compare to ``u_lookup/b3_write_macro[2]`` in 12
levels. The bank has 12,614 cells (9,654 after placement) and 55.8%
utilization without the fillers, and 3.2% of its cells are SLVT.

The stage scripts of R1 were edited after the bank's route, so its bank
figures came from an earlier form of ``flow/cts.tcl`` and ``flow/route.tcl``.

Run R2: the bank with a gap between its macros
----------------------------------------------

The bank's column now leaves 0.576 um (12 M4 tracks) between macros, so
every macro's pins keep one offset to the tracks and ``rd_out[0]`` stands
clear of the macro below. The bank was rebuilt from synthesis at commit
1e3406b with ``make views-final-dir_bank`` (eight threads).

.. list-table::
   :header-rows: 1

   * - ``dir_bank``
     - R1
     - R2
   * - router markers
     - 3
     - 0
   * - setup at SS after routing, extracted (ps)
     - +1.7
     - +8.9
   * - hold at FF after routing, extracted (ps)
     - +11.0
     - +10.1
   * - latency, spread at SS (ps)
     - 212.8, 23.0
     - 216.0, 23.8
   * - cells, utilization after route, SLVT
     - 12,614, 55.8%, 3.2%
     - 12,667, 55.9%, 2.9%
   * - detailed route (s)
     - 1,911 (8 threads)
     - 1,279 (8 threads)

``signoff run signoff/dir_bank.toml`` on R2 says SIGNOFF PASS (28 checks
passed, IR drop 0.25%, power 22.6 mW at TT, 0 DRC markers beyond a stock
block's). The ECO stage added later finds setup and hold met and passes the
database on unchanged.

Runs E1 to E3: the engine
-------------------------

E1 fenced the lane registers at the engine's west edge, beside their pins,
because in R1 the 75 um from the pins to the middle fence had cost the lane
inputs 21 ps. Their paths on to the far counters then missed at global route:

.. code-block:: text

   stage 6_2_global_repair corner slow
   wns_ps -167.8
   -167.8    13     ack_valid_q[32]$_SDFF_PN0_/QN   u_counters/g_bank[2].g_id[8].u_counter/count[4]$_DFFE_PP_/D

E1 was stopped in detailed routing. E2 put the lane registers back in the
middle and gave every lane input a buffer of its own, which the placer puts
between the pin and the fence. It also bounded the scan enable at 3 ns in the
engine's flow SDC, as at the top, since 22 ps of the misses after the tree
were scan enable paths into clock gates. After the tree the lanes had +10.5 ps.
E2 named each buffer like its net, which made the netlist illegal Verilog and
left 387 drivers without parasitics in the SPEF, so its figures after the
tree are optimistic. The scan shift check and the flat timing script both
stopped on it.

E3 (commit b370fe7, eight threads) names them apart.

.. list-table::
   :header-rows: 1

   * - ``inv_engine``, E3
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - after the clock tree stage
     - -13.2, -28.2
     - 0 (+13.3)
   * - global route, after repair
     - -34.0, -164.2
     - --
   * - detailed route, extracted
     - -10.1, -54.1
     - 0 (+7.9)
   * - after the ECO round, extracted
     - -11.2, -12.5
     - 0 (+12.4)

The ECO round on the routed database needed three attempts. Inside an
incremental global route, repair stopped on a net whose route the database
does not keep (``RSZ-0074``); with no global route at all, the resizer's
cell swaps crashed the global router's callback
(``grt::GlobalRouter::addDirtyNet``). The round now routes every net
globally first, repairs on the extracted parasitics with placement estimates
for new nets, and routes globally again for the detailed router, which keeps
the standing wires. It changed 100 cells, routed 207 nets again and left no
marker. What stays is one lane input, ``ack_data[100]`` to
``ack_id_q[102]`` at -11.2 ps: the ECO leaves cells on port nets alone,
because an earlier round that resized a lane input buffer could not reach
its port again (``DRT-0206``). The engine has 26,497 cells, 62.2%
utilization after routing and 4.1% SLVT.

Runs R3 and E4
--------------

Both partitions were built again with this commit's scan stitching (a
buffer in front of a scan output whose last flop also feeds logic) and
route stage (fences dropped before repair, the level's own legalization
after each repair). The bank's scan outputs needed no buffer.

R3 routed the bank with no overflow and no router marker, and its ECO round
had nothing to mend (setup +18.9 ps at SS). Its whole sign-off run says
FAIL on one item only:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 48 s
           fail slew/func/TT: 60.684 ps (at most 60), u_table/g_entry[14].value[18]$_DFF_P_/CLK; 2 of 2107 pins over

R2 passed this item. The legalization after each repair, new in R3, moved
cells of that leaf; the leaf's driver is not yet sized for it. The item is
listed in ``signoff/pending``.

E4 took the engine from its new placement (lane input buffers fenced with
the lane registers) through detailed routing without overflow or marker,
but its setup at SS fell from -19.0 ps after the tree to -62.6 ps at global
route and -157.6 ps after repair there, on counter-to-counter paths between
the banks' counter groups through the completion select. Its ECO round then
stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'clone6108/Y' and net 'net6102' at grid (33345, 11685): found route to 1 pins, expected 6

The repair at global route made the worst path 95 ps worse, which is not
explained yet, and the ECO round's rebuffering reads global routes that do
not reach every pin of a cloned gate's net. Neither cause has been read in
the paths yet. E4 has no final database, so the engine's views and whole
run are still E3's.

Run E5 (scripts not in this commit)
-----------------------------------

E5 rebuilt the engine in a separate working copy with three further changes
that are not in this commit. The register file stands at y = 4.32 um, so
its M4 pins lie on the tracks; the route stage then keeps the M4 tracks and
the ECO round holds no cell. The ECO round repairs setup by Vt swaps, sizing
and pin swaps alone, which avoids RSZ-0074, and it holds port nets as well as
their cells, which avoids RSZ-3009. The retry after DRT-1231 is taken out,
since one run left 278 router markers with it. The whole sign-off run of E5
says FAIL, and its figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - E5
   * - Setup, func, SS
     - +11.9 ps
   * - Hold, FF
     - +13.3 ps
   * - Cells placed
     - 25,685
   * - Utilization after route
     - 62.1%
   * - SLVT
     - 4.5%
   * - IR drop
     - 0.66%
   * - Router markers
     - 0

It passes structure, exceptions and port buffers. It fails two items. The
first is electrical: 437 ps of slew at SS on 8 pins, against a limit of
320 ps. One buffer there drives ``ack_valid_q[42]`` to 16 counters over
127 um of wire, and the ECO round's ``repair_design`` leaves that net as it
is. The second is record, because its figures moved from E3's.

Runs R4 and E6: slew mended on the extracted wires
--------------------------------------------------

The ECO round now reads the slew of every pin on the extracted parasitics
before it decides whether there is anything to mend. A net whose far loads
are over the slew limit gets a second driver at the centre of those loads,
and the loads nearer that centre than the driver move to it. A data net gets
a BUFx4 after its driver. A register clock pin over 60 ps at SS gets a copy
of its leaf buffer, fed from the leaf buffer's own input, so those sinks keep
their insertion delay. The ECO round loads SS and FF only. The clock slew
limit of 60 ps is at TT, and SS read 66.4 ps where TT read 60.7 ps on the
same pin of R3, so 60 ps at SS leaves about 5 ps of margin. The resizer's own
``repair_design`` had reported the engine's net and changed nothing, since
it models each net on its own estimate.

R4 is the ECO round on R3's routed bank, and E6 the ECO round on E5's routed
engine, with E5's floorplan and route scripts now in the repository:

.. code-block:: text

   R4  eco: 0 pins over their slew limit, 3 register clock pins over 60 ps
   R4  eco: clknet_1_0__leaf_u_table/g_entry[14].entry_clk split, 3 of its loads driven from their centre
   E6  eco: 8 pins over their slew limit, 0 register clock pins over 60 ps
   E6  eco: u_counters/net1287 split, 8 of its loads driven from their centre

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
     - E5
     - E6
   * - Setup, func, SS (sign-off)
     - +18.9 ps
     - +18.3 ps
     - +11.9 ps
     - -20.8 ps
   * - Hold, FF (sign-off)
     - +12.8 ps
     - +11.2 ps
     - +13.3 ps
     - +13.4 ps
   * - Worst clock pin slew
     - 60.7 ps at TT
     - passes
     - passes
     - passes
   * - Data slew over 320 ps
     - none
     - none
     - 8 pins, 437 ps
     - none
   * - Router markers after the ECO round
     - 0
     - 0
     - 0
     - 0

Both ECO rounds took 15 to 16 minutes with the two levels and a trial at the
top sharing the machine.

E6 now misses setup on 6 of 6,986 endpoints, all of them lane 4's input
registers:

.. code-block:: text

   0.7000    0.9575 v input external delay
   0.0236    0.9811 v ack_data[69] (in)
   0.0622    1.0433 v hold6108/Y (BUFx2_ASAP7_75t_R)
   0.0453    1.0886 v lane_input_4142/Y (BUFx4f_ASAP7_75t_SL)
   0.0408    1.1294 ^ _1330_/Y (INVx1_ASAP7_75t_R)
   0.0540    1.1834 ^ _1335_/Y (AND3x1_ASAP7_75t_R)
  -0.0208   slack (VIOLATED)

The ECO round's hold repair put a BUFx2 on the port's net, which costs 62
ps, and its setup repair, which resizes and swaps Vt but adds and removes no
buffers, could not take it back. Hold repair models the nets that it makes on
placement estimates, which may be why it did not see the miss. That was not
checked.
This stays open. The engine's views for the top are E6's, so a new engine
run means a new top run.

Runs R5 and E7: both partitions signed off
------------------------------------------

Both partitions were rebuilt from synthesis in an empty build at 87b879b.
The ECO round's hold repair in the engine now keeps 25 ps of setup slack
(``-setup_margin`` on ``repair_timing -hold``), because E6's lane buffer was
placed on a wire that repair could not see. Repair on the routed database
reads the whole parasitics of each corner from one source: once a SPEF is
read, the placement estimates of nets that it does not list are gone, so a
net that repair makes has no wire at all until the next extraction. We
found this on the bank's tree-stage database, where reading a SPEF of three
nets moved the clock arrival of an unlisted macro pin from 278.1 to 201.0
ps.

The bank's run repeated R4 to the figure. The engine's ECO round inserted
26 hold buffers and left the lane inputs at +10.2 ps or more in functional
mode. The flow's own report after the ECO round reads -16.0 ps, on
``scan_en`` into clock gate test enables, which the flow SDC leaves free and
the functional mode holds at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - E7
   * - Setup, func, SS (sign-off)
     - +18.3 ps
     - +10.5 ps
   * - Hold, FF (sign-off)
     - +11.2 ps
     - +13.4 ps
   * - Power at TT
     - 22.6 mW
     - 13.2 mW
   * - Route stage, 8 threads, both levels at once
     - 3,704 s
     - 3,065 s
   * - Whole sign-off
     - PASS
     - PASS
