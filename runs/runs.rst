Runs
====

Every run that decided something, newest last. Timing is at SS with 5% OCV
and 30 ps setup uncertainty on ideal clocks, so hold is not judged before the
clock tree. The SRAM views are typical only (10% derate), so slack through an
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
