Release builds
==============

Release build C5 (release 1.2)
------------------------------

C5 builds commit a8a7b42 in a clean clone beside the lock folder, with an
empty ``build/``, by one ``make signoff RELEASE=1`` (eight threads a level,
the partitions side by side, 11:12 to 14:37, 205 minutes). It ran through
without a stop. Stage times in minutes, from the stages' ``.seconds`` files:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to clock tree
     - Route
     - ECO round
     - Closing
     - Final
   * - ``dir_bank``
     - 2.8
     - 27.5
     - 28.2 (two passes)
     - --
     - 0.6
   * - ``inv_engine``
     - 7.1
     - 34.4
     - 16.1 (one pass)
     - --
     - 1.0
   * - ``banting_dir``
     - 8.6
     - 33.7
     - 43.6 (two passes)
     - 19.8
     - 0.8

The clock rule and the ECO rounds, from the stages' logs:

.. code-block:: text

   dir_bank     cts: 93 clock nets carry the builder's rule, 46 rules kept to M4 and above
   inv_engine   cts: 63 clock nets carry the builder's rule, 31 rules kept to M4 and above
   banting_dir  cts: 95 clock nets carry the builder's rule, 45 rules kept to M4 and above
   dir_bank     eco: pass 1, setup -44.7 ps and hold 12.0 ps on 6_route
   dir_bank     eco: pass 2, setup 13.8 ps and hold 14.7 ps on 6_eco
   inv_engine   eco: pass 2 not taken at this level
   banting_dir  eco: pass 1, setup 48.0 ps and hold -5.9 ps on 6_route
   banting_dir  eco: pass 2, setup 48.3 ps and hold 6.8 ps on 6_eco
   (every pass) eco: detailed_route markers 0, no pin without access point
   banting_dir  closing: pass 1, 0 nets with router markers
   banting_dir  closing: 105 clock nets carry the builder's rule

No ECO pass at any level fired the access-point guard or left a marker, and
the closing stage found none to clear, so every clock net keeps the rule
that the builder gave it.

The first sign-off of the build failed only ``rebuilt`` at every level, and
``levels`` at the top, which follows the partitions' verdicts:

.. code-block:: text

   SIGNOFF FAIL dir_bank (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL inv_engine (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL banting_dir (not signed off): 29 passed; failed: rebuilt, levels; not applicable: frozen, antenna, faults

``rebuilt`` found the committed tables to be C2's: ``clocks.tsv`` at every
level and the top's ``scan_order.tsv`` (the top's chain order follows the
clock arrivals). Pins, budgets and chains were the same. The tables were
taken from the build (7f518f5), the figures were written to
``runs/signoff.csv`` by a ``signoff run --record`` at each level, and each
level was then judged again with ``--release`` on the same build:

.. code-block:: text

   signoff run --record (14:38 to 15:18)
   SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS inv_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS banting_dir: 30 passed; not applicable: frozen, antenna, faults, record

   signoff run --release (15:18 to 15:50)
   SIGNOFF PASS dir_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS inv_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS banting_dir: 31 passed; not applicable: frozen, antenna, faults

With ``--release`` the lock check passed at every level (3 of 3), the
record check found every figure within its tolerance of the new record, and
the top's ``levels`` check read both partitions' passes.

The own checks of the same ``make signoff`` all passed but the top's
floorplan check, whose order item fails on the fill bus bits, the same
bits as in C3 (``signoff/pending``, ``floorplan_banting_dir``)::

   FAIL order: fill_in bits not west to east: 2 16 30 43 57
   FAIL order: fill_out bits not west to east: 1 2 14 16 28

Figures against C2 (sign-off unless the row names a script):

.. list-table::
   :header-rows: 1

   * - Figure
     - C2 (release 1.1)
     - C5 (release 1.2)
   * - Bank setup at SS, hold at FF
     - +18.3 / +11.2 ps
     - +23.7 / +15.0 ps
   * - Engine setup at SS, hold at FF
     - +10.5 / +13.4 ps
     - +7.2 / +11.7 ps
   * - Top setup at SS, hold at FF, ``func``
     - +64.1 / +13.6 ps
     - +50.0 / +12.6 ps
   * - Top setup at SS, hold at FF, ``shift``
     - --
     - +774.7 / +12.6 ps
   * - Flat timing, ``func`` (``scripts/flat_timing``)
     - +12.5 / +11.2 ps
     - +17.9 / +12.6 ps
   * - Flat timing, ``shift``
     - +776.2 / +14.4 ps
     - +774.7 / +14.9 ps
   * - Partition-edge skew, SS and FF (``scripts/clock_skew``, 748 pairs)
     - 22.1 and 32.4 ps
     - 18.2 and 16.6 ps
   * - Port skew at SS, register clock slew at TT
     - 25.4 ps, 33.6 ps
     - 28.7 ps, 33.2 ps
   * - Top cells after routing, taps and end caps left out
     - 9,880
     - 9,892, the 132 spares among them
   * - Slice power at TT; the top's leakage
     - 110.6 mW; 0.0142 mW
     - 110.55 mW; 0.0142 mW
   * - The top's own power at TT (``scripts/top_figures``)
     - 6.83 mW
     - 6.75 mW
   * - Hold buffers on ``fill_in`` nets (``scripts/top_figures``)
     - 852
     - 663
   * - Bank, engine power at TT
     - 22.64, 13.22 mW
     - 22.64, 13.25 mW
   * - IR drop at the top
     - 1.33%
     - 1.33%
   * - Bank, engine cells placed
     - 11,119, 25,687
     - 11,268, 26,177

The clock reaches the partitions' pins at 168.2 to 169.6 ps at SS (the
banks) and 156.2 ps (the engine), about 25 ps earlier than in C2
(``handoff/banting_dir/clocks.tsv``). The spine wires carry the builder's
double spacing since 3e5302a; the difference was not traced further, and
port skew and partition-edge skew pass.

Spare cells on the final databases (``scripts/check_spares``), the same
groups as C3's:

.. code-block:: text

   PASS distance: farthest logic cell u_completion_queue/_33_ at (30.21, 2.02) um has all of spare_00 within 20.80 um, bar 30 um
   PASS distance: farthest logic cell u_completion/_1741_ at (166.13, 34.16) um has all of spare_09 within 26.81 um, bar 30 um
   PASS distance: farthest logic cell u_egress/u_port/_153_ at (1.43, 77.62) um has all of spare_01 within 42.61 um, bar 50 um

The engine's setup is K5's, 0.3 ps short of C2's less 3 ps; four changes
were tried on the engine (``runs/candidate_misses.rst``), and
it stays listed in ``signoff/pending``. The top's hold at FF came out of
the ECO round at +9.5 ps and of the closing stage at +10.1 ps in the flow's
own reports, and sign-off read +12.6 ps. Run T31 showed that a third ECO
pass lifts a database left at +6.9 ps to +12.8 ps; C5 did not need it, and
it was not taken into the release.

Not judged in C5: antennas, since the kit has no antenna rules; LVS traces
the GDS's metal and vias to the cells' pins, since the kit has no LVS deck,
and does not look inside the partitions at the top. The DRC deck ran on 36
of the bank's 90 windows, 36 of the engine's 68 and 135 of the top's 672,
and markers in the rules that stock blocks break too are not judged. The
engine's one surviving mutant is the sent-queue clock gate, as in C2, which
only an extra bench catches and a release run does not count.

Release build C4 (release 1.2), stopped
---------------------------------------

C4 builds commit 3e5302a in a clean clone beside the lock folder, with an
empty ``build/``, by ``make signoff RELEASE=1`` (eight threads a level, the
partitions side by side, from 06:15). It carries the fixes for C3's misses
(``runs/candidate_misses.rst``). The partitions ran through to their routed
views and the top through its ECO round. The top's closing stage then
stopped in its detailed route, and nothing was judged::

    closing: pass 1, 2 nets with router markers
    closing: 22 nets routed again
        Completing 20% with 0 violations.
        Completing 30% with 121032 violations.
        Completing 100% with 275718 violations.
    Error2: bp.y() >= ep.y()( 27405 25875 ) ( 27405 25875 )
    Error: ack_data[107] 2 pin not visited #guides = 21
    Error: checkConnectivity break, net ack_data[107]
    Segmentation fault
    6_closing: failed

C3's closing stage stood at 143 violations after the same iteration. The two marked nets are lane port nets,
each left by the ECO round with a short against the engine on M6 at its west
edge::

    violation type: Short
        srcs: inst:u_engine net:port_net_ack_data_109
        bbox = (53.5680, 36.8000) - (53.6110, 36.8320) on Layer M6
    violation type: Short
        srcs: inst:u_engine net:port_net_ack_data_126
        bbox = (53.5680, 38.6560) - (53.6750, 38.6880) on Layer M6

The closing stage run again on C4's ECO database in a scratch folder
(run T26, same scripts and threads, and without the round's marker report,
so that it took up only the 20 nets of its resized cells and repeaters)
jumped to 121,048 violations at the same point and crashed on
``ack_data[104]``. So the marked nets were not the cause.

The cause is the ECO round's check for a second pass. In 3e5302a that check
ran in the round's own session: it extracted the routed database
(``extract_parasitics``) to read its timing, found no need for a second
pass, and the round then wrote the database. The extraction's RC network
went into ``6_eco.odb`` (37.9 MB, against C3's 33.3 MB), and the next
detailed route on it went wrong. Run T29 shows it on a clean database: T19's
``6_eco.odb``, extracted and written in one session, then given to T19's own
closing stage:

.. code-block:: text

   T19 closing, its own 6_eco.odb     Completing 30% with 283 violations.
   T29 closing, the same, extracted   Completing 30% with 119367 violations.

Fix (68e5d16): the second pass runs in a session of its own (``ECO_PASS=2``,
as the closing stage's passes do), reads the first pass's database and SPEF
with ``read_spef``, and every pass extracts only after its database is
written. The bank's ``6_eco.odb`` in C4 (31.2 MB, against C3's 21.3 MB)
carries an extraction too, since its second pass ran after the check; its
final stage routes nothing, and it was not judged.

Run T30 took C4's routed top (``6_route.odb`` and C4's partition views)
through the fixed round and the closing stage in a scratch folder, eight
threads. The first pass repeated C4's (668 cells, 2 markers) and wrote a
33.2 MB database. The second pass, in its own session, found hold at
+2.5 ps, added 66 hold buffers and routed clean:

.. code-block:: text

   eco: pass 2, setup 54.5 ps and hold 2.5 ps on 6_eco
   [INFO RSZ-0046] Found 95 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 66 hold buffers.
   placement: 29 new cells moved off the blocks
   eco: detailed_route markers 0, no pin without access point
   u_fill_s1/data_out[242]$_DFF_P_/D   236.2  243.1    6.9 (MET)

The closing stage's first pass on that database, where C4's jumped to
121,032 violations::

       Completing 30% with 176 violations.

The closing stage's end, the final stage and sign-off were not reached in
this session.

What C4 reached, from the stages' own reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Stage time (min)
     - Setup at SS
     - Hold at FF
     - Compared with
   * - ``dir_bank``
     - route 27, ECO 27 (two passes)
     - +23.7 ps
     - +15.0 ps
     - the same as T21
   * - ``inv_engine``
     - route 34, ECO 15 (one pass)
     - +1.6 ps functional (flow); scan enable paths -19.7 ps
     - +14.9 ps
     - the same as K5 (sign-off +7.2 / +11.7 ps)
   * - ``banting_dir``, after its ECO round
     - route 34, ECO 44
     - +54.5 ps (a scan port path)
     - +2.5 ps, ``fill_in[239]`` to station 1
     - C3 +75.9 / +9.5 ps at the same point

The top's round changed 668 cells, routed with no pin without access point,
left 2 markers after routing the marked nets again, and found no need for a
second pass, since its hold was not negative (3e5302a's condition; 68e5d16
takes a second pass for hold more than 5 ps under the 15 ps margin). The bank's round took its
second pass as in T21. The engine's round was K5's. The 11 spine and long
clock wires carried the builder's rule from the clock tree stage on.

Candidate build C3 (release 1.2)
--------------------------------

C3 builds commit 2e8bf85 in a clean clone beside the lock folder, with an
empty ``build/``, by ``make signoff RELEASE=1``, eight threads a level and
the two partitions side by side. The build ran through in one go (bank 33
minutes of stage time, engine 58, top 69; the top's ECO round took 21
minutes against C2's 64). The hand-off then stopped::

    Error: handoff.tcl, 382 handoff: 2107 of the 2128 scan flops of dir_bank stand on its chains

since the spare flops stay off the chains. The same fault was in the
floorplan check, which a CI dry run had found. Both fixes (cebdfa3,
2886489) were taken into the clone, and ``make signoff RELEASE=1`` ran again:
every stage was up to date by its digests, and the hand-off and sign-off ran
on the same build.

The clock rule and the ECO rounds:

.. code-block:: text

   dir_bank     cts: 93 clock nets carry the builder's rule, 46 rules kept to M4 and above
   inv_engine   cts: 63 clock nets carry the builder's rule, 31 rules kept to M4 and above
   banting_dir  cts: 95 clock nets carry the builder's rule, 45 rules kept to M4 and above
   dir_bank     eco: detailed_route markers 0, no pin without access point
   inv_engine   eco: detailed_route markers 83, routed again 1 times after a pin without access point
   banting_dir  eco: detailed_route markers 0, no pin without access point
   banting_dir  closing: pass 1, 0 nets with router markers
   banting_dir  closing: 95 clock nets carry the builder's rule

Spare cells on the final databases (``scripts/check_spares``):

.. list-table::
   :header-rows: 1

   * - Level
     - Spares
     - Share of logic cells
     - Farthest logic cell from a whole group
   * - ``dir_bank``
     - 154 in 7 groups, 21.2 um2
     - 2.04% of 7,566
     - 20.8 um (bar 30)
   * - ``inv_engine``
     - 400 in 10 groups, 56.7 um2
     - 2.02% of 19,754
     - 26.8 um (bar 30)
   * - ``banting_dir``
     - 132 in 12 groups, 19.1 um2
     - 2.27% of 5,803
     - 42.6 um (bar 50)

Sign-off, partitions:

.. code-block:: text

   SIGNOFF FAIL dir_bank (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL inv_engine (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

``rebuilt`` fails on ``clocks.tsv`` alone at both: the committed tables are
C2's, and the clock arrivals moved. Pins, budgets, chains and scan order are
unchanged. Every other check passed, with the lock check applied.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - C2
     - C3
   * - Bank setup at SS, hold at FF
     - +18.3 / +11.2 ps
     - +13.8 / +14.7 ps
   * - Engine setup at SS, hold at FF
     - +10.5 / +13.4 ps
     - +2.0 / +11.4 ps
   * - Bank, engine power at TT
     - 22.64, 13.22 mW
     - 22.64, 13.25 mW
   * - Bank, engine leakage
     - 0.529, 0.163 mW
     - 0.529, 0.167 mW
   * - Bank, engine cells placed
     - 11,119, 25,687
     - 11,266, 26,177
   * - Mutants, engine
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The engine's worst path in C3 is the counter loop
(``g_bank[0].g_id[1].u_counter/ready`` to ``g_bank[1].g_id[3]...active``).
Its ECO round, aimed at 20 ps, changed 104 cells and left the loop at
+2.0 ps. Run again from C3's routed engine with the 10 ps aim of C2 (run
K5: 5ac4fee's ECO round, final stage, views and sign-off in a scratch
folder, eight threads), it changed 61 cells, routed clean with no pin
without access point, and signed off at +7.2 ps setup and +11.7 ps hold;
every check passed but ``rebuilt``, which had no tables there.

Sign-off, top:

.. code-block:: text

   SIGNOFF FAIL banting_dir (not signed off): 29 passed; failed: rebuilt, levels; not applicable: frozen, antenna, faults

``rebuilt`` fails on ``clocks.tsv`` and ``scan_order.tsv`` (the top's chain
order follows the clock arrivals, which moved), and ``levels`` because the
partitions' runs failed. Every other check passed, DRC and LVS among them,
and the record check too (every recorded figure within its tolerance of C2's).

.. list-table::
   :header-rows: 1

   * - Figure
     - C2
     - C3
   * - Top setup at SS, ``func``
     - +64.1 ps
     - +72.7 ps
   * - Top hold at FF, both modes
     - +13.6 ps
     - +4.2 ps
   * - Cells placed (sign-off)
     - 9,880
     - 9,692, the 132 spares among them
   * - Slice power at TT; the top's leakage
     - 110.6 mW; 0.0142 mW
     - 110.5 mW; 0.0142 mW
   * - IR drop
     - 1.33%
     - 1.33%
   * - Port skew at SS, register clock slew at TT
     - 25.4 ps, 33.6 ps
     - 30.8 ps, 32.7 ps
   * - Partition-edge skew, SS and FF (``scripts/clock_skew``)
     - 22.1 and 32.4 ps
     - 26.0 and 26.8 ps
   * - Flat timing, ``func`` setup and hold
     - +12.5 / +11.2 ps
     - +2.0 / +4.2 ps

The hold path is the fill bus hop from station 1 to station 2:

.. code-block:: text

   Startpoint: u_fill_s1/data_out[150]$_DFF_P_
   Endpoint: u_fill_s2/data_out[150]$_DFF_P_
     0.1928 ^ u_fill_s1/data_out[150]$_DFF_P_/CLK
     0.2271 ^ u_fill_s1/data_out[150]$_DFF_P_/QN
     0.2571 v crossing_150/Y (BUFx16f_ASAP7_75t_L)
     0.2728 v u_fill_s2/data_out[150]$_DFF_P_/D
     0.2255 ^ clkbuf_leaf_delay_13/Y (BUFx4_ASAP7_75t_L)
     0.2408 ^ clkbuf_leaf_delay_14/Y (BUFx4_ASAP7_75t_L)
     0.2621 ^ u_fill_s2/data_out[150]$_DFF_P_/CLK
     0.0042   slack (MET)

Station 1 leads the registers' mean by design, and one of station 2's leaves
carries two of the balance's delay buffers, so station 2 is clocked 69 ps
after station 1 at FF. C2's top carried the same 36 delay buffers in the
north strip, and its worst hold was +13.6 ps elsewhere, so the hop moved by
more than 9 ps between the builds. The ECO round's own report did not list
the hop among its worst hold paths, while the closing stage's and the final
stage's read +4.2 ps, so hold repair did not buffer it. Neither difference
is traced yet.

The own checks on the same build all passed (scan shift, cells, spares and
floorplan at every level, four-state reset, flat timing, clock skew), but
the top's floorplan check, which fails on the fill bus order and stands in
``signoff/pending``.

Release build C2 (release 1.1)
------------------------------

C2 builds release 1.1, commit 2b8be5f, in a clean clone that began with an
empty ``build/``, and signs it off in one ``make signoff RELEASE=1``, which
runs ``signoff run --release`` at each level. The clone stood beside the
lock folder, so sign-off's lock check ran at every level.

The build went in steps, because the top's flow was fixed while it ran
(``runs/clock_tree.rst``, run C2):

.. code-block:: text

   make -j 2 views-final-dir_bank views-final-inv_engine   c6d2bc3, 11:28 to 12:40
   make -j 2 final-banting_dir (top to its ECO round)       b99c3ec, 13:16 to 14:26, ECO round stopped (DRT-1231)
   partitions' ECO rounds again, top ECO round again        3773eb2, 14:27 to 14:52, stopped: report path not substituted
   partitions' ECO rounds again, top ECO round again        41d3880, 14:53 to 15:56, 474 router markers left
   top closing stage, stopped in its first pass             41d3880, 15:57 to 15:58
   top closing and final stages                             d32b5d3, 16:00 to 16:35
   make handoff                                             16:35 to 16:37
   signoff run signoff/banting_dir.toml --record            9e06ceb, after the partitions' own runs
   make signoff RELEASE=1                                   2b8be5f, 17:26 to 18:05

Each step ran only the stages whose inputs had changed, by their digests,
and ``make signoff`` at 2b8be5f found every stage up to date. The
partitions' ECO rounds ran again for the change to ``flow/eco.tcl`` and
wrote the same databases, so their final stages stood. A clean run at
2b8be5f takes the same stages with the same inputs.

The partitions' netlists, DEF, routed timing views and abstracts are the
same bytes as C1's, and so are their final SPEF files but for the date line.
Their GDS differ only in the timestamps that each structure carries.

.. code-block:: text

   SIGNOFF PASS dir_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS inv_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS banting_dir: 31 passed; not applicable: frozen, antenna, faults
   signoff: every level signed off and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dir_bank``
     - ``inv_engine``
     - ``banting_dir``
   * - Setup slack at SS (ns)
     - 0.018286
     - 0.010526
     - 0.064133
   * - Hold slack at FF (ns)
     - 0.011211
     - 0.013398
     - 0.013613
   * - Static IR drop, VDD / VSS
     - 0.211% / 0.231% (limit 1%)
     - 0.625% / 0.659% (limit 1%)
     - 1.331% / 1.221% (limit 2%)
   * - Port skew at SS, ``clk``
     - --
     - --
     - 25.4 ps (limit 50)
   * - Register clock slew at TT
     - --
     - --
     - 33.6 ps (limit 60)
   * - Power at TT (mW)
     - 22.6
     - 13.2
     - 110.6
   * - Mutants caught, all / control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The engine's one survivor is the sent-queue clock gate's clock pin, which
only the extra bench ``tb/sent_queue_binds.sv`` catches, and a release counts
the main bench alone. The top's record in ``runs/signoff.csv`` was renewed
from this build by a ``--record`` run before ``make signoff``; the
partitions' records were not renewed.

The own checks on the same build:

.. code-block:: text

   scan_shift: PASS banting_dir: 15 chains shifted 1471 times at 100 MHz with scan_en high
   scan_shift: PASS dir_bank: 2 chains shifted 1454 times at 100 MHz with scan_en high
   scan_shift: PASS inv_engine: 4 chains shifted 1252 times at 100 MHz with scan_en high
   FOUR-STATE PASS: 13068 samples, every checked output known after reset
   PASS slvt: 220 of 9880 standard cells, 2.2% (1.5% of their area), limit 32%
   FLAT TIMING PASS       func +12.5 / +11.2 ps, shift +776.2 / +14.4 ps
   all: 748 pairs, 0 over 40 ps, skew -22.1 to 13.0 ps     (SS)
   all: 748 pairs, 0 over 40 ps, skew -25.4 to 32.4 ps     (FF)
   CLOCK SKEW PASS

Release build C1 (release 1.0)
------------------------------

C1 rebuilds all three levels from a clean checkout and signs them off in one
``make signoff RELEASE=1``, which runs ``signoff run --release`` at each
level. The checkout began at fae2248 with an empty ``build/``. It was moved
to 66ee70a before ``make signoff`` started. The commits in between change
only the testbench, the interface notes, the README and
``scripts/signoff.sh``, none of which is an input of a flow stage, and make
found every stage up to date by the digests of its inputs.

.. code-block:: text

   make -j 2 final-banting_dir    02:08:21 to 05:05:21   (fae2248)
   make handoff                   05:05:21 to 05:09:07
   make signoff RELEASE=1         05:10:51 to 05:53:39   (66ee70a)

Wall-clock time of each level, eight threads a level, the two partitions side
by side:

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Wall clock
     - Longest stages
   * - ``dir_bank``
     - synthesis to routed views
     - 62 min
     - detailed route 37 min, ECO round 21 min
   * - ``inv_engine``
     - synthesis to routed views
     - 60 min
     - detailed route 30 min, ECO round 20 min
   * - ``banting_dir``
     - floorplan to GDS, after both partitions' views
     - 115 min
     - closing stage 46 min, detailed route 34 min, ECO round 28 min
   * - hand-off views
     - every level
     - 4 min
     - --
   * - sign-off
     - hand-off views again, the partitions side by side, the top, the own checks
     - 43 min
     - top 25 min, partitions 9 min, own checks 5 min

Reproduction
~~~~~~~~~~~~

The rebuilt databases equal those that were signed off before. Each level's
synthesized netlist, the partitions' routed timing views and abstracts, and
the top's clock-tree database are the same bytes as in runs R5, E7 and T15,
and every level's final SPEF differs from theirs only in its date line. The
hand-off tables that ``make handoff`` wrote equal the committed ones under
``handoff/`` apart from their first line, which names the build folder.

Sign-off
~~~~~~~~

``signoff run signoff/LEVEL.toml --release`` at each level, the last lines of
``build/signoff/LEVEL.log``:

.. code-block:: text

   SIGNOFF PASS dir_bank: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS inv_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS banting_dir: 30 passed; not applicable: lock, frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dir_bank``
     - ``inv_engine``
     - ``banting_dir``
   * - Setup slack at SS (ns)
     - 0.018286
     - 0.010526
     - 0.014577
   * - Hold slack at FF (ns)
     - 0.011211
     - 0.013398
     - 0.009873
   * - Static IR drop, VDD / VSS
     - 0.211% / 0.231% (limit 1%)
     - 0.625% / 0.659% (limit 1%)
     - 1.335% / 1.226% (limit 2%)
   * - Port skew at SS, ``clk``
     - --
     - --
     - 30.1 ps (limit 50)
   * - Register clock slew at TT
     - --
     - --
     - 55.3 ps (limit 60)
   * - Power at TT (mW)
     - 22.6
     - 13.2
     - 112.3
   * - Die area (um2), goal
     - 8,479.5 (8,480)
     - 6,469.9 (6,470)
     - 63,950 (63,951)
   * - Wire length (um)
     - 87,900
     - 169,270
     - 164,970

Every figure lies within the record of ``runs/signoff.csv``, which was not
renewed. The lock check says N/A inside the release checkout, because no lock
folder stands beside it; ``signoff lock`` in the project's tree at the same
configuration said ``LOCK PASS`` (0 of 3 locked files missing or changed).

Own checks
~~~~~~~~~~

``scripts/signoff.sh`` ran them on the same build after the three sign-off
runs, and every one passed:

.. code-block:: text

   scan_shift: PASS banting_dir: 15 chains shifted 1471 times at 100 MHz with scan_en high
   scan_shift: PASS dir_bank: 2 chains shifted 1454 times at 100 MHz with scan_en high
   scan_shift: PASS inv_engine: 4 chains shifted 1252 times at 100 MHz with scan_en high
   FOUR-STATE PASS: 13068 samples, every checked output known after reset
   FLAT TIMING PASS
   CLOCK SKEW PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, ``func``
     - setup +12.5 ps at SS, hold +9.9 ps at FF
   * - Flat timing, ``shift``
     - setup +739.6 ps, hold +14.4 ps
   * - Skew across partition edges
     - 748 pairs, 0 over 40 ps; at most 38.7 ps at SS (``u_reset`` to ``u_bank2``) and 21.7 ps at FF
   * - Utilization at the floorplan
     - bank 51.9%, engine 53.8% (targets 52% and 54%); after route 55.3% and 61.7%
   * - SLVT after route
     - bank 3.4%, engine 4.6%, top 2.0% of cells (limit 32%)

Mutants
~~~~~~~

The bench at 66ee70a checks the order of completions inside each bank
(``test=ready_toggle``), as the interface notes now state it. The two
survivors of the earlier runs, both at the completion round robin of
``rtl/engine_completion.sv`` line 99, are caught:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``dir_bank``
     - 30 of 30 (1 more proved equivalent)
     - 20 of 20
     - none
   * - ``inv_engine``
     - 29 of 30
     - 20 of 20
     - the sent-queue clock gate (its clock pin inverted)
   * - ``banting_dir``
     - 30 of 30
     - 20 of 20
     - none

The engine's survivor is the clock gate of the sent queue. Its gated clock
is seen only inside the slice, so the bind probes of
``tb/sent_queue_binds.sv``, an extra bench, catch it. Sign-off counts an
extra bench in every run but a release, so here it survives, within the
bars.

Not run or left open
~~~~~~~~~~~~~~~~~~~~

- Antennas are not judged: the kit has no antenna rules. The partitions'
  ``levels`` check has no hardened block below it.
- LVS traces the GDS's metal and vias to the cells' pins, because the kit
  has no LVS deck, and does not look inside the two partitions at the top.
- The completion-order check of ``test=ready_toggle`` places its stimulus by
  the select's groups of four ids, which the bench takes from the RTL; its
  rule is the interface's.
- The top's setup margin (+14.6 ps) and partition-edge skew (38.7 ps against
  40) pass with little to spare; their cause is in the ``top`` record (T15).
