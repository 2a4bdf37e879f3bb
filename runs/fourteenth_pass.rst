Fourteenth pass (R9)
====================

This pass changed no RTL and no constraints. It mended the tree stage's port register step, which had
made the R channel's slice later in R8 (review X28), and laid the top out again on the RTL and
constraints of the thirteenth pass (R9).

Cause
-----

The R channel's slice (``u_axi.u_read.u_r_slice``, 266 port registers and the slice's counters) stands
at the die's north-west corner, near (20 to 36, 294 to 316) um, next to the R channel's pins. The
register tree's highest nodes in that corner stand near y = 219 um, about 90 um below the slice:
``clkbuf_5_10_0_clk_regs`` at (70.8, 219.0) um, its level-7 children at (38 to 91, 217 to 220) um.
The tree builder's leaves for the slice hang on those level-7 nodes, one of them through a long-wire
buffer. Timed one corner at a time on R8's and K12's tree databases (placement estimates, the flow's
clock wire estimate), the slice's registers came 57.5 to 120.2 ps after the registers' mean at SS and
63.1 to 99.0 ps at FF in R8, 57.7 to 91.5 and 63.3 to 73.2 ps in K12, and 32.2 to 66.1 and 37.5 to
51.9 ps in R7. The slice's input paths then need hold delay at FF for that lateness plus the 5% early
and late derates, and the ``m_axi_rvalid`` path, which fans out through the slice's load enable to
every entry, took hold buffers on its shared trunk. In R8 that path set the tree stage's setup at
-210.5 ps.

The step hung each late leaf, with a leaf buffer of its own, on the input net of the leaf's node. In R8
twelve leaves went onto a level-7 net whose driver stood about 150 um away, and each of them came out
33 to 35 ps later. The step did not weigh the wire to the node it chose, nor the load that many moved
leaves add to one net, and a long-wire buffer counted as a node.

Change
------

``flow/cts.tcl``, PORT REGISTERS (the top alone sets port targets; the cluster's tree stage rebuilt to
a byte-identical database, so its layout stands):

- Long-wire buffers (``wire*``) count as wire, not as tree nodes.
- Every leaf that a round moves onto one net shares one branch buffer (the tree's root buffer,
  ``BUFx12``) at the centre of its registers, so the net takes one load, and each leaf keeps a leaf
  buffer of its own on the branch.
- Each move is timed once all of the round's moves are made, and a move that left its registers no
  earlier is undone and not tried again.
- Registers still over the target climb one node further in the next round, up to three rounds
  (``port_skew_rounds``).
- Leaves and branches that the moves leave without loads are removed.

Probe K13, the same rounds with a leaf of its own on the node's input net for each moved group and no
shared branch (a clean clone with R8's placement, 14 threads): all 30 of the slice's leaves went onto
``clknet_5_10_0_clk_regs``, each came out 2.0 to 24.3 ps later, all were undone, and setup at SS after
hold repair read -116.6 ps.

Release run (R9)
----------------

.. code-block:: sh

   make signoff SIGNOFF_FLAGS_pca_cluster=--release SIGNOFF_FLAGS_pca_top=--record \
     HANDOFF_RUN_pca_cluster=R9 HANDOFF_RUN_pca_top=R9

R9 ran at f727c6f in a clean clone whose build folder started with R8's cluster build and R8's top
build up to placement (same inputs, content hashes unchanged). The top's tree stage ran first in the
same clone (``make cts-pca_top``, which also rebuilt the cluster's tree stage to the same bytes), from
00:36 UTC; ``make signoff`` followed from 00:55 UTC and took the stages on from the global route.

Tree stage. Round 1 moved 30 leaves of the slice (267 registers, 80.7 to 100.6 ps after the mean)
onto one branch on ``clknet_5_10_0_clk_regs``, each 8.9 to 28.6 ps earlier. Round 2 moved them onto a
branch on ``clknet_4_5_0_clk_regs`` (24.6 ps earlier each), and six other leaves' moves (the slice's
counters and ``m_axi_rready``) came out 19.5 to 22.7 ps later and were undone. Round 3 moved the 30
onto a branch on ``clknet_3_2_0_clk_regs`` (9.8 ps earlier each), and one other leaf's move, onto a
branch on ``clknet_5_11_0_clk_regs``, came out 13.1 ps later and was undone. Timed one corner at a time on the
tree database, the slice's registers stand -9.8 to 57.3 ps from the mean at SS and -6.9 to 41.6 ps at
FF (2 over 44.4 ps at SS, none at FF); over all 1,320 port registers of ``clk``, 19 stand over
44.4 ps at SS and 7 at FF, at most 65.4 ps (``g_coordinate[0]`` of the distance array and the six
undone leaves). R7's tree had 89 over at SS and 256 at FF. The ECO stage hangs port registers over
38 ps on the routed wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - R9 (f727c6f)
     - R8 (227d12a)
     - R7 (8c9b477)
   * - place: setup at SS
     - R8's placement
     - -21.2 ps
     - +0.7 ps
   * - clock tree: setup at SS
     - -34.6 ps before hold repair, -49.0 ps after its 5,784 buffers
     - -31.3 ps before, -210.5 ps after 6,274 buffers
     - -1.3 ps before, -37.0 ps after 5,892 buffers
   * - global route
     - 0 overflow; hold -4.3 ps at FF after the first repair round (1,325 buffers, from -79.8 ps);
       setup +19.9 ps at SS, 96,399 cells
     - hold -58.9 ps at FF after the first round (1,353 buffers, from -139.4 ps); setup +19.8 ps
     - stopped

The cluster's half finished beside the top's flow: its views (331 s), then ``signoff run
signoff/pca_cluster.toml -j 3 --release``, **SIGNOFF PASS** with the release bars, 29 checks,
3,199 s, and its scan shift (111 s), SLVT share (9 s) and clock report (101 s), all exit 0.

Top chain. The route stage took 2 h 30 min (detailed route 2 h 19 min on 14 threads, 30,521
violations after the first pass, 0 at the end), and the ECO stage, which routes every signal net again,
would have taken about as long again before sign-off could start in this pass. So ``make signoff`` was
stopped as its ECO stage began (04:36 UTC), and the top went on by the route, Vt swap and final chain
that ``SWAP_SOURCE_pca_top=route`` names:

.. code-block:: sh

   make signoff-pca_top SWAP_SOURCE_pca_top=route SIGNOFF_FLAGS_pca_top=--record \
     HANDOFF_RUN_pca_top=R9 THREADS=12

- Detailed route: 0 violations; setup -43.1 ps at SS on the stage's own estimate.
- Vt swap: -16.1 ps on its extraction before, 3 cells to SLVT, -12.5 ps after (worst
  ``u_axi.u_read.u_ar_slice.held_data[42]_reg/D``, from ``m_axi_arready``), hold +1.6 ps over both
  corners; 1.3% SLVT.
- Views and hand-off (``make handoff-pca_top bumps-pca_top``): 1,573 s, exit 0.

Sign-off of the top (``signoff run signoff/pca_top.toml -j 12 --record``, 5,339 s): **SIGNOFF FAIL**,
26 checks passed, ``clocks`` and ``electrical`` failed, ``size`` open:

- Pass: lock, placement, structure, design, bench (16 of 16), equiv, crossings (13 of 13), coverage,
  grid, macros, gatesim (24 of 24), parasitics, slack (60 of 60: setup +5.0 ps at SS on
  ``u_ar_slice.held_data[42]``, hold +0.3 ps at FF on ``u_r_slice.entries[225]``, in every mode),
  corners, power (322.6 mW), mutants, lvs, rtl, ir, exceptions, constrained, sdc, routing, drc,
  levels, goals. ``record`` wrote its 22 figures to ``runs/signoff.csv`` (the top's rows now R9's).
- Open: size (72,737 cells against 54,000).
- Fail: ``electrical``, on its pending row alone: nothing fails under it (worst slew 291.6 ps at SS in
  every mode, on ``_093417_/B``), so the row is removed. ``clocks``: 17 of 1,315 port registers of
  ``clk`` stand over 44.4 ps after the mean at SS (worst
  ``u_point_engine.u_distance_array.coordinate_address[0][4]_reg``, 60.8 ps) and 5 at TT (47.5 ps),
  in ``func`` and ``clusters_off``. They are the distance array's coordinate registers and the
  registers whose moves the tree stage undid; the ECO stage, which this chain leaves out, hangs port
  registers over 38 ps on the routed wires, as it cured R5's 20 in R6.
- Not finished when this record was committed: the top's own checks on its netlists (scan shift,
  SLVT share, clock report, four-state, power-off, flat timing).

The routed top of R9 (``pca_top_r9_route.png``, from its final database by ``flow/cells.tcl`` and
``scripts/layout_picture.py``):

.. image:: pca_top_r9_route.png
   :width: 480

Left open
---------

- The top's chain with its ECO stage on R9's routed database (``make eco-pca_top``, then the swap and
  final stages and sign-off), which should take the 17 late port registers under the limit.
- The ECO stage's clock leaf procedures still repeat the tree stage's older form (one leaf each, no
  undo, long-wire buffers counted as nodes).
- The top's worst setup path runs from ``m_axi_arready`` through three long-wire buffers into the AR
  slice, whose register is clocked at 425.6 ps (early) against 517.5 ps (late) at the budgets'
  reference in the Vt swap stage's report; why the slice is clocked that early was not traced.
