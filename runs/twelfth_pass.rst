Twelfth pass (R5)
=================

This pass changed no RTL. It moved the top's test pins to cure the four slew misses of R4 at their
cause (review X23), and ran ``make signoff`` of both levels again (R5).

Cause
-----

R4's four failing pins each end a net of about 200 um in the die's 2.16 um margin below the south-west
cluster, between the west flank (x = 38 um) and the channel between the southern clusters
(x = 239 um). The margin has no rows, so no repeater can stand on such a net, and its own RC sets the
slew (``runs/eleventh_pass.rst``). All four nets join the test pins, which stood on the south edge of
the west flank (x 2.3 to 39.9 um), to cells in the channel: the clamps and port buffers of the
south-west cluster's ``scan_out`` pins, which are the east end of that cluster's pin row, and the
``test_mode`` and ``scan_in`` gates of the south-east cluster, whose pin row starts at the channel.
Placement sees the cluster as no obstacle to wire length, so it set those cells low in the channel,
from where the margin is the shorter way to the pins.

Change
------

The test pins (``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``, 158 pins) stand on the west edge
of the south-west flank, on M4 and M6, in the 40 um below the spine (y 60.6 to 100.3 um, just below
the stream's input pins). Between a pin there and a cell in the channel, the way along the spine is
the shorter one whenever the heights of the pin and the cell add up to more than that of the spine's
lower edge (100.4 um), which holds for a cell anywhere between the pins' height and the clusters' pin
rows. The spine has rows, so the 130 um wire limit (review X22) can split those nets. The change is in ``flow/pca_top.tcl`` (the pin sides) and
``flow/pca_top_floorplan.tcl``; the cluster's inputs are unchanged, so its stages are not rebuilt.

Release run (R5)
----------------

.. code-block:: sh

   make signoff SIGNOFF_FLAGS_pca_cluster=--release SIGNOFF_FLAGS_pca_top=--record \
     HANDOFF_RUN_pca_cluster=R5 HANDOFF_RUN_pca_top=R5

This ran in a clean clone with ``build`` linked to an empty folder. The clone was made at eddc76a, and
its first phase (``make -j2 abstract-pca_cluster gds-pca_cluster synth-pca_top``) built the cluster
from synthesis to its views and GDS in 34 min. The clone then moved to 2166ebf, whose cluster inputs
are the same bytes, and ``make signoff`` ran from 03:35 UTC: it found the cluster's stages up to date
and synthesized the top again, since its settings had changed. The machine ran this flow about twice
as fast as the one of R4 (the top's detailed route 55 min against 1 h 47 min).

The cluster
~~~~~~~~~~~

``signoff run signoff/pca_cluster.toml -j 3 --release``: **SIGNOFF PASS** with the release bars, 29
checks, 1,633 s. Its figures equal R4's: setup +1.1 ps at SS and hold +5.0 ps at FF, 53.72 mW. Its
views (165 s), scan shift (41 s), SLVT share (3 s) and clock report (55 s) exit 0.

The top
~~~~~~~

The flow (``make gds-pca_top``, 14 threads) took 7,362 s:

.. list-table::
   :header-rows: 1

   * - Stage
     - R5
     - R4
   * - place: slew repair
     - 1,519 violations, 4,819 buffers in 1,611 nets
     - 1,565, 5,058 in 1,655
   * - place: setup at SS
     - -11.3 ps (``m_axi_arready`` to ``m_axi_arprot[0]_reg``)
     - +1.0 ps
   * - clock tree: setup at SS
     - -38.7 ps after 6,064 hold buffers (-15.5 ps before them)
     - -3.7 ps
   * - global route
     - +17.8 ps, 0 overflow, 96,187 cells, 649 and 64 slew violations, 1,005 hold buffers
     - +16.3 ps, 0 overflow, 95,937 cells, 669 and 54, 915
   * - detailed route
     - 0 violations, 55 min, peak 33.8 GB
     - 0 violations, 1 h 47 min, 34.9 GB
   * - Vt swap on the extracted wires
     - -6.9 ps to +8.0 ps with 70 SLVT cells, hold +2.6 ps
     - +1.0 ps to +7.7 ps with 40, hold +2.0 ps

No signal wire lies in the margin now. A scan of R5's final DEF for horizontal wires over 20 um in the
die's margin beside the clusters finds none (the same scan flags a planted net of that kind), and the
global routes held no guide in the edge row of gcells over the clusters but ``rst_n``'s at its pin.

``signoff run signoff/pca_top.toml -j 12 --record``, from 05:38 UTC: the four slew pins of R4 are
gone, but two new misses appeared on the routed wires, and ``size`` is open as before.

- ``electrical`` fails on four pins at SS in every mode, all on one net: ``g_boundary[3].clamp_enable/A``
  388.3 ps, ``g_boundary[2].clamp_enable/A`` 378.1 ps, ``load_slew4028/A`` 378.1 ps and the driver's
  output ``_075325_/Y`` 378.0 ps. The driver is an ``INVx1`` of ``test_mode``, which synthesis shares
  between the clamp enables of the two northern clusters (``isolate && !test_mode``). It stands at
  (272.1, 211.7) um in the spine, and its loads are the enable gates at x = 241.1 and 366.3 um and one
  repair buffer beside it: 26.9 fF of wire, 30 fF in all.
- ``slack`` fails on hold at FF by 0.28 ps, on one endpoint in each mode: ``scan_in[28]`` to
  ``rd0_r_data[25]_reg/SI``. The swap stage, on the flow's own extraction, read +2.6 ps over both
  corners.

- ``clocks`` fails on the port registers' spread at SS in ``func`` and ``clusters_off``: 20 of 1,317
  port registers of ``clk`` arrive more than 44.4 ps after the mean, worst
  ``u_axi.u_read.u_r_slice.entries[5]_reg/CLK`` at 503.5 ps against a mean of 455.4 ps (48.1 ps). All
  20 are in the R channel's slice in the north-west flank. The tree stage had hung port registers
  later than 30 ps one buffer earlier on placement estimates, and the routed tree added the rest.
- Passed: lock, placement, structure, bench, design, equiv, crossings, coverage, ``gatesim`` (24 of
  24), grid, parasitics, corners, mutants, power, LVS, macros, rtl, IR, exceptions, constrained and
  sdc. The run was stopped at 2,652 s, with DRC and routing still going, to free memory and cores for
  the ECO run that followed, so it has no verdict line.
- The top's views (763 s), scan shift (406 s), SLVT share (6 s), clock report (142 s) and four-state
  (23 s) exited 0. The power-off simulation on the final netlists and flat timing were stopped with
  the run.

The three misses are all on the routed wires, so the fix is a repair on the routed database, which is
what the ECO stage is for:

- The top's chain takes the ECO stage again (1b3a682): route, ECO, Vt swap, final.
- The ECO stage hangs every port register that the routed tree leaves more than 38 ps after the mean
  one buffer earlier, as the tree stage does on estimates (acf84ab). The limit sits 6 ps under
  sign-off's, since the flow's extraction read R5's worst register 3.9 ps later than sign-off did
  (52.0 ps against 48.1 ps), and above the tree stage's 30 ps, since an earlier clock takes its
  difference from the register's input budget. On R5's routed database the step found 22 registers
  over the limit (20 in the R slice, two in the distance array) and gave them four leaves of their own.

A first ECO run was killed by the kernel's out-of-memory handler at the start of its detailed route,
while R5's sign-off, the cluster's sign-off and a probe session on R5's database held the rest of the
memory. It had buffered 7 nets for slew, resized 7 cells and repaired 95 hold endpoints (worst
-0.32 ps before, on ``rd0_r_data[25]_reg/SI``).

Release run (R6)
----------------

.. code-block:: sh

   make signoff SIGNOFF_FLAGS_pca_cluster=--release SIGNOFF_FLAGS_pca_top=--record \
     HANDOFF_RUN_pca_cluster=R6 HANDOFF_RUN_pca_top=R6

This ran at acf84ab in a clean clone whose build folder started as a copy of R5's. Every stage keeps
the hash of its inputs, so make rebuilt only what the new commits changed: the top's chain from the ECO
stage on, the GDS of both levels, and every hand-off view, sign-off run and own check. The commits
after acf84ab change documents and comments only.

- The cluster: **SIGNOFF PASS** with the release bars, 29 checks, 1,943 s at 3 jobs, figures as R5's.
  Views, scan shift, SLVT share and clock report exit 0.
- The ECO stage on R5's routed database: the port register step found 22 registers over 38 ps after
  the mean of 485.9 ps (worst 52.0 ps) and gave them four leaves of their own. Setup at SS then read
  -15.2 ps on the R slice, whose capture clock came earlier, and the repair took it to +5.9 ps with 10
  Vt swaps and one upsize. The slew repair found 5 violations and buffered 7 nets, and hold repair put
  in 88 buffers (worst -27.2 ps before, on ``u_axi.u_read.u_r_slice.read_index_reg/SI``, launched by
  the moved registers). 112 cells were new, resized or moved; the detailed route of every signal net
  ended at 0 violations in 1 h 01 min (peak 37.6 GB).
- The Vt swap stage on the extracted wires: +0.7 ps to +13.3 ps at SS with 36 SLVT cells, hold +9.2 ps
  over both corners. The top's flow took 4,692 s.

``signoff run signoff/pca_top.toml -j 12 --record``, from 07:45 UTC, 2,608 s: **SIGNOFF OPEN**, 27
checks pass, ``size`` and ``electrical`` open under their pending rows:

.. code-block:: text

   SIGNOFF OPEN pca_top (not signed off): 27 passed; open: size, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - R6
     - R5
   * - slack
     - passes 63 of 63: setup +13.3 ps at SS and hold +9.2 ps at FF in ``func`` and ``clusters_off``,
       setup +15.7 ps in ``scan_shift``
     - hold -0.28 ps at FF on ``scan_in[28]``
   * - clocks
     - passes 24 of 24, port registers at most 42.7 ps from the mean (limit 44.4 ps)
     - 20 port registers up to 48.1 ps after the mean
   * - electrical
     - open under its pending row: the same net, 388.1 ps
     - 388.3 ps
   * - size
     - open under its pending row
     - open

DRC (0 violations on 324 of the die's 1,617 windows), LVS, routing, IR (1.86%), power (319.96 mW),
gatesim (24 of 24), mutants (27 of 30, control 17 of 20), coverage, equiv, crossings, corners, grid,
parasitics, macros, rtl, exceptions, constrained, sdc, levels and goals pass as well. The top's views
(717 s), scan shift (304 s), SLVT share (7 s), clock report (119 s), four-state (28 s) and the
power-off simulation on the final netlists of both levels (1,053 s) exit 0. ``runs/signoff.csv``
takes R6's figures, as the ``--record`` run wrote them. The port skew passes with 1.7 ps to spare.
Flat timing on both final netlists (562 s) passes in every mode: setup +1.1 ps at SS inside the
clusters in ``func``, hold +5.0 ps at FF. The whole run took 2 h 11 min. Report excerpts are in
``pca_top_r6_signoff.txt``.

The ECO stage did not reach the clamp enable net. Its slew repairs run under the functional and scan
shift constraints, which hold ``test_mode`` at 0 and 1, so the timer gives that net no transition and
no slew, while sign-off judges it in every mode. The ECO stage's hold repair already runs with
``scan_en`` and ``test_mode`` free; its slew repair needs the same. That change was not run, since
another ECO and sign-off would not have finished in this pass, and a committed stage that no run has
built would not rebuild R6's database.

The routed top of R6 (``pca_top_r6_route.png``, from its final database by ``flow/cells.tcl`` and
``scripts/layout_picture.py``):

.. image:: pca_top_r6_route.png
   :width: 480

Left open
---------

- The ECO stage's slew repair with ``scan_en`` and ``test_mode`` free (the last electrical miss).
- The ECO stage's clock leaf procedures repeat those of the tree stage (``flow/cts.tcl``). One shared
  file would change the tree stage's inputs and rebuild both levels from the clock tree on, so they
  stay apart until the next full rebuild.
