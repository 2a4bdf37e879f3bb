Eleventh pass (S14, R4)
=======================

This pass changed no RTL. It found why R3's top failed on slew, and a wider miss that R3's sign-off
could not see, fixed both in the flow (c061fea), and ran ``make signoff`` of both levels again from a
clean checkout (R4).

Slew on R3's routed top (probe S14)
-----------------------------------

Four sessions on R3's files, with script copies outside the repository:

- The top's final database with sign-off's ``SS.spef``, every input pin's slew listed. Beside R3's three
  failing pins, 351 input pins of the clusters read over 320 ps, up to 1,068 ps
  (``u_cluster0/cfg_c_in[3]``): 247 on ``fetch_rsp_data``, 29 on ``scan_in``, 18 on
  ``work_centroid``, the rest on the other configuration and work inputs. The cluster was signed off
  with a ``BUFx2`` driving every input (``constraints/pca_cluster_boundary.sdc``). R3's sign-off did not
  list these pins: ``write_timing_model`` gives a view's pins no slew limit, so neither the top's repair
  nor sign-off judged them.
- Flat timing (both netlists and both SPEFs, as F8) in ``func`` at SS with ``report_check_types
  -max_slew`` added: 351 pins over the limit, 348 of them the clusters' input and hold buffers just
  inside the boundary, and R3's three. Setup +1.1 ps, as F8 and R3.
- The top session again with the cluster's slow view given ``default_max_transition : 320``: still
  only R3's three pins. OpenSTA applies a library's default slew limit to output pins alone. With
  ``max_transition : 320`` written on each pin and bus group, the session lists 354 pins (the 351 and
  R3's three).
- R3's three pins: ``wire3855/A`` (496.4 ps at SS, 484.9 ps at FF) ends a 215 um net from
  ``wire3856``, a ``BUFx10`` 199 um away, routed on M2: 6.6 kohm and 39 fF in sign-off's SPEF, 22.8 fF
  of it coupling to one neighbour. The resizer spaces its wire buffers about 200 um apart; eight more
  spans of 192 to 230 um read 250 to 323 ps. Since the span's own RC sets its slew (nearly equal at SS
  and FF), and that slew grows with the square of its length, the top's repairs now keep every net's
  wire to 130 um. ``g_boundary[0].u_clamp.g_clamp[160].u_and/A`` (327.8 ps) is 131 um of M4 from
  ``u_cluster0/fetch_req_index[7]``; ``wire3621/A`` (323.0 ps) ends a 200 um span of M4.
- On R3's global-route database, with the new views and ``repair_design -max_wire_length 130`` at the
  stage's margins (placement estimates): 389 slew violations before, 30 after, with 566 buffers. The 30
  are cluster ``scan_in`` pins whose drivers case analysis holds constant in that session; the flow's
  place stage and the global-route stage's second repair run with ``scan_en`` and ``test_mode`` free.

Changes
-------

- ``flow/abstract.tcl`` (c061fea): each timing view states on every pin and bus group the smallest slew
  limit that the kit's libraries of its corner give (320 ps; the SIMPLE libraries' default of
  4,000 ps stands above their pins' 320). The stage stops if a library states no limit, the time units
  differ or not every group took it.
- ``flow/pca_top.tcl``, ``flow/settings.tcl`` and the stages (c061fea): ``repair_design_options``, empty
  by default, goes to every ``repair_design`` of a level (place, clock tree, global route, ECO); the top
  sets ``-max_wire_length 130``.
- ``scripts/check_views.tcl`` (43a0edc): the hand-off Liberty check also needs a ``max_transition`` in
  every pin and bus group. It fails on R3's cluster views (398 of 398 groups in each corner) and passes
  on the same views with the limit written in.

Release run (R4)
----------------

In a clean clone of commit c061fea, with ``build`` linked to an empty folder:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS_pca_cluster=--release SIGNOFF_FLAGS_pca_top=--record \
     HANDOFF_RUN_pca_cluster=R4 HANDOFF_RUN_pca_top=R4

started at 17:30 UTC. A clean-clone CI run of the same commit ran beside its first 19 minutes.

The cluster's half
~~~~~~~~~~~~~~~~~~

- Flow, views and GDS beside the top's synthesis: 4,497 s (3,680 s in R3, which ran alone). The
  cluster's placed, clock-tree, routed and final databases, netlist and GDS are byte-identical to R3's
  (and so to C13's). Its global-route database is not: it is 40 bytes shorter and differs from
  byte 25,821,904 on, while the stage's log reads the same repairs and figures (times aside), and the
  routed database that follows is identical. The cause was not found. The timing views now state the slew limit: the
  abstract stage wrote ``max_transition : 320`` on 398 pin and bus groups in each corner.
- Hand-off views (``make handoff-pca_cluster``): written and checked, the manifest naming R4 and
  c061fea; 329 s. The Liberty check of 43a0edc, run afterwards on these views, passes (398 of 398
  groups state a ``max_transition``; mean delays 229.4, 291.4, 397.3 ps).
- ``signoff run signoff/pca_cluster.toml -j 3 --release``, beside the top's flow: **SIGNOFF PASS** with
  the release bars, 29 checks; every figure equals R3's but the RTL simulation's time: setup +1.1 ps at
  SS and hold +5.0 ps at FF in ``func``, IR 0.37%, 53.72 mW, mutants 26 of 30 and control 16 of 20;
  2,858 s.
- Own checks: scan shift of 12 chains and 6,495 flops (118 s), SLVT 0.6% and the clock report pass.

The top's half
~~~~~~~~~~~~~~

- Flow (``make gds-pca_top``, 14 threads, beside the cluster's sign-off), from 18:44 to 22:36 UTC.
  The place stage buffered the 48 cluster ``scan_out`` ports and its repair found 1,565 slew
  violations and inserted 5,058 buffers in 1,655 nets (R3: 1,507, 4,076 in 1,365), setup WNS +1.0 ps
  (R3 +0.1 ps); after the tree -3.7 ps (R3 -15.6 ps); the global-route stage found 669 slew violations
  in its first repair (R3: 958) and 54 in its second, inserted 915 hold buffers (R3: 971), and ended
  at +16.3 ps at SS with 0 overflow and 95,937 cells (R3: +20.1 ps, 94,766). Detailed route reached
  **0 violations** in 1 h 47 min (R3: 1 h 30 min; peak 34.9 GB). The Vt swap stage, on the extracted
  routed database, gave 40 cells their SLVT twins (setup +1.0 ps before, +7.7 ps after at SS; hold
  +2.0 ps over both corners); then the final stage and GDS. No ECO stage ran.
- The routed top (``pca_top_r4_route.png``, from R4's final database by ``flow/cells.tcl`` and
  ``scripts/layout_picture.py``):

  .. image:: pca_top_r4_route.png
     :width: 480

- ``signoff run signoff/pca_top.toml -j 12 --record``, from 22:37 UTC beside the top's views and own
  checks, 4,851 s. Slack passes (63 of 63 items: setup +7.7 ps at SS and hold +2.0 ps at FF in
  ``func`` and ``clusters_off``, setup +31.3 ps in ``scan_shift``), and so do ``gatesim`` (24 of 24),
  mutants, coverage, equiv, crossings, corners, grid, parasitics, macros, power, rtl, LVS, IR, routing,
  DRC (4,827 s), levels and goals. ``size`` is open under its pending row. ``electrical`` fails on slew
  again, so the run is not a pass: four pins over 320 ps at SS in every mode, none of them a cluster
  pin, so the 351 pins of S14 are cured:

  .. list-table::
     :header-rows: 1

     * - Pin
       - Slew at SS (ps)
       - Net
     * - ``wire1648/A``
       - 532.1
       - 202 um of M2 along the die's south edge, from ``port_buffer1197`` at x = 239 um to x = 38 um
     * - ``wire4836/A``
       - 500.8
       - 199 um of M2 and 16 um of M3 along the south edge, from ``wire4837`` at x = 38 um to x = 238 um
     * - ``wire1645/A``
       - 392.9
       - 200 um of M6 along the south edge, from ``port_buffer1200`` (a ``BUFx4f``) at x = 238 um to
         x = 38 um
     * - ``wire14477/A``
       - 326.2
       - 197 um of M6 along the south edge, from ``wire4588`` at x = 38 um to x = 239 um

  Two of the spans carry cluster scan outputs: ``scan_out[30]`` and ``scan_out[33]`` leave on the
  south edge at x = 28 to 29 um, while their drivers, the ``AND2x2`` gates of ``clamped_scan_out[0]``
  and ``[3]`` with ``scan_en``, and their port buffers stand at x = 239 um in the gap between the
  southern clusters. ``wire4836`` carries ``test_mode`` from its west port, and ``wire14477`` the net of
  the input buffer ``input375`` at x = 38 um, both into the gap. All four spans run below the south-west cluster, from the west flank to the spine: the top
  places no cell over a hardened block, so no buffer can stand between the block's two sides, and
  the 130 um wire limit (review X22) cannot split them. R3's ``wire3855/A`` was the same span. The
  cure must reach the cause: the port's pin and its logic at opposite ends of a cluster, or such a
  span's wire on a low-resistance layer. Neither was tried.

- The steps after the top's sign-off, as ``build/signoff/times.txt`` listed them: scan shift of the
  top, the SLVT share (11 s), the clock report (228 s), four-state (101 s), the power-off simulation
  on the final netlists (2,992 s) and flat timing (1,075 s) each ended with exit status 0, that is,
  passed. The top's hand-off views were written, but their step's status was not copied. The build
  folder, with the sign-off report, the checks' figures and the run's total time, was lost with the
  machine before they were copied into this record, so only the figures above stand.

Release 1.0 of both levels is not made: the top fails ``electrical`` on four slew pins and ``size``
stays open. The cluster of c061fea passes with the release bars. ``runs/signoff.csv`` takes R4's
figures, as the ``--record`` run wrote them.
