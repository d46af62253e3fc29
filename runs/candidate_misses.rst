Release 1.2 candidate misses
============================

The candidate build C3 (``runs/release.rst``) missed three of release 1.2's
timing targets: the top's hold at FF (+4.2 ps against at least +9.9), the
bank's setup (+13.8 ps, 1.5 ps short of C2's +18.3 less 3) and the engine's
setup (+2.0 ps, and +7.2 ps in K5). Each was traced on C3's own databases,
and each fix was tried on a copy of C3's build, eight threads a level, before
the release build took it.

Station 1 to station 2 hold at the top
--------------------------------------

The worst hold path in C3's final database is the fill bus hop from station
1 in the channel to station 2 in the north strip. It read +15.1 ps in the
ECO round's database and +4.2 ps after the closing stage. Both databases
were read again with the fast corner alone and their own SPEF
(``report_checks -path_delay min -format full_clock_expanded``). The data
path is the same to the picosecond. The capture clock is not:

.. code-block:: text

   6_eco.odb      Fanout  Cap   Slew  Delay   Time
        1   12.0    8.6   17.6   73.6 ^ clkbuf_north_0/Y (BUFx16f_ASAP7_75t_L)
                   25.6    7.9   81.5 ^ clkbuf_north_1/A (BUFx16f_ASAP7_75t_L)
                  262.1 ... u_fill_s2/data_out[150]$_DFF_P_/CLK     251.1
                              15.1   slack (MET)
   6_final.odb
        1   19.1    8.3   17.4   73.4 ^ clkbuf_north_0/Y (BUFx16f_ASAP7_75t_L)
                   49.9   16.1   89.5 ^ clkbuf_north_1/A (BUFx16f_ASAP7_75t_L)
                  ...  u_fill_s2/data_out[150]$_DFF_P_/CLK     262.1
                               4.2   slack (MET)

The north chain's first wire (``clknet_clkbuf_north_0``, 86 um of M7 from
the channel to the middle of the bank row) has the same route in both
databases, and gained 7 fF. The closing stage had put a repeater on the
fill bus net ``crossing_net_267`` at (246.3, 140.1) um and routed it again,
and the router gave it the M7 track next to the chain for 89 um::

   6_eco.odb     M7 tracks within 0.2 um of x = 244.944 um: clknet_clkbuf_north_0
   6_closing.odb M7 tracks within 0.2 um of x = 244.944 um: clknet_clkbuf_north_0,
                 crossing_net_267 (x = 244.880 um, y = 50.8 to 140.2 um)

The coupling slowed the chain by 11 ps at FF, so station 2 was clocked
later against station 1, and the hop lost the same 11 ps of hold. The
closing stage reports timing after its route, but repairs no hold, so the
miss stood. The chain, like the root, the trunk and the balance buffers'
wires (the spine wires of ``flow/banting_dir_balance.tcl``), carried no
routing rule: the builder gives its rule only to the nets that it builds.
Their balance assumes that they run alone (0.08 fF/um).

Fix (3e5302a): the top's clock tree stage gives the spine wires and any
long clock wire with a driver of its own the builder's rule, double spacing
on M4 and above, so no signal can take the next track. Eleven nets carry it.

Run T19 builds C3's top again from its clock tree stage with the rule, on
C3's partition views and C3's scripts otherwise (eight threads). The final
database was read as above, the fast corner alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - C3
     - T19
   * - ``clknet_clkbuf_north_0`` load, final database
     - 19.1 fF
     - 11.0 fF
   * - Hop hold, ``u_fill_s1`` to ``u_fill_s2`` bit 150 (FF alone)
     - +4.2 ps
     - +46.3 ps
   * - Worst top hold at FF (stage report, both corners)
     - +4.2 ps, the hop
     - +7.0 ps, ``fill_in[44]`` to station 1
   * - Worst top setup at SS (stage report)
     - +73.7 ps
     - +76.2 ps
   * - ECO round
     - 519 cells, clean, no guard
     - 569 cells; DRT-1231 on ``u_fence/g_entry[7].stored_payload[10]/D``, 49 markers left
   * - Closing stage
     - 0 markers; 95 ruled clock nets
     - took the 81 marked nets up, 0 markers; 105 ruled clock nets

The hop is mended, and the worst hold is now on station 1's own inputs. The
ECO round's hold repair met 15 ps on its estimate on those ``fill_in``
paths, and after routing they read +6.3 to +7.0 ps. The round's 49 markers
are short circuits between its new hold buffers' nets and their neighbours
in the snoop fence, station 1 and the egress queues, none on a clock net, so
they are not the rule's doing. C3's round, with 50 fewer new cells, had
routed clean. The guard and the closing stage left the database clean.

The second pass (68e5d16) was tried on T19's ECO database in a session of
its own (run T27). Its hold repair met 15 ps on its own reading with six
buffers for 68 endpoints, but legalization then moved 37 of the pass's new
cells off the partitions that repair had put them over, and after routing
the worst hold read +7.6 ps (from +6.3 ps), on other ``fill_in`` bits:

.. code-block:: text

   eco: pass 2, setup 73.8 ps and hold 6.3 ps on 6_eco
   [INFO RSZ-0046] Found 68 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   placement: 37 new cells moved off the blocks
   eco: detailed_route markers 0, no pin without access point
   u_fill_s1/data_out[235]$_DFF_P_/D   248.0  255.6    7.6 (MET)

Run T30 (``runs/release.rst``, C4) took C4's routed top through the round
in two sessions and left +6.9 ps, on ``fill_in[242]`` and ``fill_in[238]``.
Neither bit has a hold buffer: each path is the port, its wire and its port
buffer, and those cells stand where the route stage put them. The ports'
nets lost capacitance in the second pass all the same (total capacitance of
each net in the SPEF of each stage, in fF; pass 1's SPEF is C4's round,
which T30's first pass repeated, and pass 3's is run T31's, below):

.. list-table::
   :header-rows: 1

   * - Net
     - Route
     - ECO pass 1
     - ECO pass 2
     - ECO pass 3
   * - ``fill_in[238]``
     - 12.8
     - 12.7
     - 8.3
     - 5.1 (buffered)
   * - ``fill_in[242]``
     - 11.6
     - 11.5
     - 7.5
     - 4.5 (buffered)
   * - ``fill_in[239]``
     - 11.0
     - 5.0 (buffered)
     - 4.4
     - 5.0

The second pass buffered their neighbours (``fill_in[239]``'s hold buffer
stands beside ``fill_in[238]``'s port buffer), and its detailed route drew
the two untouched nets again without the detours that had kept them above
the margin. ``fill_in[238]`` went from +18.5 ps to +9.1 ps with its cells
unmoved. So each pass can leave nets under the margin that it never
touched, and fewer of them each time. T27's worst bit was not traced.

A third pass mends what the second leaves. Run T31 took T30's database
through a third pass (``eco_passes 3`` at the top and a third session in
the Makefile's loop, in a scratch clone), the closing stage and the final
stage, on C4's partition views and GDS (eight threads), then ran sign-off's
timing checks alone (``signoff run --only timing``):

.. code-block:: text

   eco: pass 3, setup 54.5 ps and hold 6.9 ps on 6_eco
   eco: 9 cells new or resized, 18 nets routed again
   eco: detailed_route markers 0, no pin without access point
   u_fill_s1/data_out[238]$_DFF_P_/D   236.1  248.8   12.7 (MET)

   closing stage, after its second pass (its third changed nothing)
   worst_slack_ps 54.9
   hold_worst_slack_ps 12.8

   signoff run --only timing on the final database
   figures: period_ns=1 setup_slack_ns=0.050071 hold_slack_ns=0.012829

The top's hold at FF is +12.8 ps in sign-off's timing, against the target
of at least +9.9 ps, and setup +50.1 ps. T31 is not a release build: its
partitions are C4's, and only the timing checks ran. The release build C5
(``runs/release.rst``) came out of its second pass at +9.5 ps in the
round's report and +12.6 ps in sign-off, so the third pass was not taken
into release 1.2; it is the first step should a later build's second pass
leave hold under the target.

Bank lookup path
----------------

C3's bank ECO round began at -44.7 ps on the lookup path
(``u_lookup/b2_request[39]`` to ``u_lookup/b3_write_macro[1]``, 17 levels).
The round gave 24 of ``net1032``'s loads a second driver, which removed most
of the miss, and its repair then met the 20 ps aim on its own reading. The
split nets read the placement estimate in that reading, and once routed and
extracted the path stood at +13.8 ps:

.. code-block:: text

   28   39.3   51.4   54.9  500.1 v place1032/Y (BUFx10_ASAP7_75t_L)
   24   29.1   76.3   80.9  581.0 v eco_far_1/Y (BUFx4_ASAP7_75t_L)

Run T20 raised the aim to 26 ps on C3's routed bank. The repair again met
it on its reading, with four cells resized, and the path came out at
+13.6 ps. The aim was not the limit.

Run T21 kept the 20 ps aim and let the round take a second pass on the
parasitics extracted from its own routing, so that only the cells that the
second pass adds read an estimate:

.. code-block:: text

   eco: 39 cells new or resized, 78 nets routed again
   eco: detailed_route markers 0, no pin without access point
   eco: pass 2, setup 13.8 ps and hold 14.7 ps after the last pass's routing
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 3 cells new or resized, 9 nets routed again
   eco: detailed_route markers 0, no pin without access point

.. list-table::
   :header-rows: 1

   * - Figure (the round's own report, extracted)
     - C3
     - T20
     - T21
   * - Bank setup at SS
     - +13.8 ps
     - +13.6 ps
     - +23.7 ps
   * - Worst path
     - lookup
     - lookup
     - macro read to ``b3_write_macro[3]``; lookup +27.2 ps
   * - Hold at FF
     - +14.7 ps
     - +15.0 ps
     - +15.0 ps
   * - Router markers
     - 0
     - 0
     - 0

The second pass became the ECO round's default in 3e5302a, and the release
build C4 gave the bank the same +23.7 / +15.0 ps. T21, T23 and C4 ran it in
the first pass's session, after an extraction for its check, and a database
written after such an extraction sent the next detailed route astray
(``runs/release.rst``, run T29). Since 68e5d16 the second pass runs in a
session of its own on the first pass's database and SPEF, and it runs when
setup is under the aim or hold more than 5 ps under the 15 ps margin. The
bank's C3 figures matched sign-off's to 0.1 ps; T21 was not run through
sign-off.

Engine setup
------------

K5's worst path, under the 10 ps aim that is now in the flow, is a lane
input, not the counter loop that limited C3:

.. code-block:: text

   Startpoint: ack_data[53] (input port clocked by clk)
   Endpoint: ack_id_q[50]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                              0.7000    0.9606 v input external delay
     1   20.7735    0.1265    0.0644    1.0250 v ack_data[53] (in)
    10    8.8154    0.0253    0.0408    1.0658 v lane_input_3435/Y (BUFx6f_ASAP7_75t_SL)
                    0.0200    0.0012    1.2262 ^ ack_id_q[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0072   slack (MET)

The lane register is clocked 34 ps before the registers' mean, which the
700 ps input delay counts from, and the port's 75 um wire to the lane fence
takes 64 ps. Two more changes were tried:

- T22 kept the spare groups out of the counter and lane fences, since five
  groups stood in the counter fences and one in the lane fence in C3. The
  placement stage moved them below the fences, and one to the east of the
  counter fences, and ``scripts/check_spares`` then failed the distance
  bar::

     FAIL distance: farthest logic cell u_counters/g_bank\[3\].g_id\[27\].u_counter/_113_ at (131.71, 37.12) um has all of spare_08 within 30.11 um, bar 30 um

  The fences fill the engine's north half, so every group then stands in
  the south half. The trial was stopped at its clock tree stage, and the
  change was not taken.
- T23 ran the ECO round with a second pass on C3's routed engine. The
  engine's flow times the scan enable into the clock gates' SE pins at
  speed, which no sign-off mode does, so its setup read -19.7 ps after the
  first pass and the second pass ran. It changed 17 cells, and its detailed
  route then stopped on a pin that it had not touched::

     [ERROR DRT-1231] Pin g_queue\[2\].u_queue/g_entry\[2\].stored\[51\]$_DFF_P_/SI does not have access point

  After the guard routed that flop's nets again, 112 violations stood, and
  the marker guard took 48 nets up. The trial was stopped there. Its second
  pass ran after the in-session extraction described above, so this stop
  may not stand for a second pass in a session of its own; that was not
  tried. The engine keeps one pass (``eco_passes 1`` in
  ``flow/inv_engine.tcl``), which is K5's round.

- T32 gave each lane input a second buffer, a BUFx12f in a 2.16 um fence
  at the west edge beside its pin, so that the port's weak driver no longer
  drives the 75 um wire, and kept both buffers do-not-touch so that repair
  could not remove the one at the registers (it did so in the trial's first
  placement). At placement the lane paths came out worse, because the wire's
  delay stays and the extra stage adds its own (``4_place_paths.txt``, SS,
  ideal clocks):

  .. code-block:: text

     C5, one buffer                1   16.3  131.9   73.5  773.5 ^ ack_data[115] (in)
                                   5    5.4   30.5   60.3  833.7 ^ lane_input_6061/Y (BUFx4_ASAP7_75t_L)
                                                               2.5   slack (MET)
     T32, a buffer at the pin too  1    5.8   38.5   20.0  720.0 v ack_data[100] (in)
                                   1   14.9   15.9   30.6  750.6 v lane_pin_54110/Y (BUFx12f_ASAP7_75t_L)
                                   1    0.8   10.1   46.1  796.6 v lane_input_54109/Y (BUFx6f_ASAP7_75t_L)
                                                             -10.9   slack (VIOLATED)

  The stage's worst slack (``4_place_timing.txt``) went from +1.1 ps in C5
  to -10.9 ps, and the clock tree stage then stopped when hold repair could
  not buffer a lane port
  (``RSZ-3009`` on ``ack_valid[1]``). The change was not taken.

The engine's best figure is therefore K5's +7.2 ps, which the release
build C5 repeated, 0.3 ps short of C2's
+10.5 less 3, and the lane input path with its early-clocked register is
what limits it.
