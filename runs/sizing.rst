Sizing of OUTSTANDING at the first synthesis
============================================

The first synthesis of each partition was run at three values of
``OUTSTANDING`` with the project's own synthesis script (``make synth-LEVEL``,
slow corner, every flop mapped to a scan flop, macros as black boxes), on the
RTL of commit 65b3bcf with only the package constant changed. Cell counts are
standard cells, macros excluded; area is in um2 and includes the macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - 64 cells
     - 80 cells
     - 128 cells
     - 128 area
   * - ``dir_bank``
     - 22,000
     - 6,496
     - 6,937
     - 8,138
     - 4,101.5
   * - ``inv_engine``
     - 19,000
     - 12,154
     - 14,089
     - 19,719
     - 3,058.4

The engine's counters and the banks' transaction tables grow with the
parameter, and nothing else does. At 128 the engine comes within 4% of its
estimate, and the bank is still far below its own at any value in the
accepted range (37% of the estimate at 128). We set ``OUTSTANDING`` to 128, the
value nearest the estimates at both partitions.

The bank is small because its state sits in the four macros: 2,117 of its
8,138 cells are flops, mostly queues, the pipeline and the transaction table.
No logic was added to reach the estimate, and the plan's bank size is reset from
this synthesis (see the floorplan notes).

The top level was not synthesized by the flow in this run, because its
elaboration did not yet resolve the macro wrappers inside the partitions. A
separate count of the top's own logic, with the partitions as black boxes,
gave 4,705 cells at 64; the top's logic does not depend on ``OUTSTANDING``.
