Banting-DIR floorplan
=====================

The slice is built in two levels. The bank (``dir_bank``) and the engine
(``inv_engine``) are hardened partitions that route on M1 to M6 and bring their
supplies out on M6. The top (``banting_dir``) places four bank copies and the
engine as blocks from their abstracts, routes on M1 to M7 and carries its power
mesh on M8 and M9. Every size below is derived by the floorplan script from the
synthesized netlist of the run, so a change of the RTL resizes the blocks and
the die. The figures are from the runs of ``make place`` named in the results
table (the digest is the first 12 characters of the stage's ``.sha256`` file).

Flow
----

Each stage is one OpenROAD Tcl script that reads the previous checkpoint and
writes its own under ``build/LEVEL``:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint
     - Work
   * - ``make synth-LEVEL``
     - ``flow/synth.tcl`` (Yosys)
     - ``1_synth.v``
     - read_slang, hierarchy kept per module, flops on DFFHQN at SS, ABC for delay at 1000 ps over LVT, RVT and SLVT, DFFHQN swapped for its scan twin SDFH
   * - ``make floorplan-LEVEL``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
     - core size, scan enable joined, macros, pins, fences, taps
   * - ``make pdn-LEVEL``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
     - supplies, grid, connectivity check
   * - ``make global-LEVEL``
     - ``flow/global.tcl``, ``flow/scan.tcl``
     - ``4_1_global.odb``
     - timing-driven global placement, scan chains by location, scan enable tree, constraint check
   * - ``make place-LEVEL``
     - ``flow/place.tcl``
     - ``4_place.odb``, ``4_place.png``
     - electrical and setup repair, detailed placement
   * - ``make views-LEVEL``
     - ``flow/views.tcl``
     - ``views/LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - abstract and one timing model per corner, each in its own session

The level's own plan (macros, pins, fences, grid) stands in ``flow/LEVEL.tcl``,
as procedures that a stage calls where the level defines them. The top's plan
is split by concern into ``flow/banting_dir.tcl`` and the files that it
sources, which ``banting_dir_TCL`` in ``flow/banting_dir.mk`` names as inputs
of its stages.
``make place`` builds all three levels, and the top first builds the views of
both partitions. A stage runs again only when the SHA-256 digest of its inputs
(scripts, settings, RTL or previous checkpoint, SDC and the files beside it)
differs from the one stored beside its outputs. ``THREADS`` (default 4) is part
of that digest.

Both corners are loaded in every stage, SS for setup and FF for hold, with 5%
OCV derates and 10% on the SRAM cells, whose views are typical only. Placement
repairs setup only, because hold needs the clock tree. We judge each level by
its WNS and TNS at SS after placement, against a target of -50 ps at this
stage.

``make ci-flow`` takes the bank through global placement. It fails on any STA
message while an SDC is read (a name that matches nothing), on a macro that is
not fixed, off the manufacturing grid, outside the core or overlapping another,
on a supply pin on no net or a supply net that ``check_power_grid`` finds open,
and on any endpoint that ``check_setup`` finds unconstrained or unclocked.

Utilization
-----------

Utilization is the synthesized cell area with scan flops, plus the macro area,
over the core area. Each level fixes its core height from its macros or its
place in the top, and the width follows:

    width = (cell area + macro area) / (utilization x height)

Taps and end caps add about 0.6 points at the floorplan, and repair a few more
by the end of placement, which is the room left for the hold buffers of the
clock tree stage.

Bank
----

The four ``fakeram_256x64`` macros (16.72 x 42 um) stand in one column on the
east edge, macro m (ways 2m and 2m+1) m macros above the core's south edge, all
in R0. Their pins sit on the west side on M4, so they face the lookup logic,
which fills the rest of the width. The core height is the column, 4 x 42 =
168.21 um after rounding to rows, and 52% sets the width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 8,138
   * - cell area with scan, macro area
     - 1,349.6 um2, 2,809.0 um2
   * - core, die
     - 47.63 x 168.21 um, 49.79 x 170.37 um
   * - utilization at floorplan (with taps)
     - 51.9% (52.5%)

Every bank pin is on the south edge, on M5, inside the span of the logic west
of the macro column: requests and responses to the west, where the top's
ingress and egress stand, then clock, reset, scan and ready, then engine
messages and completions towards the engine under the middle of the row. One
pin set and one orientation serve all four copies, so one constraint set holds
in every placement. The SRAM inputs need about 50 ps of hold at every corner,
about five buffers each, and the 48% left free leaves room for them beside the
column.

The grid has M1 and M2 rails, M5 straps of 0.12 um every 5.4 um over the logic,
M5 straps every 2.7 um over the macro column, where they land on the macros' M4
rails, and M6 straps of 0.288 um every 5.4 um across the block, which are its
supply pins.

Engine
------

The engine fills the bottom row of the top under the channel. Its core height
is 36.18 um, the record file (8.36 x 28 um) with 4 um of rows above and below
it, and 54% sets the width. The record file stands on the east edge, centred in
height, in R0 with its pins towards the completion logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 20,643
   * - cell area with scan, macro area
     - 3,004.2 um2, 234.1 um2
   * - core, die
     - 166.59 x 36.18 um, 168.75 x 38.34 um
   * - utilization at floorplan (with taps)
     - 53.7% (54.1%)

The pins face the channel on the north edge, on M5, except the 136 pins of the
eight acknowledgment lanes (``ack_valid[i]`` then ``ack_data[16i+15:16i]``,
lane 0 at the south), which come straight from the top's west pins and stand
on the west edge on M4. The logic span west of the record file is cut into four
quarters, one per bank. Bank b's message, snoop credit and completion pins
stand in quarter b, the grant and snoop outputs in the west half of quarter 0,
and the completion payload common to all banks with clock, reset and scan in the middle.

Each bank's counters (cells under ``u_counters/g_bank[b]``) are fenced in
quarter b against the north edge, under their message pins, as tall as their
cells need at 60% density (about 18 um). The lane registers (``ack_valid_q``,
``ack_id_q``) feed all four quarters, so they are fenced in the middle of the
south strip, which halves their longest wire to a counter. The lane inputs
pay for it with about 80 um of wire from the west pins inside their 700 ps
budget. The grid is the bank's, with M5
straps over the record file.

Top
---

The four banks stand in one row across the north in R0, so every bank pin
faces the channel under them. Under the channel is the bottom row with the
engine centred under the banks. The core height is that stack, and the width
is 1.2 times the die height. What the bank row leaves of the width is split
between the west and east regions.

.. list-table::
   :header-rows: 1

   * - Part
     - Height or width
   * - engine
     - 38.34 um
   * - channel
     - 11.34 um (at most 12)
   * - bank row
     - 170.37 um high, 4 x 49.79 + 3 x 1.73 = 204.34 um wide
   * - north strip (station 2)
     - 5.4 um
   * - core, die
     - 272.92 x 227.07 um, 275.08 x 229.23 um (1.20:1)
   * - west and east regions
     - 33.5 and 31.7 um wide
   * - top logic
     - 6,139 cells, 1,147.8 um2

Block origins lie on a grid of 1.728 um in x and 2.16 um in y, which the site,
the rows and the tracks of M1 to M5 all divide, so the blocks' pins stay on the
top's tracks. The channel comes out at 11.34 um after that rounding.

Pins, by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - west
     - M4
     - ``ack_valid``/``ack_data`` level with the engine (lane 0 at the south), then ``snoop_*``, ``resp_*``, ``req_*`` above
   * - east
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out`` level with the engine; ``rst_n``, ``clk`` level with the channel, which carries the clock trunk; scan ports above
   * - south
     - M7
     - ``fill_in[271:0]`` across the bank row, bit 0 at the west
   * - north
     - M7
     - ``fill_out[271:0]`` across the bank row, bit 0 at the west

Fences by instance name hold the ingress, egress arbiter and snoop fence in the
west region, the control node, ring node and reset pipeline in the east region,
fill station 1 (``u_fill_s1``) in the lower 4.3 um of the channel under its bits
and station 2 (``u_fill_s2``) in the north strip. The upper part of the channel
stays free for the repeaters of the bank and engine buses. Repair buffers join
no fence, so before legalization each one that lies inside a fence joins it.
Repeaters that repair puts over the blocks, on the fill bus and the scan
enable tree, may move up to 190 um to the channel or the north strip. The fill bus runs straight up on M7 over
the engine and the banks, so each station sits where its hop is one cycle.

A net from the channel to the north strip crosses a bank on about 175 um of
M7, where no repeater can stand. The route stage drives every signal net
across the bank row from a BUFx16f beside its driver, and such a net on M7
extracts at about 2.4 kohm and 18 fF, well within the slew limit. The
crossings are therefore planned to stay on M7:

- The M7 straps stand at one phase in every area: their pitch is a fifth of
  the bank pitch (10.368 um), and the offsets of the core grid, the banks'
  grid and the engine's grid count from bank 0's west edge. A track that
  the straps leave free is free from the south edge to the north edge. The
  gaps between the banks carry strap pairs of their own and count as taken.
- Station 1's flop for bit i stands over the pin of bit i, with its D and QN
  pins on free M7 tracks that no other bit uses, a quarter of the bits in
  each of four rows. Station 2's flop has its D pin on the track of station
  1's QN pin. ``fill_in[i]`` and ``fill_out[i]`` stand on the tracks of
  their flops' pins, so a fill pin on the south edge and its partner on the
  north edge can differ by up to about a micron in x (``handoff/`` gives
  each one).
- In global routing the vertical layers under M7 keep no capacity in the
  gaps of the bank row, nor in a strip 5.184 um wide beside each end of it,
  and M7 keeps its whole capacity. With the stock 20% reduction on M7,
  half the fill crossings went round the row's ends on M3 and M5.

The closing stage's census on run T15 found 348 um of M3 and 200 um of M5
beside the row (5 and 16 nets) and the worst crossing at 302 ps, and the
stage added no repeater. It stays in the flow for what the plan does not
cover: it cuts a net still over the limit with a BUFx16f halfway along its
routed path, and resizes a slow small driver.

No clock wire crosses the bank row. The north strip's registers have a tree
of their own, fed by a chain of BUFx16f up the east region, where the top
owns every layer.

The top's grid has M1 and M2 rails, M5 and M6 straps in its own areas, M7 straps
of 0.544 um every 10.368 um, and the M8 and M9 mesh of 1.6 um straps every 10 um,
on which the bumps land 50 um apart per rail, staggered by 25 um between the
rails. M8 and M9 are no thicker than M7 (0.4 ohm a square), so at 25 um the
engine's ground current ran up to 40 um of M9 to its nearest pad and the top
read 2.78% of VSS drop (run T10); every 10 um, with the pad rows starting at
the grid's south edge with VSS, it reads 1.23% on VSS and 1.33% on VDD (run
T15). Each 16 um pad is centred between two straps of its rail, and
``scripts/bump_sources`` gives sign-off a point every micron along both
straps under it. The M9 straps are the top's supply pins. A macro grid over each block crosses the block's M6 supply pins
with M7 straps and joins them to M8. The vias from M6 to M7 use a cut pitch of
0.34 by 0.08 um and those from M8 to M9 0.114 um, because the default via
arrays break the deck's cut spacing there. M8 and M9 carry no resistance in the
platform, so the flow gives them 8.4e-3 and 8.9e-3 ohm a square.

Scan
----

Every flop is an SDFH with QN alone, so each chain inverts at each flop. The
scan enable is joined at the floorplan. After global placement each clock
domain's flops are cut into vertical stripes, one per chain, and a chain runs
up and down columns 5 um wide inside its stripe. A chain never ends on a
synchronizer's first stage. The level's own chains take the scan ports that no
block uses, in bit order. A domain planned with the count ``rest`` takes every
free port that the others leave, so the RTL sets the chain count (bank 2,
engine 4, top 2 on ``clk`` and 1 on ``ring_clk``). ``reports/scan_chains.txt``
lists each chain.

At the top, chains stitched by location stepped between registers on
different clock leaves (gated branches, leaves that the balance delays) and
crossed the bank row in every column, and the shift paths took about 2,900
hold buffers. So once the top's tree is built, each ``clk`` chain is
stitched again, area by area (west region, channel, north strip, east
region), and inside an area leaf by leaf in falling order of mean clock
arrival at FF, keeping its first and last flops. A step between leaves then
reaches a register clocked no later than the one before it, and in run T15
the shift paths took 1,279 hold buffers. On release 1.1's tree (run C2) they
take 1,013, of which 839 sit between flops on one leaf, where the two flops
share their whole clock path. There a step's hold slack is the flop's clock
to QN at FF less the uncertainty and the hold time, 10 to 20 ps, and the
15 ps repair margin gives each step below it a buffer; no order of the chain
changes that. A lockup latch would take the place of one buffer at a step
between leaves and cannot help inside one, so the chains have none.

The top's flow SDC leaves ``scan_en`` free and bounds it at 3 ns, the shift
mode's input delay, so that repair sees the shift paths. Both partitions'
flow SDCs give it the 600 ps budget of every partition port, the stricter of
the two, so that one constraint set serves every placement.

The partitions' flow SDC times the scan enable at speed, with 600 ps of input
delay. The placer's own buffering strung its 2,000 or more loads into a chain of 30
buffers, 766 ps short, so the global stage removes those buffers and builds a
two-level tree over 6 um and 24 um bins of the placed loads.

Results
-------

Figures at SS after ``make place`` (run P2 in the table of runs), from
``reports/4_place_*.txt``. Each level is named by the digest of its placement
stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Digest
     - Cells placed
     - Utilization
     - SLVT
     - WNS
     - TNS
     - Time (global, place)
   * - ``dir_bank``
     - 350fcd91feae
     - 9,654
     - 52.6%
     - 3.1%
     - 0 ps (+1.6)
     - 0 ps
     - 41 s, 16 s
   * - ``inv_engine``
     - 0837ba7a5dc0
     - 21,135
     - 54.4%
     - 4.6%
     - 0 ps (+1.9)
     - 0 ps
     - 72 s, 28 s
   * - ``banting_dir``
     - 831ca0977ea9
     - 10,987 and 5 blocks
     - 67.4% (blocks counted)
     - 1.6%
     - 0 ps (+84.2)
     - 0 ps
     - 101 s, 65 s

Both partitions' worst endpoints are scan enable pins. The bank's worst
functional path runs from an SRAM output through the tag compare to
``u_lookup/b3_write_macro`` (12 levels, +66 ps). The engine's runs from the
lane inputs to the lane registers (+11 ps), because of the wire to the middle
fence. The top's worst paths are the lane inputs to the engine's pins
(+127 ps).

The scan enable of the top has to reach the blocks' pins and the north strip
from the east edge, which at the core period missed by -452 ps in a trial run.
It switches only in shift mode, so the top's flow SDC bounds it at 3 ns; the
partitions time it at the core period and meet.

.. figure:: images/dir_bank_place.png

   ``dir_bank`` after placement (P2), SRAM column on the east edge.

.. figure:: images/inv_engine_place.png

   ``inv_engine`` after placement (P2), record file on the east edge.

.. figure:: images/banting_dir_place.png

   ``banting_dir`` after placement (P2).
