Fifth pass (T22, E3)
====================

This pass changed no RTL. It split the route stage so that detailed routing restarts from a database
of its own, fixed a make rule that reran the cluster's views, tried the ECO stage's partial reroute on
the routed cluster (E3), and routed the top of the current RTL (T22).

Route stage in two
------------------

``flow/global_route.tcl`` holds the route stage's first part (both global routes and the repairs on
them) and writes ``global_route.odb``; ``flow/route.tcl`` reads that database, whose nets carry their
guides, and runs fill and the detailed route. ``make global-route-LEVEL`` and ``make route-LEVEL``
reach each. The commands are those of the stage before, moved. The split came after C10 and T21, whose
global-route databases were written by the same commands; their hashes for the two new stages were
written by the Makefile's own formula over the moved scripts, so that make takes C10's routed cluster
and T21's global route as they stand. A clean checkout builds both stages from the start.

Views of the cluster
--------------------

Make reran the cluster's fast and typical timing sessions on every call, and with them every stage
that lists the views (noted and left open in the fourth pass). ``make -d`` showed the cause: the three
view rules shared one hash, and a rule that met the hash after another rule had remade it in the same
call was remade "due to: unknown reasons", though the hash's date and bytes had not changed. One recipe
now writes the four views, each corner in a session of its own, keyed on the LEF; the Liberty files
follow the LEF. ``make abstract-pca_cluster`` now runs nothing on an unchanged build, and the three
reruns before the fix wrote views byte-identical to C10's.

ECO stage (E3)
--------------

The stage now notes every cell's master and place and every net's pins before its repair, locks the
cells that the repair left as they were while the new and resized ones are legalized, and counts the
nets whose pins, cells or places changed. E3 ran a form of it that destroyed only those nets' wires,
by its own command with four threads on C10's routed cluster in a scratch folder: the repair resized
three cells for setup and added 38 hold buffers; 47 cells were legalized (at most 5.7 um) and 97 nets
changed, all of whose wires the repair had already removed (49,489 nets had wires before it, 49,435
after). The detailed route's first round nevertheless reached 1,662,186 violations and 21.7 GB, and
the router then stopped (exit 139) on broken nets that the repair had not touched:

.. code-block:: text

   eco: 47 new, resized or moved cells, 0 removed, 97 nets to route again, 0 of them had wires
   Completing 30% with 632558 violations.
   Completing 100% with 1662186 violations.
   Error: net2614 2 pin not visited #guides = 6
   Error: checkConnectivity break, net _00003_

This is E2's picture on T15 (1.6 million violations at 40% of the first round), now with every
unchanged cell locked, so the cause is not the legalizer's moves; it was not found. The stage
therefore destroys every signal wire after the repair and routes all nets again from their guides, the
form that the tool traps note gives as reliable, at the cost of a full detailed route. The final
stage of the top takes the routed database (``FINAL_SOURCE_pca_top = eco`` on make's command line
takes the ECO stage's instead). A trial with fill placed after the detailed route, as in the tool
traps note's round (E3b, one thread, 10 GB of address space so that it could not take memory from
T22), stopped in its first round at 10% with 0 violations on that cap ("Error: out of memory", exit
134), so it decides nothing.

E3's memory cost a top run. It ran beside T22's first attempt (T22a, detailed route at eight threads
from T21's global-route database), whose process the kernel killed for memory at 40% of its second
round after 2 h 18 min (31.5 GB resident):

.. code-block:: text

   Out of memory: Killed process 21289 (openroad.bin) total-vm:32354288kB, anon-rss:31482360kB

T22a's first round had ended at 31,070 violations in 70.5 minutes (T21: 31,319 in 81.5 with a CI run
beside it), and its second stood at 20,471 at 40% after 33 minutes.

Top (T22)
---------

T22 is T21 carried to its end: the route stage's detailed route (``flow/route.tcl``) from T21's
global-route database, by the stage's own command (``DESIGN=pca_top openroad -threads 14 -exit
flow/route.tcl``, as make runs it, at fourteen threads so that it would end within the session), then
``make final-pca_top gds-pca_top THREADS=8``. The router's rounds came out as T22a's at eight threads
(31,070 after the first), so the thread count did not change its course. Five rounds took it to 0
violations in 2 h 15 min, with a peak of 34.2 GB (T15: six rounds, 31,525 to 0, in 74 minutes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31070.    00:45:00
   [INFO DRT-0199]   Number of violations = 4887.     00:48:15
   [INFO DRT-0199]   Number of violations = 3949.     00:24:43
   [INFO DRT-0199]   Number of violations = 113.      00:14:41
   [INFO DRT-0199]   Number of violations = 0.        00:02:42
   detailed route violations: 0

Most of the first round's violations were M2 end-of-line keep-outs (9,198) and M2 shorts (2,174), as in
T13 and T15. The stage's report after the route, on placement estimates, reads WNS -42.8 ps at SS; the
sign-off run below extracts the routed wires. The routed database has 329,558 instances with fill, and
SLVT 0.8% of the standard cells.

.. image:: pca_top_t22_route.png
   :width: 480

The picture is T22's final database (``flow/cells.tcl`` and ``scripts/layout_picture.py``): the four
clusters in two rows, the spine between them with the top's SRAMs, and the two flanks.

Sign-off of T22 (T22S)
----------------------

``signoff run signoff/pca_top.toml -j 14 --record`` on T22's layout, with C10's views and run:

.. code-block:: text

   OPEN  size         1 of 2 items passed
   OPEN  gatesim      2 of 24 items passed
   OPEN  electrical   0 of 19 items passed
   OPEN  slack        54 of 63 items passed
   FAIL  clocks       24 of 25 items passed     (only: nothing fails under the pending row)
   FAIL  ir           3 of 4 items passed       (only: nothing fails under the pending row)
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 5331 s
   FAIL  levels       0 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL pca_top (not signed off): 22 passed; failed: ir, clocks, levels; open: gatesim, size,
   slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- Slack: setup -63.7 ps at SS in ``func`` and ``clusters_off``, from ``u_dispatch.list_taken[0]_reg``
  to a lane record through a string of BUFx2 fanout stages and an SLVT NAND2x1 that drives 32.9 fF at
  a 367 ps slew (265 endpoints, -3.52 ns in all); ``scan_shift`` -13.4 ps (``rst_n`` to
  ``pe_b_valid_reg``). Hold -13.4 ps at FF and -2.0 ps at TT on three ``m_axi_rdata`` inputs into the R
  slice, whose register is clocked 70 ps after the reference register that the input budget counts
  from. ``runs/pca_top_t22_paths.txt`` holds both paths. (T15S: setup -53.4 ps, hold -0.02 ps.)
- Electrical: 270 pins over the slew limit at SS, led by the fetch pair stages' data inverters, each of
  which drives both clusters of its pair (worst 464.3 ps); one or two pins over the capacitance limit
  (93.75 fF against 92.16 fF). The clamp enables, which led T15S (811 ps), are gone from the list.
- Clocks pass: clock slew and port skew, which failed in T15S, are within their limits. The check fails
  only because the pending row ``pca_top:clocks`` still stood; the row is removed.
- IR: in T22S the clusters counted with no power, because make had streamed the cluster's GDS again
  after C10's sign-off run (the same layout, new bytes in its header; see below), so that run no
  longer matched the GDS. With C10's GDS put back (the copy in a probe folder has the sha256 that C10's
  report names), ``signoff run --only power,ir,levels --out build/signoff/pca_top_ir`` counted each
  cluster at 53.72 mW and read VDD 1.58%, VDDS 1.86% and VSS 1.74% against 2.0% (T15S: 2.20%, 3.84%,
  5.29%). Nothing fails under the ir row, which is removed. Summed with the cluster's 0.37% at 1.25 x
  peak: VDD 1.98% and VDDS 2.79% against 3%.
- gatesim: 2 of 24 items pass. The runs that start every register at one, and the third random draw,
  stop 191 to 639 ns into the test, after reset, on the clusters' credit checks (``pca_cluster_intake.sv``
  line 163 on the final netlist, ``pca_cluster_writeback.sv`` line 318 on the synthesized one): a credit
  arrives while the cluster's credits are full. The first and second random draws pass. T15S stopped at
  0 ns in every run, before reset; the arming at the first reset cured that. The cause of the spurious
  credit was not found in this pass; it is listed as a possible fault after power-up.
- Size stays open (72,757 cells against 54,000).
- DRC passes on the redrawn grid and the routed top (3 of 3 items, 5,331 s), as do LVS, routing and the
  goals. ``levels`` failed in T22S for the cluster's GDS (below); with C10's GDS put back it passes in
  the partial run. ``--record`` wrote T22S's 22 figures to ``runs/signoff.csv``; its ``power_mw``
  (104.8 mW) leaves out the clusters for the same reason, and the partial run reads 319.64 mW.

The cluster's GDS. ``make final-pca_top gds-pca_top`` ran the cluster's final stage and GDS again,
though nothing they read had changed: the same make behaviour as the cluster's views (a rule that meets
a hash which another rule of the same call has remade is remade, "unknown reasons"), here through the
final stage's three outputs. The final stage wrote the same database (the views' hash did not change),
but the new GDS differs in its header's dates. It is not fixed in this pass; until it is, a level's GDS
must be checked against its sign-off run before the top's run.

Own checks on T22:

- Scan shift passes on the final netlists of T22 and C10 (S10): 78 chains, 17,356 flops of the top and
  6,495 in each cluster, 604 s.
- Power-off passes on the final netlists of T22 and C10 (P10): no top output or stream bit unknown at
  10,153 output checks and 5,113 stream beats, 762 cycles with ``VDDS`` down, and the 256-point frame
  after restore and reset right in every beat; 1,774 s of simulation.
- The top's hand-off views were written from T22 and checked (H2, ``make handoff-pca_top
  HANDOFF_FROM=existing HANDOFF_RUN_pca_top=T22``); the manifest names T22 and commit 6dc1342 with the
  working tree's document changes.
- Flat timing fails on T22S's and C10's sign-off folders (F4, ``make -j3 flat-timing``): setup -63.7 ps
  at SS in ``func`` and ``clusters_off`` (the top's own dispatcher path) and -13.4 ps in ``scan_shift``;
  hold -12.9 ps at FF in ``clusters_off`` and -1.0 ps at FF in ``func`` and ``scan_shift``; every other
  session corner meets (func SS hold +8.6 ps). No path into or out of the clusters leads.
- SLVT share and the clock report were not run on T22 in this pass.

Not run
-------

- The ECO stage on T22 (a full detailed route after the repair, about 2 h 15 min at fourteen threads),
  and with it a sign-off run of a repaired top.
- ``make signoff`` at both levels from a clean checkout.
- SLVT share and clock report on T22.
