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
  holds constant (review X20). A session on T26's placed database found the 38 cluster ``scan_out``
  ports of the top, and none on the cluster's (C13). ``flow/eco.tcl`` calls the same procedure.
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
