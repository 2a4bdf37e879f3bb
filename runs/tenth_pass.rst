Tenth pass (F8, R3)
===================

This pass changed no RTL. It moved the top's port buffering into the place stage, so that the top's
chain needs no ECO reroute, corrected the flat timing check's port reference (F8), and started
``make signoff`` of both levels from a clean checkout (R3).

Changes
-------

- ``flow/place.tcl`` and ``flow/settings.tcl``: after ``buffer_ports``, with ``scan_en`` and
  ``test_mode`` freed, every output port that logic drives directly gets a ``BUFx4f_ASAP7_75t_L``
  beside its driver (``buffer_bare_outputs``). ``buffer_ports`` skips a port whose driver case analysis
  holds constant (review X20). A session on T26's finished placement found 38 cluster ``scan_out``
  ports of the top still bare, and none on the cluster's (C13). In the place stage itself, where the
  procedure runs ahead of ``repair_design``, R3 buffered all 48 cluster ``scan_out`` ports of the top,
  each behind its ``AND2x2`` gate on ``scan_en``, and none of the cluster's. ``flow/eco.tcl`` calls the same procedure.
- ``Makefile``: the top's chain is route, swap, final again (``SWAP_SOURCE_pca_top ?= route``); the ECO
  stage stays, run by ``make eco-pca_top``, for violations that a routed database still shows. Thread
  counts are pinned for each level: the cluster's flow at 8 (as C13), the top's at 14 (as T26 and
  T28).
- ``make signoff`` runs ``scripts/signoff_all.sh``: the cluster's flow beside the top's synthesis, the
  cluster's views, sign-off (3 jobs) and own checks beside the top's flow, then the top's sign-off
  (12 jobs) beside its views and own checks, then flat timing. It had run the levels one after the
  other, which with the ECO's second detailed route came to about eight and a half hours. Two makes
  now run at once, so each stage's input hash goes to a file of its own shell before it replaces the
  old one. ``SIGNOFF_FLAGS_LEVEL`` passes flags to one level's sign-off run.
- ``scripts/flat_timing.tcl`` and ``mk/checks.mk``: flat timing reads the top's standalone SDC of each
  mode from the hand-off views. Its ``-reference_pin`` names the register nearest the mean clock arrival
  at the top's own registers, as the port budgets are defined (``doc/integration.rst``, Port budgets).
  The session reads the parasitics once, after the SDC (probe F8P, below).

Flat timing (F8P, F8)
---------------------

F7 failed by 0.05 ps because the committed constraints, sourced on the flat netlist, took the mean
clock arrival over the clusters' registers as well (probe F7P, ``runs/ninth_pass.rst``). The first
session under H8's standalone SDCs read setup -355.9 ps at SS in ``func`` inside every cluster. Probe
F8P reported the path (``u_cluster0/load_parity_reg`` to ``u_sequencer.alloc_count[3]_reg``) under both
SDCs. Under the standalone SDC, every net on it carried about twice its wire capacitance: 58.4 fF
against 32.8 fF on the first net. That session read each SPEF twice with no timing update between the
two reads, and OpenSTA added the second read's wire capacitance to the first's. With the committed SDC
in F7, ``at_mean_arrival`` timed the netlist between the two reads, the wires counted once, and the same
path had +61.7 ps. The check now reads the parasitics once, after the SDC.

F8, ``make -j3 flat-timing`` with the corrected script on T29S's and C13S's files and H8's SDCs, passes
in all six sessions (5 min 12 s):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - ``func``
     - +1.1
     - +18.3
     - +150.5
     - +5.0
   * - ``clusters_off``
     - +5.3
     - +18.3
     - +150.5
     - +7.2
   * - ``scan_shift``
     - +39.0
     - +18.3
     - +335.7
     - +5.0

The worst setup path at SS in ``func`` lies inside the clusters (``g_column[5].u_column.high_products[35]_reg``,
+1.1 ps, as in F6 and F7). The R-channel input that F7 failed on now has the room that T29S gives it.
H8's SDC names ``u_axi.u_write.current_source[2]_reg/CLK`` as the ``clk`` reference. It picks the
register nearest the mean at both corners at once. T29S picks ``list_base[31]_reg`` in its SS session
alone. Both are registers of the top.

Release run (R3)
----------------

In a clean clone of commit 90ed6eb, with ``build`` linked to an empty folder:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS_pca_cluster=--release SIGNOFF_FLAGS_pca_top=--record \
     HANDOFF_RUN_pca_cluster=R3 HANDOFF_RUN_pca_top=R3

started at 09:00 UTC. The top's sign-off takes ``--record`` since its layout is new; the cluster has
nothing pending and takes the release bars.

The cluster's half
~~~~~~~~~~~~~~~~~~

- Flow, views and GDS beside the top's synthesis: 3,680 s. The cluster's placed, routed and final
  databases, its netlist, GDS, LEF abstract and the three timing views are byte-identical to C13's;
  the SPEF differs in its date line alone. The place stage buffered no port (``place: 0 output ports
  buffered beside their driver``).
- Hand-off views (``make handoff-pca_cluster``): written and checked, the manifest naming R3 and
  90ed6eb; 236 s.
- ``signoff run signoff/pca_cluster.toml -j 3 --release``, beside the top's flow: **SIGNOFF PASS** with
  the release bars, 29 checks (``record`` among them, 23 of 23 figures within their bounds), ``gatesim``
  22 of 22, mutants 26 of 30 and control 16 of 20; setup +1.1 ps at SS and hold +5.0 ps at FF in
  ``func``, IR 0.37%, 53.72 mW, as C13S; 2,790 s.
- Own checks: scan shift of 12 chains and 6,495 flops (107 s), SLVT 0.6% (273 of 49,616 logic cells)
  and the clock report pass.

The top's half
~~~~~~~~~~~~~~

- Flow (``make gds-pca_top``, 14 threads, beside the cluster's sign-off): 11,517 s. The place stage
  buffered the 48 cluster ``scan_out`` ports (setup WNS +0.1 ps); after the tree -15.6 ps; the
  global-route stage with its margins +20.1 ps at SS, 0 overflow, 971 hold buffers, 94,766 logic cells;
  detailed route to **0 violations** in 1 h 30 min (peak 33.9 GB); the Vt swap stage and the final
  stage. No ECO stage ran.
- Hand-off views (``make handoff-pca_top``): written and checked, the manifest naming R3 and 90ed6eb;
  981 s.
- ``signoff run signoff/pca_top.toml -j 12 --record``: 3,893 s. **SIGNOFF FAIL**: 27 checks pass, among
  them slack (setup +8.4 ps at SS, hold +6.1 ps at FF, in every mode), drc, lvs, routing (0
  violations), clocks, ir (1.86% at worst), gatesim 24 of 24, mutants, coverage, bench, goals and
  levels; power 319.89 mW; ``size`` open under its pending row (72,757 cells); ``electrical`` **fails**
  on slew: three pins over 320 ps at SS in every mode, worst ``wire3855/A`` at 496.4 ps (488.1 ps at
  TT, 484.9 ps at FF) and ``g_boundary[0].u_clamp.g_clamp[160].u_and/A`` at 327.8 ps. T29, built
  through the ECO stage, had none (worst 306.7 ps). The cause is not analysed; the ECO stage, whose
  slew repair cured T27's misses, was not run on R3. ``runs/signoff.csv`` took R3's figures.
- Own checks, beside the sign-off run: scan shift of 78 chains (604 s), SLVT 1.6% (1,479 of 94,766),
  clock report, four-state (82 s), power-off on the final netlists (2,101 s) pass; after it, flat
  timing under R3's standalone SDCs passes every session (924 s): setup +1.1 ps at SS in ``func``
  (inside the clusters), +8.4 ps in ``clusters_off``, +32.9 ps in ``scan_shift``; hold +5.0 ps at FF
  at worst.

R3 took 5 h 34 min 38 s in all (peak 34.7 GB) and exited 2, on the top's sign-off verdict alone.
Release 1.0 of both levels is therefore not made: the cluster of 90ed6eb passes with the release bars
(its layout byte-identical to release 1.0's cluster, R2, and to C13); the top misses on electrical and
size.
