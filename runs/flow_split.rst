Top flow split into files and level hooks
=========================================

Release 1.1's top flow script, ``flow/banting_dir.tcl``, had grown to 1,652
lines and renamed six commands (``clock_tree_synthesis``,
``estimate_parasitics``, ``detailed_placement``, ``read_constraints``,
``repair_timing`` and ``global_route``) so that the shared stage scripts ran
the top's own code without saying so. The renames are gone. The stage scripts
now call a level's hook where the renamed command used to run, and only if
the level defines it:

.. list-table::
   :header-rows: 1

   * - Hook
     - Called
     - The top's
   * - ``read_level_constraints``
     - at the end of ``read_constraints``
     - M5 clock wire estimate, no SDFHx2 to x4
   * - ``build_level_clock_tree``
     - in place of the tree command, which it is given
     - north strip, station 1 and east region trees
   * - ``estimate_level_parasitics``
     - in every placement estimate
     - the spine wires as extracted once the tree exists
   * - ``prepare_level_legalization``
     - before every detailed placement
     - new cells off the blocks and into their fences
   * - ``finish_level_hold_repair``
     - after every hold repair
     - a BUFx16f on every net across the bank row
   * - ``prepare_level_global_route``
     - before every global route that is not incremental
     - the bank row's gaps closed on the vertical layers

The top's flow is now ``banting_dir.tcl`` (floorplan, track plan, fill
stations, bank row gaps, 478 lines), which sources ``banting_dir_supply.tcl``
(57), ``banting_dir_clock.tcl`` (388), ``banting_dir_balance.tcl`` (374),
``banting_dir_repair.tcl`` (369) and ``banting_dir_spares.tcl``. The closing
stage's two copies of the strong-size swap are one procedure
(``strengthen_driver``), and that file is 591 lines.

Check (run T18)
---------------

Before the spare cells went in, the top's floorplan, power grid, global
placement, placement and clock tree stages were run in a scratch folder from
C2's synthesized netlist and C2's partition views, each from the one before,
with the split scripts at commit 9ff5579 and eight threads. The route stage
was run from C2's ``5_cts.odb`` and the closing stage from C2's ``6_eco.odb``
and its router report. Each database was compared with C2's by ``cmp`` and by
its DEF and netlist:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan, power grid, global placement, placement, clock tree
     - databases byte for byte equal to C2's; DEF, netlist and logs equal
   * - route
     - database equal; SPEF equal but its date line
   * - closing
     - database equal; SPEF equal but its date line; reports equal; both
       resize branches ran (9 weak drivers, 2 on slow paths)

Not run: the top's ECO round, final stage and views, and the partitions'
stages, which define none of the hooks and so run the plain commands; that
was read in the code, not run.
