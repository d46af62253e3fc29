Runs
====

Every run that decided something, newest last. Timing is at SS with 5% OCV
and 30 ps setup uncertainty. Up to placement the clocks are ideal, so hold is
not judged there. From the clock tree on, clocks are propagated and hold is
at FF, and after detailed routing the parasitics are extracted. The SRAM views are typical only (10% derate), so slack through an
SRAM is an estimate. Digests are the first 12 characters of the stage's
``.sha256`` file under ``build/LEVEL``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - 65b3bcf
     - bank, engine
     - synthesis at 64, 80, 128
     - --
     - --
     - --
     - --
     - --
     - see record
     - `sizing <sizing.rst>`_
   * - P0
     - 65b3bcf (flow uncommitted)
     - ``inv_engine`` at 64
     - placement
     - -127.5
     - -71,577.7
     - not run
     - not run
     - not run
     - 2,010.2
     - `engine retiming <engine_retiming.rst>`_
   * - P1
     - e64e8f7 (flow uncommitted)
     - ``inv_engine``
     - placement
     - -85.7
     - -6,602.3
     - not run
     - not run
     - not run
     - 3,162.0
     - `engine retiming <engine_retiming.rst>`_
   * - P2
     - 71cd5a0
     - ``dir_bank``
     - placement (350fcd91feae)
     - 0.0 (worst +1.6)
     - 0.0
     - not run
     - not run
     - not run
     - 1,403.7
     - `placement <placement.rst>`_
   * - P2
     - 71cd5a0
     - ``inv_engine``
     - placement (0837ba7a5dc0)
     - 0.0 (worst +1.9)
     - 0.0
     - not run
     - not run
     - not run
     - 3,043.7
     - `placement <placement.rst>`_
   * - P2
     - 71cd5a0
     - ``banting_dir``
     - placement (831ca0977ea9)
     - 0.0 (worst +84.2)
     - 0.0
     - not run
     - not run
     - not run
     - 1,352.6 (top cells)
     - `placement <placement.rst>`_
   * - CI1
     - 71cd5a0
     - all
     - ``.ci/run`` on a clean clone: source checks, partitions placed, early checks
     - as P2
     - as P2
     - not run
     - not run
     - not run
     - --
     - passed in 13 min 31 s; ``inv_engine:mutants`` open (25 of 30)
   * - CI2
     - 098fb3c
     - all
     - ``.ci/run`` on a clean clone, with the twelve-run bench
     - as P2
     - as P2
     - not run
     - not run
     - not run
     - --
     - passed in 14 min 4 s; mutants pass at every level
   * - R1
     - uncommitted stage scripts on 71cd5a0
     - ``dir_bank``
     - final, GDS, sign-off (FAIL: 3 router markers, stale pending rows)
     - +1.7 ps
     - 0
     - +11.0 ps at FF
     - 0
     - 3 router markers
     - 1,664 std, 55.8%
     - `partitions <route_partitions.rst>`_
   * - R2
     - 1e3406b, final at 6d0428f
     - ``dir_bank``
     - final, GDS, views; SIGNOFF PASS
     - +8.9 ps
     - 0
     - +10.1 ps at FF
     - 0
     - 0
     - 1,664.6 std, 55.9%
     - `partitions <route_partitions.rst>`_
   * - E1
     - 1e3406b (lane fence at the west edge)
     - ``inv_engine``
     - global route, stopped
     - -167.8 ps
     - -91,732
     - -7.1 ps at FF
     - 0
     - not run
     - --
     - `partitions <route_partitions.rst>`_
   * - E2
     - 1e3406b (lane buffers named like their nets)
     - ``inv_engine``
     - detailed route; ECO stopped (DRT-0206)
     - -14.9 ps
     - -108.6
     - -6.8 ps at FF
     - 0
     - 0
     - --
     - `partitions <route_partitions.rst>`_
   * - E3
     - b370fe7, ECO at 22c475f, final at 6d0428f
     - ``inv_engine``
     - ECO, final, GDS, views; SIGNOFF OPEN
     - -9.2 ps (sign-off)
     - -9.2
     - +12.2 ps at FF
     - 0
     - 0
     - 3,512.5 std, 62.2%
     - `partitions <route_partitions.rst>`_
   * - T1
     - 6d0428f
     - ``banting_dir``
     - clock tree; global route failed (GRT-0116)
     - -47.3 ps after the tree
     - -47.3
     - +13.6 ps at FF
     - 3,382 (M6 2,194)
     - not run
     - 1,945.5 std after the tree
     - `top <top_route.rst>`_
   * - T2
     - the scripts of T3 without the pin alignment (uncommitted)
     - ``banting_dir``
     - clock tree; global route failed (GRT-0116)
     - +27.8 ps after the tree
     - 0
     - +12.4 ps at FF
     - 3,272 (M6 2,110)
     - not run
     - --
     - `top <top_route.rst>`_
   * - T3
     - this commit's scripts
     - ``banting_dir``
     - clock tree; global route failed (GRT-0116)
     - +47.8 ps after the tree
     - 0
     - +13.3 ps at FF
     - 3,418 (M6 2,201)
     - not run
     - --
     - `top <top_route.rst>`_
   * - T4 (trial)
     - route stage of d8a2c1d, ECO and finishing of 5e27d38's ``eco.tcl``, on T3's clock tree database in a scratch folder
     - ``banting_dir``
     - GDS; trial sign-off without the decks
     - +28.9 ps after the ECO round (+26.4 after routing)
     - 0
     - -28.4 ps at FF after the ECO round (-85.3 after routing)
     - 0
     - 0 after routing, 4 M6 shorts after the ECO round
     - 1,871.4 std (sign-off)
     - `top <top_route.rst>`_
   * - R3
     - d8a2c1d to a5e7d2b (route, ECO and scan of this flow)
     - ``dir_bank``
     - whole sign-off: FAIL on clocks only
     - +18.9 ps at SS (flow); sign-off 0.018875 ns
     - 0
     - +12.8 ps at FF (sign-off)
     - 0
     - 0
     - 1,617.7 std (sign-off)
     - `partitions <route_partitions.rst>`_
   * - E4
     - a5e7d2b, in the repository's build
     - ``inv_engine``
     - detailed route; ECO stopped on RSZ-0074
     - -144.7 ps after routing (-62.6 at global route, -157.6 after its repair)
     - -4,074.2
     - --
     - 0
     - 0
     - --
     - `partitions <route_partitions.rst>`_
   * - R4
     - 3dfeca8 (ECO round on R3's route)
     - ``dir_bank``
     - whole sign-off, see record
     - +18.3 ps at SS (sign-off 0.018286 ns)
     - 0
     - +11.2 ps at FF (sign-off)
     - 0
     - 0
     - 1,620.0 std (sign-off)
     - `partitions <route_partitions.rst>`_
   * - E6
     - 3dfeca8 (E5's route, ECO round of this commit)
     - ``inv_engine``
     - whole sign-off, see record
     - -20.8 ps at SS (sign-off), 6 lane-input endpoints
     - -38.4
     - +13.4 ps at FF (sign-off)
     - 0
     - 0
     - 3,487.1 std (sign-off)
     - `partitions <route_partitions.rst>`_
   * - T5
     - f2ffd01
     - ``banting_dir``
     - whole sign-off: FAIL, see record
     - +34.8 ps at SS (sign-off)
     - 0
     - +0.2 ps at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - 1,902.8 std (sign-off)
     - `top <top_route.rst>`_
   * - R5
     - 87b879b, rebuilt from synthesis on a fresh build
     - ``dir_bank``
     - whole sign-off: PASS
     - +18.3 ps at SS (sign-off 0.018286 ns)
     - 0
     - +11.2 ps at FF (sign-off)
     - 0
     - 0
     - 1,620.0 std (sign-off)
     - `partitions <route_partitions.rst>`_
   * - E7
     - 87b879b, rebuilt from synthesis on a fresh build
     - ``inv_engine``
     - whole sign-off: PASS
     - +10.5 ps at SS (sign-off 0.010526 ns)
     - 0
     - +13.4 ps at FF (sign-off)
     - 0
     - 0
     - 3,487.1 std (sign-off)
     - `partitions <route_partitions.rst>`_
   * - T6
     - 87b879b
     - ``banting_dir``
     - detailed route, stopped (tree zigzag across the bank row)
     - --
     - --
     - --
     - --
     - --
     - --
     - `top <top_route.rst>`_
   * - T7
     - 6049d04
     - ``banting_dir``
     - whole sign-off: OPEN on IR, clocks (port skew), electrical (slew)
     - +41.5 ps at SS (sign-off 0.041465 ns)
     - 0
     - +11.0 ps at FF (sign-off)
     - 0
     - 0 router markers; DRC passes
     - 1,874.1 std (sign-off)
     - `top <top_route.rst>`_
   * - T8
     - be67afc
     - ``banting_dir``
     - global route, stopped (1,808 overflows on M6 in the closed bank-row gaps)
     - --
     - --
     - --
     - 1,808
     - --
     - --
     - `top <top_route.rst>`_
   * - T9
     - 1ca3d92
     - ``banting_dir``
     - ECO round, stopped in its detailed route (DRT-1231 on two pins)
     - +37.3 ps at SS after route (flow)
     - 0
     - +1.2 ps at FF after route (flow)
     - 0
     - 0 router markers after route
     - 2,048.3 std after route (flow)
     - `top <top_route.rst>`_
   * - T10
     - 821b9bb
     - ``banting_dir``
     - whole sign-off: FAIL on a stale pending row and record figure (both since updated); OPEN on IR (VSS 2.78%) and slew (42 pins)
     - +64.6 ps at SS (sign-off 0.064554 ns)
     - 0
     - +5.1 ps at FF (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 1,841.0 std (sign-off)
     - `top <top_route.rst>`_
   * - R5, E7 again
     - dcb07de
     - ``dir_bank``, ``inv_engine``
     - rebuilt from a clean build to GDS: views byte-identical to R5's and E7's; whole sign-off PASS at each
     - +18.3 (bank), +10.5 (engine) (sign-off)
     - 0
     - +11.2 ps, +13.4 ps at FF (sign-off)
     - 0
     - DRC and LVS pass
     - 1,620.0 (bank), 3,487.1 (engine) (sign-off)
     - `partitions <route_partitions.rst>`_
   * - T11
     - dcb07de, closing 0d827e1
     - ``banting_dir``
     - whole sign-off: FAIL on the stale IR pending row (IR passes, VDD 1.13%, VSS 0.91%); OPEN on slew (8 pins)
     - +55.1 ps at SS (sign-off 0.05509 ns)
     - 0
     - +10.9 ps at FF (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 1,852.6 std (sign-off)
     - `top <top_route.rst>`_
   * - T12
     - 8c491fb
     - ``banting_dir``
     - whole sign-off: FAIL on routing and DRC (router patches dropped by the closing stage's extraction); slew met (0 pins), IR passes
     - +52.3 ps at SS (sign-off 0.052274 ns)
     - 0
     - +10.3 ps at FF (sign-off)
     - 0
     - 0 router markers in the stage; sign-off 10,312 M2 min-area markers, DRC 9,025 errors
     - 1,855.1 std (sign-off)
     - `top <top_route.rst>`_
   * - T13
     - 087ce2e
     - ``banting_dir``
     - closing stage a session a pass on T12's ECO database; sign-off's routing check alone passes (0 markers, T12 12,839)
     - +51.1 ps at SS (flow)
     - 0
     - +11.4 ps at FF (flow)
     - 0
     - 0 router markers; DRC not run
     - --
     - `top <top_route.rst>`_
   * - T14
     - working tree (track plan alone)
     - ``banting_dir``
     - detailed route; census: 37 crossings with M3 and 64 with M5 beside the bank row, worst crossing slew 1,237 ps, 107 slow pins
     - --
     - --
     - --
     - 0
     - 0 router markers
     - --
     - `top <top_route.rst>`_
   * - T15
     - 007e7c9 (flow), signed off at d5b2890
     - ``banting_dir``
     - whole sign-off: SIGNOFF PASS in the second run (--record); the first FAIL only on its record of T12's figures and a stale pending row; crossings on M7, 0 closing repeaters
     - +14.6 ps at SS (sign-off 0.014577 ns)
     - 0
     - +9.9 ps at FF (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 1,737.3 std (sign-off)
     - `top <top_route.rst>`_
   * - R5, E7 sign-off
     - d5b2890
     - ``dir_bank``, ``inv_engine``
     - whole sign-off with the limits of the RTL freeze (die-area goals, planned cells) and the hand-off tables: SIGNOFF PASS at each
     - +18.3 (bank), +10.5 (engine) (sign-off)
     - 0
     - +11.2 ps, +13.4 ps at FF (sign-off)
     - 0
     - DRC and LVS pass
     - 1,620.0 (bank), 3,487.1 (engine) (sign-off)
     - `partitions <route_partitions.rst>`_
   * - C1
     - fae2248 (build), 66ee70a (sign-off)
     - all three levels
     - release build from a clean checkout, ``make signoff RELEASE=1``: SIGNOFF PASS at every level, every own check passes
     - +18.3 (bank), +10.5 (engine), +14.6 (top) (sign-off)
     - 0
     - +11.2, +13.4, +9.9 ps at FF (sign-off)
     - 0
     - DRC and LVS pass at every level
     - 1,620.0 (bank), 3,487.1 (engine), 1,737.3 std (top) (sign-off)
     - `release <release.rst>`_
   * - T16
     - e385b38
     - ``banting_dir``
     - clock tree rebuilt (root buffer, planned trunk, gates hung by the builder, station 1's own tree); stopped in detailed routing after a scratch route of the same tree read 5 of 748 partition-edge pairs over 40 ps
     - +29.8 (scratch route, flow)
     - 0
     - +3.9 ps at FF (global route, flow)
     - 0
     - 0 router markers (scratch route)
     - --
     - `clock tree <clock_tree.rst>`_
   * - C2
     - 2b8be5f (top's tree from b99c3ec)
     - all three levels
     - release 1.1: partitions rebuilt to the same netlists, DEF and views as C1, the top rebuilt; ``make signoff RELEASE=1``: SIGNOFF PASS at every level, every own check passes
     - +64.1 (top) (sign-off)
     - 0
     - +13.6 ps at FF (top, sign-off)
     - 0
     - DRC and LVS pass at every level
     - 1,592.2 std (top) (sign-off)
     - `clock tree <clock_tree.rst>`_, `release <release.rst>`_
   * - T17
     - 9c152eb (bank flow)
     - ``dir_bank``
     - routed views and sign-off with 154 spare cells in 7 groups; every check passed but the hand-off tables' comparison (none written in the scratch folder)
     - +9.8 (sign-off)
     - 0
     - +14.3 ps at FF (sign-off)
     - 0
     - DRC and LVS pass
     - --
     - `spare cells <spare_cells.rst>`_
   * - T18
     - 9ff5579
     - ``banting_dir``
     - split flow and level hooks: floorplan to clock tree, route and closing rebuilt from C2's inputs, databases byte for byte equal to C2's
     - as C2
     - 0
     - as C2
     - 0
     - as C2
     - as C2
     - `flow split <flow_split.rst>`_
   * - K1
     - 5bbe76f and the clock rule below M4 at the layers' own
     - ``banting_dir``
     - ECO round on C2's routed database: access-point guard fired, 61 markers after 64 passes (C2: 474)
     - --
     - --
     - --
     - --
     - 61 router markers
     - --
     - `ECO routing <eco_routing.rst>`_
   * - K2
     - as K1, and new cells padded by a site
     - ``banting_dir``
     - ECO round on C2's routed database: no pin without access point, 0 markers at the third pass
     - --
     - --
     - --
     - --
     - 0 router markers
     - --
     - `ECO routing <eco_routing.rst>`_
   * - K3
     - 2e8bf85, every signal net routed again
     - ``inv_engine``
     - ECO round on C3's routed engine, four threads: routed clean, counter loop at -39.0 ps
     - -39.0 (stage report)
     - --
     - --
     - --
     - 0 router markers
     - --
     - `ECO routing <eco_routing.rst>`_
   * - K4
     - 2e8bf85, ECO aimed at 10 ps
     - ``inv_engine``
     - ECO round on C3's routed engine, four threads: 61 cells changed, no pin without access point, routed clean
     - +1.6 (stage report)
     - --
     - --
     - --
     - 0 router markers
     - --
     - `ECO routing <eco_routing.rst>`_
   * - C3
     - 2e8bf85, with cebdfa3 and 2886489 for the hand-off and own checks
     - all three levels
     - release 1.2 candidate: clean clone, ``make signoff RELEASE=1``; the hand-off stopped on the spare flops and ran again after the fix on the same build; every sign-off check passed but ``rebuilt`` (C2's tables) and the top's ``levels``; top hold +4.2 ps
     - +72.7 (top), +13.8 (bank), +2.0 (engine) (sign-off)
     - 0
     - +4.2 ps at FF (top, sign-off)
     - 0
     - DRC and LVS pass at every level; engine ECO left 83 router markers
     - 1,583.3 std (top) (sign-off)
     - `release <release.rst>`_, `ECO routing <eco_routing.rst>`_
   * - K5
     - 5ac4fee
     - ``inv_engine``
     - C3's routed engine through its ECO round (10 ps aim), final stage, views and sign-off in a scratch folder: routed clean, no pin without access point, every check but ``rebuilt`` (no tables there) passed
     - +7.2 (sign-off)
     - 0
     - +11.7 ps at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - --
     - `ECO routing <eco_routing.rst>`_
   * - T19
     - C3's scripts with 3e5302a's spine rule
     - ``banting_dir``
     - C3's top again from its clock tree stage with the spine wires ruled, on C3's partition views: 11 nets ruled; the ECO round fired the access-point guard and left 49 markers, the closing stage took them up to 0
     - +76.2 (stage report)
     - 0
     - +7.0 ps at FF (stage report, ``fill_in`` to station 1); the station hop +46.3 ps
     - 0
     - 0 router markers after closing
     - 1,833.8 std (stage report)
     - `candidate misses <candidate_misses.rst>`_
   * - T20
     - 69ef9c7 with a 26 ps ECO aim (not committed)
     - ``dir_bank``
     - ECO round on C3's routed bank, eight threads: the repair met 26 ps on its own reading with four cells resized
     - +13.6 (stage report)
     - 0
     - +15.0 ps at FF (stage report)
     - 0
     - 0 router markers
     - --
     - `candidate misses <candidate_misses.rst>`_
   * - T21
     - 3e5302a's ECO round (second pass)
     - ``dir_bank``
     - ECO round on C3's routed bank: first pass 39 cells, +13.8 ps once extracted; second pass 3 cells; routed clean twice
     - +23.7 (stage report)
     - 0
     - +15.0 ps at FF (stage report)
     - 0
     - 0 router markers
     - --
     - `candidate misses <candidate_misses.rst>`_
   * - T22
     - 69ef9c7 with spare groups kept out of the engine's fences (not committed)
     - ``inv_engine``
     - placement; ``scripts/check_spares`` failed the distance bar (30.11 um against 30), stopped at the clock tree stage
     - --
     - --
     - --
     - --
     - --
     - --
     - `candidate misses <candidate_misses.rst>`_
   * - T23
     - 3e5302a's ECO round with two passes in the engine (not committed)
     - ``inv_engine``
     - ECO round on C3's routed engine: the second pass (17 cells) stopped on a pin without access point (DRT-1231), then stood at 112 violations; stopped
     - -19.7 after the first pass (stage report, scan enable paths)
     - --
     - +14.8 ps at FF after the first pass
     - 0
     - 112 router violations
     - --
     - `candidate misses <candidate_misses.rst>`_
   * - C4
     - 3e5302a
     - all three levels
     - release 1.2 build: clean clone, ``make signoff RELEASE=1``; partitions to their routed views, the top through its ECO round; stopped in the top's closing stage (detailed route 0 to 121,032 violations, then a crash); nothing judged
     - bank +23.7, engine +1.6 functional, top +54.5 (stage reports)
     - 0
     - bank +15.0, engine +14.9, top +2.5 ps at FF (stage reports)
     - 0
     - top ECO round: 2 markers, no pin without access point
     - 1,822.0 std (top, stage report)
     - `release <release.rst>`_
   * - T26
     - 3e5302a
     - ``banting_dir``
     - C4's closing stage again on its ECO database, without the marker report (20 nets taken up): the same jump to 121,048 violations and a crash
     - --
     - --
     - --
     - --
     - crash
     - --
     - `release <release.rst>`_
   * - T29
     - C3's scripts with the spine rule
     - ``banting_dir``
     - T19's ECO database extracted and written in one session, then T19's closing stage: 119,367 violations at 30% of the first iteration, against 283 on the database as the round wrote it
     - --
     - --
     - --
     - --
     - stopped
     - --
     - `release <release.rst>`_
   * - T27
     - 68e5d16's ECO round, second pass alone
     - ``banting_dir``
     - the second pass in a session of its own on T19's ECO database and SPEF: 71 cells new or resized, routed clean, no pin without access point, database written before extraction (33.5 MB)
     - +73.9 (stage report)
     - 0
     - +7.6 ps at FF (stage report), from +6.3
     - 0
     - 0 router markers
     - --
     - `candidate misses <candidate_misses.rst>`_
   * - T30
     - cd6ecbc's ECO round and closing stage
     - ``banting_dir``
     - C4's routed top (its ``6_route.odb``, C4's partition views) through both ECO passes, each in its own session, then the closing stage: first pass as C4's (668 cells, 2 markers), database written before extraction (33.2 MB); second pass 66 hold buffers and 95 cells in all, routed clean; the closing stage's route no longer jumps (see the record)
     - +54.5 (stage report, a scan port path)
     - 0
     - +6.9 ps at FF after the second pass (stage report), from +2.5
     - 0
     - 0 router markers after the second pass
     - --
     - `release <release.rst>`_
   * - T31
     - a8a7b42 with a third ECO pass at the top (not taken)
     - ``banting_dir``
     - T30's ECO database through a third ECO pass (9 cells, 18 nets routed again, 0 markers), the closing stage (0 markers) and the final stage on C4's partition views and GDS, then ``signoff run --only timing``
     - +50.1 (sign-off timing), +54.9 (closing stage)
     - 0
     - +12.8 ps at FF (sign-off timing), from +6.9
     - 0
     - 0 router markers
     - --
     - `candidate misses <candidate_misses.rst>`_
   * - T32
     - a8a7b42 with a second lane input buffer at each pin (not taken)
     - ``inv_engine``
     - a BUFx12f beside each lane pin in a fence at the west edge, both lane buffers do-not-touch; the lane paths came out worse at placement, and the clock tree stage stopped on ``RSZ-3009`` (hold repair on a lane port)
     - -10.9 (placement, against +1.1 in the release build)
     - -46.6
     - --
     - --
     - --
     - --
     - `candidate misses <candidate_misses.rst>`_
   * - C5
     - a8a7b42 (tables in 7f518f5)
     - all three
     - release 1.2 build: clean clone, one ``make signoff RELEASE=1``, 205 minutes; every stage, the hand-off views, sign-off and the own checks; first sign-off failed ``rebuilt`` (C2's tables), then ``--record`` and ``--release`` on the same build with C5's tables
     - bank +23.7, engine +7.2, top +50.0 (sign-off)
     - 0
     - bank +15.0, engine +11.7, top +12.6 ps at FF (sign-off)
     - 0
     - 0 (sign-off DRC at every level; no ECO marker, no access-point guard)
     - 1,640.4, 3,555.0, 1,598.7 std (sign-off)
     - `release <release.rst>`_
   * - C6
     - 8711ee1 to c8cf6c7 (RTL and flow as 8711ee1; top tables from the build)
     - all three
     - clean clone, eight threads a level, about twice C5's stage times, over two sessions; partitions as C5; the top from its stored route through the ECO round (208.7 minutes: pass 1's access-point guard fired on a station 1 pin and 56 markers stayed; pass 2 left none), closing (111.7), final, hand-off, ``signoff run --record`` at every level and every own check, all passing but the top's floorplan check (fill bus order, pending)
     - bank +23.7, engine +7.2, top +43.3 (sign-off); flat +16.3
     - 0
     - bank +15.0, engine +11.7, top +14.0 ps at FF (sign-off); flat +13.8 at FF, +35.8 at SS
     - 0
     - 0 (sign-off DRC at every level)
     - 1,640.4, 3,555.0, 1,599.5 std (sign-off)
     - `control reset <control_reset.rst>`_
