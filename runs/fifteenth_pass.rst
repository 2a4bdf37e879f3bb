Fifteenth pass (R10)
====================

This pass changed no RTL and no constraints. It took R9's routed top through the ECO stage, mended the
ECO stage's slew repair and the Vt swap stage's port budgets, and signed the result off as R10. It also
recorded the throughput probe B11 behind the interface note's job lengths (review X29).

ECO stage
---------

R6's sign-off failed ``electrical`` on the ``INVx1`` of ``test_mode`` that drives the clamp enables of
the two northern clusters (388.1 ps against 320 ps). The ECO stage repaired slew under the functional
and scan shift constraints, which hold ``test_mode`` at 0 and 1, so the timer gave that net no
transition. The stage now repairs slew and capacitance once more with ``scan_en`` and ``test_mode``
free, ahead of hold repair (8bc1428). In R10 that repair found one slew violation and added no cell,
and sign-off found no pin over a slew or capacitance limit.

``make eco-pca_top`` on R9's routed database (8bc1428, 14 threads), from 08:39 UTC to 10:58 UTC:

- Setup -16.1 ps at SS on the stage's extraction before the repair.
- Port registers: 22 registers of ``clk`` stood 41.5 to 63.7 ps after the registers' mean of
  500.6 ps (the distance array's coordinate registers, the R channel's reader and slice, two dispatcher
  slots). Their 11 leaves went one node earlier, six onto ``clknet_5_10_0_clk_regs``, four onto
  ``clknet_5_8_0_clk_regs`` and one onto ``clknet_5_11_0_clk_regs``.
- Repair: 6 buffers for slew and long wires, then 1 buffer and 20 resized cells for setup under
  ``func``, 3 buffers under ``scan_shift``, none with both test pins free, and 140 hold buffers (worst
  -23.2 ps before, at an SRAM address pin).
- Every signal net routed again: 0 violations in 1 h 58 min (30,683 after the first pass).
- Setup -8.1 ps at SS on the stage's own extraction afterwards.

First sign-off
--------------

The Vt swap stage of 8bc1428 read -24.4 ps, swapped 18 cells and left -24.4 ps, all on paths from
``m_axi_arready`` into the AR slice. The final stage, the views and the hand-off followed (1,506 s),
then ``signoff run signoff/pca_top.toml -j 12 --record``. It was stopped at 2,855 s, once every
check but ``ir``, ``lvs``, ``routing`` and ``drc`` had reported, because ``slack`` had failed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1287 s
   FAIL  slack        56 of 60 items passed, 1300 s
           fail setup/func/SS: -0.002343 ns (at least 0), m_axi_arready to u_axi.u_read.u_ar_slice.held_data[38]_reg/D; 3 of 36385 endpoints miss, by 0.006706 ns in all
           fail output_setup/func/SS: -0.00692 ns (at least 0), m_axi_arcache[1]_reg/QN to m_axi_arcache[1]; 2 of 554 endpoints miss, by 0.007071 ns in all
   PASS  clocks       24 of 24 items passed, 2850 s

``clocks`` passed: the ECO stage's port register step took the 17 late registers of R9 under the limit.
The other 20 checks that reported passed too (bench, gatesim 24 of 24, crossings, mutants, coverage,
equiv, power and the rest). Scan shift, SLVT share, clock report, four-state and the power-off
simulation passed on that netlist as well. Those results belong to a database that R10 replaced.

Vt swap stage
-------------

The constraints' port budgets count from the register nearest the mean clock arrival, which the SDC
measures when it is read. The Vt swap stage read its constraints before the routed parasitics, so the
reference was chosen on arrivals without wires. On R10's ECO database it stood about 80 ps after the
registers' mean. The stage read the output path of ``m_axi_arcache[1]`` at +115.1 ps and the AR slice's
input path at -24.4 ps, against -6.9 ps and -2.3 ps at sign-off. The output path's cells were never
swapped, and the input path's cells were all SLVT already.

The stage now reads its constraints again after the parasitics (b01eb72). What still misses then starts
at ``m_axi_arready`` (160 ps of long-wire buffers to the slice) and ends on AR slice registers clocked
about 97 ps before the reference. A new step gives those registers their SLVT twins, and, for paths
from an input port, gives their leaf buffers the RVT twins, which clock them about 8 ps later. The step
is undone if the worst setup slack does not rise or hold goes below zero.

.. list-table::
   :header-rows: 1

   * - On R10's ECO database (flow extraction, SS)
     - Worst setup
     - Cells
   * - swap of 8bc1428 (reference chosen before the wires)
     - -24.4 ps before and after
     - 18 to SLVT
   * - reference chosen on the wires, before the swap
     - -8.3 ps
     -
   * - after the data cells' swap
     - -0.9 ps
     - 31 to SLVT
   * - after the capture-side step
     - +5.1 ps, hold +1.3 ps over both corners
     - 21 (registers to SLVT, leaves to RVT)

Release run (R10)
-----------------

The chain ran again from the Vt swap stage at b01eb72, in a clean clone whose build folder started as
a copy of the first chain's (the cluster's build and R9 sign-off, the top's build through the ECO
stage). Make rebuilt the swap, final and view stages, whose inputs had changed, and nothing before
them:

.. code-block:: sh

   make handoff-pca_top bumps-pca_top HANDOFF_RUN_pca_top=R10
   signoff run signoff/pca_top.toml -j 12 --record
   make scan-shift-pca_top slvt-pca_top clock-report-pca_top four-state power-off-netlist THREADS=2
   make flat-timing

- Vt swap: -8.3 ps before, 31 data cells and 21 capture-side cells (the AR slice's registers to SLVT,
  their leaves to RVT), +5.1 ps after, hold +1.3 ps over both corners. The swap, final stage, views and
  hand-off took 1,703 s.
- Sign-off (5,382 s): **SIGNOFF OPEN**, 28 checks passed and ``size`` open. Slack passes in every mode
  (setup +3.6 ps at SS on ``u_ar_slice.held_data[34]``, hold +1.3 ps at FF on a scan input of the
  distance array), clocks 24 of 24 (port registers at most 38.3 ps after the mean at SS), electrical
  (worst slew 271 ps at SS), crossings 13 of 13, gatesim 24 of 24, bench 16 of 16, mutants 26 of 30 and
  17 of 20, equiv, LVS, IR (``VDDS`` 1.88%), DRC (258 rules), routing and goals. ``record`` wrote the
  top's figures to ``runs/signoff.csv``.
- Own checks on R10's netlists, beside the sign-off run: scan shift of 78 chains (17,365 of the top's
  scan flops and 6,495 in each cluster, 413 s), SLVT share 1.4% (1,315 of 96,560 logic cells), clock
  report (the clusters' clock pins -6.3 to +22.7 ps from their targets at SS), four-state (45 s) and
  the power-off simulation on both final netlists (1,891 s) pass. Flat timing, after the sign-off run:
  every mode passes (setup +1.1 ps at SS in ``func``, inside the clusters, and +5.1 ps in
  ``clusters_off``; hold +1.3 ps at FF), 934 s.

.. list-table::
   :header-rows: 1

   * - Top
     - R9 (no ECO stage)
     - R10
   * - Setup at SS, sign-off
     - +5.0 ps
     - +3.6 ps
   * - Hold at FF, sign-off
     - +0.3 ps
     - +1.3 ps
   * - Port registers of ``clk`` over 44.4 ps after the mean at SS
     - 17 (worst 60.8 ps)
     - none (worst 38.3 ps)
   * - Worst slew at SS
     - 291.6 ps
     - 271 ps
   * - Placed cells
     - 96,399
     - 96,560
   * - Power
     - 322.6 mW
     - 322.7 mW
   * - Verdict
     - ``SIGNOFF FAIL``, 26 passed
     - ``SIGNOFF OPEN``, 28 passed, ``size`` open

R9's own checks, which had not finished when its record was committed, ended as follows: scan shift,
SLVT share, clock report and four-state passed, and the power-off simulation and flat timing were
stopped before they finished. R10 replaces R9's layout.

The routed top of R10 (``pca_top_r10_route.png``, from its final database by ``flow/cells.tcl`` and
``scripts/layout_picture.py``):

.. image:: pca_top_r10_route.png
   :width: 480

Throughput probe (B11)
----------------------

The interface note's throughput figures now state the job length from which they hold (88 centroids at
C_in 32, C_out 64 and K 32), from the start's length in the RTL (768 cycles) and the overhead that B11
measured (936 to 1,230 cycles). B11 also showed lists of 1 or 3 real neighbors at about 65% of their
write-back bound and lists of 7 short of 86.4 MACs a cycle in jobs of up to 128 centroids. The cause
is the dispatcher's cluster choice, which ties on a backlog of 0 and waits on a busy lane (review X29).
A one-line change in ``pca_dispatch`` mended it in B11's patched copy, and the RTL keeps its choice,
because the change needs a new layout of the top.

Left open
---------

- Size: 72,737 cells against 54,000 (pending).
- Review X29: the dispatcher's tie, with its RTL change unmade.
- The ECO stage and the final stage's report read the constraints before the routed parasitics, as
  the Vt swap stage did, so the ECO stage's repair judged port paths against a reference chosen
  without wires. Mending it changes the ECO stage, whose full route takes about two hours, and was
  not run.
- The ECO stage's clock leaf procedures still have the tree stage's older form (one leaf each, no
  undo, long-wire buffers counted as nodes). R10's 11 moves hung on tree nodes, not on long-wire
  buffers.
- The AR channel's ports stand far from its registers: 160 ps of long-wire buffers from
  ``m_axi_arready`` to the slice and about 400 ps from ``m_axi_arcache[1]_reg`` to its port. Placement
  was not traced.
