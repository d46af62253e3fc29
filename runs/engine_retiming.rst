Engine counter loop at 128 transactions
=======================================

The first placements of ``inv_engine`` missed the clock at SS. Every failing
path ran from the lane register through the id decode into a counter:

.. code-block:: text

   Startpoint: ack_id_q[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_counters/excess_group[8]$_SDFF_PN0_
     ...  u_counters/g_lane[0].u_decode/_082_/Y (AND4x1_ASAP7_75t_SL)    184.5
     ...  u_counters/g_bank[2].g_id[0].u_counter/_089_/Y (XNOR2x2_ASAP7_75t_R)  587.4
     ...  u_counters/g_bank[2].g_id[0].u_counter/_105_/Y (MAJx2_ASAP7_75t_R)    813.5
     ...  u_counters/_110_/Y (OR4x2_ASAP7_75t_SL)                       1037.9
                            -127.5   slack (VIOLATED)

The decode of each lane's 7-bit id drove one-hot lines to every counter, the
count of matches among the eight lanes and the notice was a chain of seven
XOR gates, the subtraction three majority gates, and the excess flags of four
counters were ORed before their register. Fencing the lane registers to the
middle of the engine took the miss at 64 transactions to -93 ps; at 128 it was
-85.7 ps with the fence.

Fix, in the RTL:

- the lane register holds each id predecoded into two one-hot halves (low
  three bits with the valid, high four bits), so a counter's match is one AND;
- the matches are counted by a tree of full adders, and the decrement of the
  high three count bits is prepared from the count register and selected by the
  borrow;
- each counter registers its own excess flag; the sticky error follows a cycle
  later, with no change to any response;
- the completion select searches its 32 ids in groups of four;
- the record half-select has its own register, so the snoop beat no longer
  drives the 64 write-mask pins.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
   * - P0, 64 transactions
     - 65b3bcf
     - 12,154
     - -127.5
     - -71,577.7
   * - P1, 128, lane fence
     - e64e8f7
     - 19,719
     - -85.7
     - -6,602.3
   * - P1b, 128, retimed
     - 8504ecb
     - 20,643
     - 0.0 (worst +1.9)
     - 0.0

All three are ``make place-inv_engine`` at four threads, run while the flow
scripts were still changing, before they were committed in a355007. Run P2
repeats the retimed RTL on the committed scripts (see the table of runs). The latency from the last lane acknowledgment to the engine's
output register stays four edges, and the bench passes at 32, 64 and 128.
