Sixteenth pass (R11)
====================

This pass changed the dispatcher's cluster choice (review X29), added the bench test ``short_lists``,
restated the throughput figures at one job length from the rate sweep B12, and laid the change out as
a functional ECO of R10's database. R11 is the result.

Cluster choice
--------------

B11 found encode jobs whose lists hold 1 or 3 real neighbors at about 65% of their write-back bound,
and lists of 7 short of 86.4 MACs a cycle up to 128 centroids. At those counts a record takes R + 1
entries of a cluster's 16-entry write-back item queue, so a full queue ends at a record's first filling
slot, and the rest of the record waits in the cluster's intake and dispatch lane. That cluster's backlog
is then 0, so the choice by backlog alone tied it with the idle clusters, picked it by its lower number
and waited for its lane. The choice now compares ``{!lane_empty, backlog}`` (7ce86e5).

A trace of the choice and of every batch the sequencers closed, on a scratch copy of the RTL, showed
what is left at R = 7. At 128 centroids three clusters closed one batch of three items each at about
2.2 us, in the fourth round of batches, and every later batch held six items up to the last round.
The four clusters start together, so the first runs of filling slots (25 vectors of 4 beats each per
record) reach W at the same time, and the item queues stay full until they are written. We take it
that the clusters' runs no longer meet at W after that round, which was not traced further.

Job length (B12)
----------------

B12 ran 289 jobs on the changed RTL (``runs/b12_rate.txt``). The job's overhead, its cycles over the
larger of its output beats and its compute at 96 MACs a cycle, does not grow with its length, so it
sets the shortest job that reaches 90%:

.. list-table::
   :header-rows: 1

   * - Real neighbors
     - Largest overhead
     - Cycles of bound a centroid
     - Centroids for 90%
     - Least share from 128 centroids
   * - 1 to 6
     - 1,007 cycles
     - 128
     - 71
     - 94.2%
   * - 7
     - 1,859 cycles
     - 149.3
     - 112
     - 92.0%
   * - 8 to 32
     - 1,246 cycles
     - 170.7 or more
     - 66
     - 94.9%

The interface note and the specification now give one length, 128 centroids, for the dense and the
write-back figures, with no exception by list shape. Jobs whose counts were drawn from 1 to 8, 6 to 12
or 1 to 32 reached 90.7% of their bound or more from 128 centroids.

Bench
-----

``short_lists`` (in ``test=backpressure,short_lists``) runs three layers of 128 centroids at R = 1, 3
and 7, with every list's real neighbors in slots 0 to R - 1 and the rest filling slots, and fails a job
under 90% of its bound. B13:

.. list-table::
   :header-rows: 1

   * - Cluster choice
     - R = 1
     - R = 3
     - R = 7
     - Bench
   * - by backlog alone
     - 10.43
     - 31.14
     - 84.28
     - 15 of 16
   * - ``{!lane_empty, backlog}``
     - 15.15
     - 45.40
     - 89.49
     - 16 of 16

Mutants caught rose from 26 to 27 of 30 (17 of 20 in control logic), and the workload's rate from
90.777 to 90.807 MACs a cycle.

Functional ECO
--------------

A new layout of the top runs from synthesis through two full detailed routes, about eight hours by
R9's and R10's stage times, so the change went onto R10's routed database. No tool computes a functional patch. The ECO stage now
takes a list of registers whose next state the RTL changed (``flow/pca_top_dispatch_choice.eco``, the
two ``choice`` flops) and copies their D-pin cones from the synthesized netlist of the current RTL
(``scripts/eco_cone.py``, ``flow/eco_patch.tcl``): 141 cells in, 63 cells of the old cones out. The
patched database, before any routing, passed sign-off's ``equiv`` check against the new synthesized
netlist (6 of 6 items, 80 s).

Two faults of the ECO stage showed on the way:

- It read its constraints before the routed parasitics, so the port budgets' reference register was
  chosen on arrivals without wires. On R10's database it read setup at -75.7 ps (TNS -11.9 ns) where
  the Vt swap stage and sign-off read +5.1 ps and +3.6 ps. It now reads them again after the
  parasitics, as the Vt swap stage does, and read +5.1 ps.
- Its port register step named its new leaves from 0, and R10's database held leaves of those names,
  so ``dbInst_create`` returned no instance. New leaves now take the next free number.

Release run (R11)
-----------------

R11 ran at 3a50db7 in a checkout whose build folder held R10's cluster build and sign-off, and R10's
Vt swap database as ``build/pca_top/base.odb``. Make synthesized both levels again (the cluster's
netlist came out byte-identical, so nothing after it reran) and ran the top from the ECO stage on:

.. code-block:: sh

   export ECO_SOURCE_pca_top=base ECO_PATCH_pca_top=flow/pca_top_dispatch_choice.eco
   make eco-pca_top
   make handoff-pca_top bumps-pca_top HANDOFF_RUN_pca_top=R11
   signoff run signoff/pca_top.toml -j 12 --record
   make scan-shift-pca_top slvt-pca_top clock-report-pca_top four-state power-off-netlist flat-timing THREADS=2

- ECO stage, 15:53 to 18:26 UTC (14 threads): setup +5.1 ps at SS before the repair; the patch (141
  cells in, 63 out); 4 port registers 38.3 to 39.1 ps after the mean moved onto two new leaves; one
  long-wire buffer, no setup repair, 62 hold buffers (-21.6 ps before, at a coordinate SRAM's address
  pin); every signal net routed again, 30,821 violations after the first pass and 0 after the
  seventh (2 h 21 min); -21.9 ps at SS on the stage's own extraction afterwards.
- The worst paths after the route start at ``u_core_reset.hold2_reg`` (-21.9 ps to ``pe_b_valid_reg``,
  through the core reset's gate and its long-wire buffers) and in the R channel (-17.8 ps). The patch
  wires each cone source to its register's own output net, so ``hold2_reg`` now also drives the new
  cone's reset gate, and its output took 99.3 ps at SS on that path. How much of the miss the new load
  caused was not measured, and taking a source from a branch of an existing buffer tree was not
  tried. The Vt swap stage took setup to +6.1 ps with 33 cells and 2 capture-side cells, hold +6.5 ps
  over both corners.
- The patch's cells stand 11.3 um from ``u_dispatch.choice[0]_reg`` on average and 175 um at most,
  where a cell drawn toward a port buffer was legalized.
- Swap, final stage, views and hand-off: 1,955 s.
- Sign-off (5,401 s): **SIGNOFF FAIL**, 27 checks passed, ``size`` open and ``levels`` failed. Slack
  passes in every mode (setup +6.0 ps at SS from ``m_axi_arready`` to ``m_axi_araddr[20]_reg``, hold
  +6.5 ps at FF on a scan input of a dispatcher list slot), clocks 24 of 24 (a coordinate register of
  the distance array 42.9 ps after the mean at SS, against 44.4 ps), electrical (worst slew 273.6 ps),
  crossings 13 of 13, gatesim 24 of 24 on the synthesized and the patched netlists, bench 16 of 16,
  mutants 27 of 30 and 17 of 20, equiv, rtl, LVS, IR (``VDDS`` 1.88%), DRC (258 rules), routing and
  goals. ``record`` wrote the top's figures to ``runs/signoff.csv``.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 62 s
   PASS  slack        60 of 60 items passed, 1491 s
   PASS  clocks       24 of 24 items passed, 3589 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pca_cluster: build/signoff/pca_cluster/report.json says PASS, but changed since: rtl/pca_dispatch.sv

- ``levels`` compares the cluster's report with the files that its design entry names, and
  ``design.json`` names every RTL file for both levels, so the dispatcher's change made R9's cluster
  report stale although the cluster does not read that file (its netlist came out byte-identical).
  The cluster was signed off again at b0fde66. Its first release run failed ``record`` on the
  bench's power figures, which the dispatcher's change moved (7,167 and 7,147 cycles against 7,606 and
  7,604), so ``signoff run signoff/pca_cluster.toml --only bench --record`` renewed them, and the
  second release run ended ``SIGNOFF PASS`` (29 checks, 970 s). ``signoff run signoff/pca_top.toml
  --only levels`` with an ``--out`` of its own then passed. The top's full run
  was not repeated after it.
- Own checks on R11's netlists, beside the sign-off run: scan shift of 78 chains (477 s), SLVT share
  1.4% (1,350 of 96,703 logic cells), clock report (the clusters' clock pins -6.0 to +22.9 ps from their
  targets at SS), four-state (67 s), the power-off simulation on both final netlists (1,882 s) and flat
  timing (setup +1.1 ps at SS in ``func``, inside the clusters; hold +5.0 ps at FF; 1,148 s) pass.

.. list-table::
   :header-rows: 1

   * - Top
     - R10
     - R11
   * - Setup at SS, hold at FF (sign-off)
     - +3.6 ps, +1.3 ps
     - +6.0 ps, +6.5 ps
   * - Worst port register after the mean (SS)
     - 38.3 ps
     - 42.9 ps
   * - Placed logic cells, SLVT share
     - 96,560, 1.4%
     - 96,703, 1.4%
   * - Size (sign-off's count)
     - 72,737
     - 72,567
   * - ``short_lists`` at R = 1, 3, 7
     - not in the bench
     - 15.15, 45.40, 89.49 MACs a cycle
   * - Verdict
     - ``SIGNOFF OPEN`` (size)
     - ``SIGNOFF FAIL`` (levels), size open

Not done: a layout of the current RTL from synthesis, and a full top sign-off run after the cluster's.
