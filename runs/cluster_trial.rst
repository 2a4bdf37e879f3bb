Cluster trial runs (C1 to C5)
=============================

The cluster went from synthesis to placement on its designed floorplan at the real clock in three runs.
Each used ``make place-pca_cluster`` with eight threads.

Size
----

The first synthesis (C1) gave 45,323 cells, 5,492 um2 of cells and 6,244 flops, against the plan's
estimate of 24,000 cells. The flops are the six 256-bit column registers, the three-stage MAC pipelines,
the credit buffers and the write-back order queue. A unit synthesis of the cluster alone measured:

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - Cells
     - Flops
     - MACs a cycle at C_in 32, C_out 64 (one cluster)
   * - 4
     - 25,718
     - 5,220
     - 15.99
   * - 6
     - 33,372
     - 6,508
     - 23.96
   * - 8
     - 42,482
     - 8,120
     - 31.97

``COLUMNS`` = 4 lands nearest 24,000 cells but gives 64 MACs a cycle over four clusters, below the goal of
86.4. We keep 6 columns and carry the larger cluster, which stays under the planned limit of 48,000 cells.
These unit counts use a plain ABC mapping. The flow's mapping for speed gives about 41,700 to 46,000.

Scan chains
-----------

C1 and C2 had eight chains of 778 to 781 flops, and the floorplan check failed on the plan's limit of
about 600. The cluster now has twelve chains, which gave 541 to 542 flops in C3, and the check passes.

.. code-block:: text

   C2  check_floorplan: 8 faults, every chain 778-779 flops (> 600)
   C3  chains: 12 chains of 541-542 flops, check_floorplan clean

Outline and timing
------------------

The outline is sized from the synthesized cell area for 54% on the final layout, with 15% growth for the
tree and repairs. That gave 192.24 x 96.12 um in C1 and 187.92 x 93.96 um in C3, wider than the plan's
160 x 80 um. Utilization after placement is 49.0% (C3), so the tree and repairs have about five points
of room before 54%.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - C1
     - 46,030
     - 49.7%
     - -7.7
     - -83.6
     - 0.5%
   * - C2
     - 46,186
     - 48.6%
     - -5.7
     - -73.2
     - 2.9%
   * - C3
     - 46,492
     - 49.0%
     - -8.3
     - -30.7
     -

C4 (RTL of 37c9189) gave 46,295 cells, 48.9% and -7.4 ps. C5 repeats it as the CI runs it, with one
more timing repair after legalization, and meets timing (+0.3 ps, TNS 0). All are within the 44 ps (5%
of the period) allowed after placement. The worst paths in C1 ran
through the MAC accumulators, which is why the MAC pipeline got a third stage before C3.

Not checked: hold, the clock tree, routing and IR drop.
