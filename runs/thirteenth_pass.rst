Thirteenth pass (R8)
====================

This pass changed the top's RTL and constraints for three reset faults and laid the top out again
(R8). The cluster's RTL, netlist and layout are unchanged.

Faults and changes
------------------

- APB link after a short core reset. With ``clk`` at 2.814 ns and ``pclk`` at 4.071 ns, an ``rst_n``
  pulse just after a read's setup edge let LINK_SETTLE trust one low sample of the synchronized
  acknowledge while a stale one was still on its way, and the next access completed with the answer
  of the access before it. With ``clk`` at 12 ns, ``pclk`` at 4 ns and a 100 ps pulse, the bridge
  raised its null request before the core's reset began, the core waited for a low request that never
  came, and the port hung. Each request now carries a 2-bit tag that the core echoes with its
  acknowledge, the bridge refuses an acknowledge with another tag and raises its request again, and
  the core answers a request still high after its reset as stale (dcf8b4c). A double pulse then still
  let the core take the null request between its two resets (below), so the link side of the bridge
  now takes its reset from a synchronizer that the core's own reset also clears (227d12a).
- Power sequencer after a short core reset. DOWN left for OFF on the ``vdds_good`` sample taken at
  the edge that dropped ``vdds_req``, before the regulator could answer. DOWN now judges only samples
  taken 16 or more cycles after ``vdds_req`` fell, and the integration note bounds the regulator's
  late rise to 15 cycles.
- Scan shift resets. ``scan_shift`` sourced the functional interface constraints, so ``rst_n`` and
  ``presetn`` kept their 888 ps bound although the synchronizers are bypassed in that mode. They are
  now held inactive by case analysis there.
- Crossings. The static row for the clusters' fetch tag named all seven bits of each tag, four of them
  live. It now names bits 4 to 6 (flat bits 7c+4 to 7c+6 at the top).

Bench
-----

The bench allows twelve runs, so the four new tests follow existing runs in the same simulation
(``tb/README.rst``). On the RTL of 8e1b372 every one fails (B10, 12 of 16 items pass):

.. code-block:: text

   link_resync      read of 060 ... returned 50434131, expected 00000002 ... (rst_n low for 0.187 ns from 0.350 ns after P0)
   link_slow_core   read of 000 ... never answered ... (rst_n low for 0.1 ns from 0.250 ns after a clk edge, clk period 12.0 ns)
   link_presetn     read of 060 ... never answered ... (rst_n low for 0.200 ns, presetn low for 5.000 ns)
   power_late_good  vdds_req rose with vdds_good still high from its late rise

On dcf8b4c three passed and ``link_slow_core`` failed in 25 rounds of its double pulses (two 0.1 ns
pulses 48 to 60 ns apart at ``clk`` 16 ns): the core left its first reset for a few edges, took the
bridge's null request there and was reset again, so the ID read after the second pulse ended with
``apb_pslverr``. On 227d12a all 16 bench items pass (90 s), four-state and the RTL power-off
simulation pass, and the top's mutant draw catches 26 of 30 and 17 of 20 in control logic (CI).

A first release run, R7 at 8c9b477 (``make signoff`` in a clean clone whose cluster build was copied
from this checkout), was stopped at the top's global route when the double pulses failed on that RTL.

Release run (R8)
----------------

.. code-block:: sh

   make signoff SIGNOFF_FLAGS_pca_cluster=--release SIGNOFF_FLAGS_pca_top=--record \
     HANDOFF_RUN_pca_cluster=R8 HANDOFF_RUN_pca_top=R8

This ran at 227d12a in a clean clone whose cluster build was copied from R7's, itself built in this
checkout from the same cluster inputs, so make synthesized the cluster again, found the same netlist
and kept its layout. The top's flow ran from synthesis at 14 threads from 20:55 UTC. It was stopped
during the top's detailed route, because the run could not finish with its sign-off in this pass, and
its global route had already shown the fault below.

.. list-table::
   :header-rows: 1

   * - Stage
     - R8 (227d12a)
     - R7 (8c9b477)
   * - place: setup at SS
     - -21.2 ps, 84,090 cells
     - +0.7 ps, 83,683 cells
   * - clock tree: setup at SS
     - -31.3 ps before hold repair, -210.5 ps after its 6,274 buffers (hold -155.7 ps before them, on
       ``u_axi.u_read.u_r_slice.entries[197]_reg/D``)
     - -1.3 ps before, -37.0 ps after 5,892 buffers
   * - global route
     - setup +19.8 ps, 96,841 cells; hold -58.9 ps at FF after the first repair round (1,353 buffers,
       on ``entries[54]_reg/D``), and the second round's setup repair took 181 buffers out
     - stopped

Cause. The tree stage hangs port registers that trail their clock's mean by more than 30 ps one
buffer earlier: when the leaf's input net has other loads, the registers get a leaf buffer of their
own beside them, fed from the net one tree node up. In R8, 30 leaves of late port registers moved, and
12 of them went onto ``clknet_7_42_0_clk_regs``, whose driver stands at (90.7, 218.7) um while
the slice's registers stand near (30, 315) um. A probe session on R8's tree database (the flow's
constraints and clock wire estimate, placement estimates) clocks ``entries[196]_reg`` at 432.3 ps at
FF through ``clk_port_leaf_25`` (112.5 ps), against 311.2 ps at the reference register of the port
budgets. R7's tree clocks the same register at 378.9 ps against 292.1 ps. In R7 all of the moved
leaves went onto
``clknet_5_10_0_clk_regs``. The step does not weigh the wire to the node it picks or the load it adds
there, so a small change of placement can put many leaves on one far net. It needs such a bound before
the next layout run. The step belongs to ``flow/cts.tcl``, which both levels read, so that change
rebuilds both from their tree stage.

Not run on the current RTL: the detailed route, the ECO, Vt swap and final stages, every sign-off check
of the top that needs its layout (among them crossings, which judges the fetch tag's live bits again),
the top's views and own checks on its netlists, and flat timing.

The cluster's half of R8 finished: its views (409 s), then ``signoff run signoff/pca_cluster.toml -j 3
--release``, **SIGNOFF PASS** with the release bars, 29 checks, 3,125 s (the top's flow ran beside it),
and its scan shift (81 s), SLVT share (5 s) and clock report (69 s), all exit 0.

Probes on R8's databases
------------------------

K12, the tree stage on R8's placement with the port register step changed to time every move again
once all are made and undo one that left its registers no earlier (``runs/k12_port_leaf_undo.patch``,
for ``git apply`` on ``flow/cts.tcl``; a clean clone with R8's ``place.odb``, 14 threads). The 12
leaves on ``clknet_7_42_0_clk_regs`` each came out 32.8 to 35.3 ps later at SS and were undone; the 18
on ``clknet_5_10_0_clk_regs`` came out 29.4 to 33.5 ps earlier and stayed. Setup at SS after hold
repair improved from -210.5 ps to -105.2 ps (hold -123.0 ps before repair, 6,218 buffers), still far
from R7's -37.0 ps. Timed the same way at FF, the slice's clock still trails: its branch runs from
``clkbuf_7_42_0_clk_regs`` through a long-wire buffer (35.1 ps) to a leaf of 47.6 ps, 402.2 ps
against 296.4 ps at the reference register, while at SS the flow's report has the two nearly equal
(539.8 ps and 548.7 ps). The branch's delay has a large share of wire, which does not speed up at FF
as the gates do, so every input path into the slice needs about 100 ps of hold delay at FF, and that
delay counts again against the 488 ps that the input budget leaves at SS. A first probe without the
flow's clock wire estimate read these arrivals 100 to 170 ps later and is not used here. The cause is the slice's
place at the die's north-west edge, far from its tree node, which the tree builder does not weigh.
The patch is kept as a probe, not in the flow: it did not bring the tree stage back to R7's figure,
and it was not carried on to a global route.

CR1, ``signoff run signoff/pca_top.toml --only crossings`` on R8's global-route database (copied as
``final.odb`` into a clean clone of this checkout): **PASS**, 13 of 13 items, 148 s. Bits 4 to 6 of
each cluster's fetch tag take the static row (24 crossings in ``func`` and ``clusters_off``), and bits
0 to 3 cross no clock. The new tags fall under the qualified rows, ``u_link_reset``'s catch flops
under the ``rst_n`` reset row, and the core reset's path into them under its ``other`` row. A global
route is not the final netlist, so sign-off's own crossing run on the next layout still stands.

S15, ``signoff run signoff/pca_top.toml --only size`` on R8's synthesized netlist: 72,737 cells,
buffers and ties aside, against 54,000 (open under its pending row).
