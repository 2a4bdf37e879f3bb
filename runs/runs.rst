Runs
====

Every figure in the documents names one of these runs. Flow runs are at SS (0.63 V, 100 C) with scan
twins in place, 5% derates (10% on the memories), 27 ps setup uncertainty and ideal clocks. Hold,
overflow and DRC are not measured before clock tree synthesis and routing, so those columns are empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - C1
     - pca_cluster
     - two-stage MAC, 8 chains (before e3858a4)
     - placement
     - -7.7
     - -83.6
     -
     -
     -
     - 46,030
     - 6,104
   * - C2
     - pca_cluster
     - as C1, register names kept
     - placement
     - -5.7
     - -73.2
     -
     -
     -
     - 46,186
     - 6,116
   * - C3
     - pca_cluster
     - 24e3300 (12 chains, three-stage MAC)
     - placement
     - -8.3
     - -30.7
     -
     -
     -
     - 46,492
     -
   * - T1
     - pca_top
     - 2b6ec3c (40 scan ports)
     - placement
     - -307.5
     - -7,390
     -
     -
     -
     - 70,985
     - 11,147
   * - T2
     - pca_top
     - 37c9189 (76 scan ports, scan pins held by scan_en)
     - see ``pca_top_place.txt``
     -
     -
     -
     -
     -
     -
     -

Bench and model runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - RTL
     - Result
   * - B1
     - ``signoff run signoff/pca_top.toml --only bench``
     - 37c9189
     - 11 runs pass; macs_per_cycle 89.2, sample_overhead_cycles 7.2, sparse 26.3 against a bound of 32
   * - M1
     - ``formal/run_models.sh``
     - 03bb442
     - four runs pass, five failing variants replay (``formal/README.rst``)

Records:

- ``cluster_trial.rst``: the cluster's first placements (C1 to C3), its size, the scan chain count and the
  outline.
- ``top_trial.rst``: the top's grid, its first placements (T1, T2) and the scan port paths.
- ``bench_yosys.rst``: why the mutation flow first failed with no mutant on, and the throughput changes.
