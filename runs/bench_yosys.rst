Bench on the RTL as Yosys reads it
==================================

The bench passed on the RTL, but the mutation check, which first reads the RTL with Yosys and runs the
bench on what Yosys writes, failed with no mutant on:

.. code-block:: text

   ERROR 20327.370 ns: workload_frame centroids at 0003e000 written 1 times:
     got 00000000000000000000000002390000, expected 048a0685079704340600073a02390000

Only the first 32-bit word of each centroid beat was right. The beat was written by a variable part-select,
``beat_data[32 * position +: 32] <= pair``. Yosys turns such a write into a mask and a shift by a negative
amount, and Verilator 5.046 ignores the negative base of the resulting select, so the word always lands
at bits 31:0 while the mask clears it elsewhere. A twelve-line probe showed the same in isolation, and
Icarus shifts it correctly.

We replaced each variable part-select on the left of an assignment by a loop of constant selects: the
centroid beat, the column feature registers, the cluster's vector set and its beat flags. With that, the
no-mutant runs pass on the Yosys netlist.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Change
     - macs_per_cycle
     - encode_cycles
   * - centroid c on cluster c mod 4
     - 87.31
     - 22,213
   * - least waiting real slots, work only after the weight broadcast
     - 89.21
     - 21,740

With centroids of 32 real neighbors on every fourth rank and 6 on the others, a scratch run measured 37.0
MACs a cycle with the old dealing and 88.9 with the new one. That list pattern is not in the bench yet.
