Top clock tree and hold repair
==============================

Release 1.1 rebuilds the top's clock tree and its hold repair on release
1.0's RTL, partitions, outline and floorplan. The baseline is release 1.0's
run C1, whose databases are the same bytes as T15's. Its figures below come
from ``scripts/top_figures`` on C1's final database and sign-off run:

.. code-block:: text

   scripts/top_figures --db RELEASE/build/banting_dir/6_final.odb \
     --signoff RELEASE/build/signoff/banting_dir --out top_figures_C1

Baseline (C1)
-------------

The top's own power at TT, partitions left out, on the sign-off workload.
A register's clock-pin power is the internal power left in it once every
other pin has zero activity:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
   * - Clock tree buffers
     - 528
     - 1.594
   * - Clock balance buffers
     - 909
     - 1.800
   * - Clock gates
     - 39
     - 0.019
   * - Register clock pins
     - 2,180
     - 1.258
   * - Clock network, the four above
     -
     - 4.671
   * - Registers, clock pins left out
     - 2,180
     - 0.785
   * - Logic
     - 3,514
     - 0.673
   * - Buffers (hold, repair, port, crossing, scan enable)
     - 4,358
     - 2.437
   * - Top's own
     -
     - 8.566

The whole slice is 112.34 mW, of which the partitions are 103.78 mW. The
clock buffers and gates alone, 3.413 mW, equal sign-off's clock group.

Cells after routing by purpose:

.. list-table::
   :header-rows: 1

   * - Purpose
     - C1
   * - Logic and registers
     - 5,800
   * - Hold buffers, shift paths
     - 1,279
   * - Hold buffers, functional paths
     - 1,579
   * - of them on ``fill_in``
     - 1,164
   * - Clock tree
     - 525
   * - Clock balance
     - 909
   * - Port buffers
     - 490
   * - Crossing buffers
     - 271
   * - Repair buffers
     - 471
   * - Scan enable tree
     - 204
   * - Total, taps and end caps left out
     - 11,528

The shift-path hold buffers by the chain step that they sit on: 869 between
registers on one leaf, 377 between leaves of one area, 8 between areas, 23
in the ring chain and 2 after a ``scan_in`` port.

Clock arrival (ps, midway between early and late):

.. list-table::
   :header-rows: 1

   * - Pins
     - SS
     - FF
   * - Partitions' ``clk`` pins
     - 265.3 to 285.5
     - 140.9 to 154.6
   * - Top's registers, min / mean / max
     - 435.4 / 460.6 / 490.7
     - 252.1 / 273.2 / 301.9
   * - Station 1, mean
     - 457.6
     - 268.5
   * - Station 2, mean
     - 462.0
     - 268.7

The worst setup paths at SS in ``func``; eight of the ten end on a clock
gate's enable, all launched by an egress queue register behind six leaf
delay buffers:

.. code-block:: text

   slack  launch capture  path
    14.6   502.5   271.0  u_egress/g_bank[2].u_queue/stored[0] -> u_egress/u_engine_queue/g_entry[7] gate ENA
    22.8   502.5   271.3  u_egress/g_bank[2].u_queue/stored[0] -> u_egress/u_engine_queue/g_entry[4] gate ENA
    25.2   502.5   271.3  u_egress/g_bank[2].u_queue/stored[0] -> u_egress/u_engine_queue/g_entry[6] gate ENA
    30.0   503.0   279.5  u_egress/g_bank[1].u_queue/stored[0] -> u_egress/u_engine_queue/g_entry[5] gate ENA
    40.3   298.8   478.1  u_bank0/scan_out[1] -> scan_out[1]
    44.9   503.0   279.2  u_egress/g_bank[1].u_queue/stored[0] -> u_egress/u_engine_queue/g_entry[3] gate ENA
    66.5   298.0   478.1  u_bank1/scan_out[1] -> scan_out[3]
    68.0   503.0   279.0  u_egress/g_bank[1].u_queue/stored[0] -> u_egress/u_engine_queue/g_entry[0] gate ENA
    75.2   503.0   277.1  u_egress/g_bank[1].u_queue/stored[0] -> u_egress/g_bank[3].u_queue/g_entry[0] gate ENA
    77.6   503.0   336.8  u_egress/g_bank[1].u_queue/stored[0] -> u_egress/u_engine_queue/g_entry[2] gate ENA

The two worst clock gate enables past those eight are 81.0 ps
(``g_bank[3].u_queue/g_entry[3]``) and 82.3 ps (``g_bank[3].u_queue/g_entry[2]``).

Causes read on C1's tree
------------------------

The tree stage of C1 was run again in a scratch folder with the leaf groups
dumped before the balance. At SS the registers on ungated leaves stood at
315 to 415 ps, most of them at 320 to 350 ps, and the registers behind the
39 clock gates at 410 to 503 ps. The gates hung on leaves like registers,
because the builder ran with ``-no_insertion_delay``. That flag was set so
that the north strip's chain, which stood on the port's net during the
build, would not be counted as one sink's insertion delay. A gate's own
delay and its gated branch then come on top of a leaf: 80 ps for an egress
queue entry (17 registers) and 100 ps for a snoop fence entry (60
registers). The latest group set the target for all (503.0 ps), and 892
delay buffers brought the rest to it. The worst setup path above is the
result: its launching register sits behind six of them, and the gate's own
clock pin on an undelayed leaf.

The trunk to the partitions' pins took 280 ps at SS: 45.6 ps at the port,
whose model driver (``BUFx2``) saw three loads and about 140 um of wire
(21.5 fF, 131 ps of slew), then four BUFx12 every 50 um along the channel
and a BUFx8 to each pair of pins, 35 to 59 ps a stage. The partitions'
registers then came at about 495 ps, close to the top's latest group, so
no balance buffer was needed at the root.

The 1,164 hold buffers on ``fill_in`` do not come from a late station 1:
after C1's tree the station was at the registers' mean, within 2 ps, at
both corners. Its ports' input delay counts from the register nearest that
mean, with no minimum delay, and the hold check takes that register's early
clock (0.95) against the station's late one (1.05). At FF, with about 270 ps
of insertion, that is 27 ps, and with the 10 ps of hold uncertainty, about
6 ps of hold time and the flow's 15 ps repair margin, each bit needed about
35 ps more than its port buffer gives.

Trials at the tree stage
------------------------

Each trial ran the tree stage (``flow/cts.tcl`` with the level's script of
the time) in a scratch folder on C1's placement, which the tree does not
change. Figures are the stage's own, on placement estimates; "hold buffers"
is the hold repair's count at the end of the stage (C1: 2,134).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Feed, delay and balance buffers
     - Hold buffers
     - Outcome
   * - C1
     - as released
     - 909
     - 2,134
     - gates' registers 80 to 100 ps after the rest
   * - 1
     - root buffer at the port, planned trunk; each gate fed through a BUFx8 from the tree net nearest its need
     - 72
     - 2,695
     - 30 feeds on one upper net slowed it by 60 ps; 122 groups over 10 ps late
   * - 2
     - gates on a branch of their own from the root
     - 87
     - 2,018
     - fence gates still 21 to 24 ps late, feeds made other leaves late
   * - 3
     - gates hung on their leaf's ancestors
     - 35
     - 2,411
     - the ancestors stand in the channel, 60 to 90 um from the gates; gates 70 to 87 ps late
   * - 4
     - builder counts insertion delays; north strip built under a clock of its own
     - 69
     - 1,349
     - gates within 13 ps of the target; 4 east leaves 35 to 60 ps late
   * - 5
     - station 1 on a tree of its own; the long clock wires estimated as extracted in every placement estimate, the hold repair's too
     - 79
     - 1,247
     - ``fill_in`` hold buffers 683 to 208
   * - 6 (T16)
     - station 1 moved by BUFx16f to 33 ps ahead (commit e385b38)
     - 80
     - 1,359
     - see run T16

Trials 1 to 3 tried to move the gates after the build, and each one loaded
the upper nets of a tree whose upper levels stand in the channel, far from
the gates in the west region. The builder does this itself once the north
strip's chain no longer stands on the port during the build: it hangs the
39 gates on a tree of their own ("clock net clk for macros has 39 sinks"),
balanced against the registers with each gate's branch counted. The group
balance that remains added about 80 buffers against 909.

Run T16, stopped in routing
---------------------------

T16 is the top at e385b38, in a clean clone whose partitions were rebuilt
from the same commit (their netlists, DEF, views and SPEF equal C1's). Its
tree stage matched trial 6. A scratch route of the same tree database
(six threads) gave no overflow, 90 hold buffers at global route against
C1's 132, no router marker, and after extraction setup +29.8 ps at
``u_bank0/scan_out[1]`` and +54.1 ps at the worst gate enable (C1 +14.6).
``scripts/clock_skew`` on that routed database found 5 of 748 pairs over
40 ps at SS:

.. code-block:: text

   clk       top            2142    336.3    362.3    417.3
   clk       u_bank0        2111    380.8    388.5    441.3
   clk       u_engine       3409    337.6    357.4    396.1
   -48.7 u_engine in  u_reset/reset_n -> u_engine/rst_n_q
   -48.1 u_engine in  u_control/error_clear[0] -> u_engine/error_clear_q[0]
    47.9 u_engine out u_engine/u_counters/error_idle -> u_control/error_idle_q

Two causes: the engine, with no branch buffer of its own, came 31 ps before
the banks, and the 19 registers of the control node and the reset pipeline
in the east region came 50 ps after the rest, because the register tree is
rooted mid-die and reaches the east region last, although it lies beside
the port. T16 was stopped. The engine now has a BUFx12 branch like the
banks, and the east region a tree of its own, brought to the mean of the
other registers by BUFx4 at its root (commit b99c3ec). The station's steps
became BUFx4 as well, which gained 2 ps more lead at FF for the same lead at
SS:

.. code-block:: text

   cts: clock group target 334.6 ps at SS, from 656 registers on ungated leaves (279.1 to 337.8 ps)
   cts: east at 114.8 ps at SS, the other registers at 335.5 ps, 9 delay buffers
   cts: station at 203.3 ps at SS, the other registers at 334.7 ps, 4 delay buffers
   cts: station at 301.4 ps at SS, the other registers at 334.6 ps, 0 delay buffers
   cts: 2 balance buffers
   [INFO RSZ-0032] Inserted 1286 hold buffers.

Run C2: the release 1.1 build
-----------------------------

C2 is the top at b99c3ec's tree, built in a clean clone on the partitions
rebuilt from the same commit, at eight threads. Its route stage matched the
scratch trials. Two stages stopped on the way, and each was fixed in a
script that only later stages read, so the stages before it stood:

- The ECO round stopped in detailed routing after its 286 hold buffers:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_fill_s1/data_out\[160\]$_DFF_P_/D does not have access point

  The round now takes that pin's cell's nets off and routes again, at most
  twice more (``flow/eco.tcl``, 41d3880; the partitions' rounds, which
  never stop so, rebuilt to the same databases). The second route ran, but
  left 474 markers that no further pass moved, on 199 nets, most of them
  the roots of gated branches, which carry the builder's double spacing,
  against the M1 and M2 rails:

  .. code-block:: text

     violation type: Metal Spacing
       srcs: net:clknet_0_u_fence\/g_entry\[2\].entry_clk net:VDD
       bbox = (18.0940, 73.7190) - (18.1310, 73.7460) on Layer M2

- The closing stage's first pass now takes every net that the ECO round's
  router report names off, and a clock net its double spacing
  (d32b5d3). It also gives a strong size to a buffer on a slow path that
  drives a long wire (36848ed), because the route stage had left the bank's
  scan output to its port at +10.6 ps behind a BUFx3 and a BUFx5. Its
  first pass routed 224 nets again and ended with no marker, its later
  passes had nothing left but two slow pins:

  .. code-block:: text

     closing: pass 1, 199 nets with router markers
     closing: place985 from BUFx5_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, on a slow path
     closing: detailed_route markers 0
     closing: pass 3, 0 pins over their slew limit

Figures of ``scripts/top_figures`` on C2's final database and its sign-off
run, against the baseline:

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
     - C2
   * - Partitions' ``clk`` pins at SS
     - 265.3 to 285.5 ps
     - 177.9 to 194.8 ps
   * - Top's registers at SS, min / mean / max
     - 435.4 / 460.6 / 490.7 ps
     - 347.8 / 373.3 / 389.3 ps
   * - Top's registers at FF, min / mean / max
     - 252.1 / 273.2 / 301.9 ps
     - 214.6 / 234.8 / 250.6 ps
   * - Station 1 at SS, mean
     - 457.6 ps
     - 356.2 ps
   * - Worst setup at SS, ``func`` (top, partitions as views)
     - +14.6 ps, a gate enable
     - +64.1 ps, the same gate enable
   * - Worst setup to a clock gate enable
     - +14.6 ps
     - +64.1 ps
   * - Clock tree buffers
     - 525
     - 486
   * - Clock balance buffers (delay, station, east and root)
     - 909
     - 52
   * - Hold buffers, functional paths
     - 1,579
     - 1,073
   * - of them on ``fill_in``
     - 1,164
     - 852
   * - Hold buffers, shift paths
     - 1,279
     - 1,013
   * - Cells, taps and end caps left out
     - 11,528
     - 9,880
   * - Top's own power at TT
     - 8.566 mW
     - 6.829 mW
   * - Its clock network (buffers, gates, register clock pins)
     - 4.671 mW
     - 3.026 mW (-35%)
   * - of it clock tree and balance buffers
     - 3.394 mW
     - 1.751 mW

The gate enables keep their worst place but gain 50 ps: the launching egress
register now sits on an undelayed leaf (398.8 ps at SS), while the gate's
clock pin is clocked 133 ps before it by its own branch, where C1 had 231.

The shift-path hold buffers by chain step, C1 and C2: one leaf 869 and 839,
leaves of one area 377 and 145, two areas 8 and 3, the ring chain 23 and 24,
after a ``scan_in`` port 2 and 2. Inside a leaf the launching and capturing
flops share their whole clock path, so the hold slack of a step is the
flop's clock to QN at FF (about 29 ps) less the 10 ps of uncertainty and
about 5 ps of hold time, 10 to 20 ps before repair. The 15 ps repair margin
takes a buffer for every step below it. That is set by the cells and the
margin, not by the stitching. A lockup latch (``DLL``, which the scan bench
models from its Liberty function) would replace one hold buffer by one latch
at a step between leaves, and it cannot help inside a leaf, so none is
used.
