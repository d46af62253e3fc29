First placement of every level
==============================

Run P2 is ``make place THREADS=4`` from a clean build of the committed flow,
RTL and constraints. It placed all three levels with every flop a scan flop and
the chains stitched, and met the clock at SS at each level with ideal clocks.

Before it, the top stopped at global placement with eight endpoints that
``check_setup`` found unconstrained:

.. code-block:: text

   Warning: There are 8 unconstrained endpoints.
     u_egress/g_bank[0].u_queue/landing[2]$_DFF_P_/D
     ...
     u_egress/u_engine_queue/landing[2]$_DFF_P_/D
     u_reset/u_sync.first_stage$_DFF_P_/D
     u_ring/u_reset_sync.first_stage$_DFF_P_/D

Six were egress registers behind partition outputs that are constant (the high
opcode bits of the banks' and the engine's responses), for which the
partitions' timing views carry no arc. The egress now ties those bits, which
hold zero by construction. The other two are the first stages of the reset
synchronizers, which the SDC bounds by ``set_max_delay`` alone; the flow's
check now accepts an endpoint that a path delay constrains. With the scan
enable timed at the core period from the east edge, a scratch placement of the
top missed by -452 ps on scan enable paths alone. ``scan_en`` changes only in
shift mode (10 ns), so the flow's own SDC bounds it at 3 ns; sign-off times it
in each mode from ``func.sdc`` and ``shift.sdc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dir_bank``
     - ``inv_engine``
     - ``banting_dir``
   * - synthesized cells
     - 8,138
     - 20,643
     - 6,140 and five blocks
   * - core (um)
     - 47.63 x 168.21
     - 166.59 x 36.18
     - 272.92 x 227.07
   * - utilization at floorplan, after placement
     - 52.5%, 52.6%
     - 54.1%, 54.4%
     - 67.3%, 67.4% (blocks counted as macros)
   * - SLVT share after placement
     - 3.1%
     - 4.6%
     - 1.6%
   * - WNS, TNS (ps)
     - 0, 0
     - 0, 0
     - 0, 0
   * - worst slack (ps)
     - +1.6 (scan enable)
     - +1.9 (scan enable)
     - +84.2 (scan out)
   * - worst functional path (ps)
     - +66.2, SRAM read to the B3 write plan, 12 levels
     - +11.1, lane pin to the lane register, 3 levels
     - +126.7, lane pin to the engine's pin
   * - scan chains
     - 2 of 1,054 and 1,053
     - 4 of 852
     - 2 of 1,071 on ``clk``, 1 of 38 on ``ring_clk``

``scripts/check_floorplan`` passed at every level on these databases. Not run
in P2: clock trees, hold, routing and everything after; the partitions' views
come from placement with ideal clocks, so the top's slack leaves out clock
latency.
