Ninth pass (T28, V2, T29, T29S)
===============================

This pass changed no RTL and started from the build folder of the eighth pass (C13, T26). It took
T26's routed top through the ECO stage (T28), whose port buffers and ``scan_shift`` repair are the
cure for the last electrical misses of T27S, then through the Vt swap stage (V2) and the final stage
(T29), and ran the top's full sign-off on T29 (T29S) with its own checks.

Changes
-------

- ``Makefile``: the top's chain is now route, eco, swap, final. The Vt swap stage takes the ECO
  stage's database at the top (``SWAP_SOURCE_pca_top ?= eco``; ``SWAP_SOURCE_LEVEL=route`` on make's
  command line gives the chain of T27), and ``flow/swap.tcl`` reads the database that ``SOURCE``
  names. The cluster's chain is unchanged (route, final).
- ``doc/design_review.rst``: rows X18 (global routes read faster than the routed wires), X19 (the last
  setup misses on the routed wires) and X20 (the ``scan_out`` ports that the place stage leaves
  unbuffered). The cause of X20 is in the place stage: ``buffer_ports`` runs while the functional
  constraints hold ``scan_en`` at 0, and the resizer skips an output port whose driver is constant
  (its output buffering leaves a port alone when the timing graph marks the port's vertex constant).
  The 38 cluster ``scan_out`` ports leave through AND2 gates with ``scan_en``, so they had no buffer.
  The place stage keeps its order, since a change there starts both levels again from placement; the
  ECO stage buffers the ports instead.

ECO stage on T26 (T28)
----------------------

``make eco-pca_top THREADS=14`` on T26's routed database (with C13's views), figures from the stage's
log:

- before the repair, on the routed wires: setup WNS -5.6 ps, TNS -29.8 ps at SS in ``func`` (as T26S);
- 38 output ports buffered with ``BUFx4f_ASAP7_75t_L`` beside their drivers: the cluster ``scan_out``
  ports that their ``scan_en`` gates drove;
- ``func``: 20 slew misses at the 15% margin, 3 cells resized and 9 buffers on 17 nets; 29 setup
  endpoints, repaired from -5.6 ps to +5.1 ps by 7 threshold swaps;
- ``scan_shift``: 45 slew and 4 capacitance misses found at the margins, none left after the repair
  with no cell changed; setup +26.7 ps;
- hold (``scan_en`` and ``test_mode`` free): 115 endpoints under the 10 ps margin, 115 hold buffers,
  worst +3.9 ps to +10.0 ps on the mixed parasitics (routed wires and estimates of the new nets);
- 172 cells new, resized or moved (legalized with the rest locked, largest move 42.1 um), 345 nets
  changed; every signal wire (95,255) destroyed and the block routed again in detail from its guides
  with the fill in place: 21,524 violations after the first round, then 4,020, 3,415, 103, 2, 1, 1 and
  **0**; the router 1 h 42 min 16 s, peak 37.7 GB;
- at the stage's end, on the extracted wires: **setup WNS +5.3 ps, TNS 0.0 at SS**; SLVT 1.1%.

The stage took 2 h 05 min 58 s on fourteen threads (peak 38.6 GB).

Vt swap and final stage (V2, T29)
---------------------------------

``make gds-pca_top THREADS=14`` then ran the Vt swap stage on T28's database (V2): no endpoint under
the 5 ps setup margin, **0 cells swapped**, hold WNS +7.2 ps over both corners; and the final stage and
the GDS stream (T29). Swap, final stage and GDS took 8 min 34 s. T29's layout is T28's.

- ``make slvt-pca_top``: 1,051 SLVT of 94,818 logic cells (1.1%), against 35%: passes. T26 had 94,656;
  the ECO added 38 port buffers, 9 slew buffers and 115 hold buffers.

.. image:: pca_top_t29_route.png
   :width: 600

The picture is T29's final database (``flow/cells.tcl`` and ``scripts/layout_picture.py``).

Full sign-off of T29 (T29S)
---------------------------

``signoff run signoff/pca_top.toml -j 11 --record`` on T29's final database with C13's views and
C13S, beside the hand-off views (H8), the power-off run (P14) and the scan shift (S13): every check,
1 h 31 min 32 s, peak 19.9 GB. It ends ``SIGNOFF FAIL`` with 27 checks passing: ``size`` stays open
under its pending row, and ``electrical`` fails only on its pending row, under which nothing fails any
more.

- ``slack`` (63 of 63): setup **+5.3 ps at SS** in ``func`` and ``clusters_off``
  (``u_axi.u_read.beat[131]_reg`` to ``u_point_engine.u_distance_array.coordinate_address[2][4]_reg``),
  +39.0 ps in ``scan_shift``; hold **+7.2 ps at FF** in every mode (a scan path from
  ``stream_out_data[63]_reg`` into a write-back FIFO entry); output setup +22.2 ps at SS.
- ``electrical`` (19 of 20): no pin over the slew or capacitance limit in any mode at any corner (worst
  slew 306.7 ps on ``wire3585/A`` against 320 ps, worst capacitance 13.56 fF against 23.04 fF at SS);
  ``port_buffers``: no port meets logic without a buffer (T27S: 38). T27S's two ``scan_out`` gates over
  their capacitance limit in ``scan_shift`` are gone. The failed item is the pending row, which is
  removed.
- ``drc`` (258 rules, 3 of 3 items, 5,259 s), ``lvs`` (7 of 7), ``routing`` (6 of 6: 0 opens of 95,456
  nets, 0 shorts, 0 violations), ``clocks`` (24 of 24; ``clk`` port registers within 40.4 ps of their
  mean at SS against 44.4 ps), ``ir`` (``VDD`` 1.60%, ``VDDS`` 1.86%, ``VSS`` 1.74% against 2%),
  ``power`` (319.8 mW on ``test=workload`` at TT), ``gatesim`` (24 of 24, synthesized and final
  netlists from three seeds and an all-ones start), ``bench`` (16 of 16), ``coverage`` (lines and
  branches 100%), ``mutants`` (27 of 30, control 17 of 20), ``goals`` (``bench_macs_per_cycle`` 89.458,
  ``bench_sample_overhead_cycles`` 7.2, die area), ``equiv``, ``rtl``, ``structure``, ``crossings``,
  ``grid``, ``placement``, ``macros``, ``corners``, ``parasitics``, ``sdc``, ``constrained``,
  ``exceptions``, ``levels`` (on C13S), ``design`` and ``lock`` pass.
- ``size``: 72,757 cells against 54,000, pending as before.
- ``record``: 22 figures written to ``runs/signoff.csv`` (setup +5.288 ps, hold +7.151 ps, 319.772 mW,
  cell area 14,224.2 um2, wire length 1.011 m).

The worst paths, setup at SS and hold at FF, are in ``pca_top_t29_paths.txt``.

After T29S the ``pca_top:electrical`` pending row was removed, and ``signoff run signoff/pca_top.toml
-j 8 --only electrical --out build/signoff/pca_top.t29e`` on the same database (T29E) passes, 19 of 19
items, in 13 min 04 s (``SIGNOFF PARTIAL``, the other checks not run). ``signoff/pending`` now holds
``pca_top:size`` alone.

Own checks on T29
-----------------

- Hand-off views (H8): ``make handoff-pca_top HANDOFF_RUN_pca_top=T29 THREADS=2`` wrote every view of
  the top from T29 and its checks pass (views, the three modes' constraints, both netlists read in Yosys
  with 94,831 objects each, layout); the manifest names T29 and 9f5fa9b; 21 min 23 s beside T29S.
  Built in this checkout, not in a clean one.
- Power-off (P14): ``make power-off-netlist`` on the final netlists of T29 and C13 passes: no top output
  or stream bit unknown at 10,153 output checks and 5,113 stream beats, 762 cycles with ``VDDS`` down,
  the 256-point frame after restore right in every beat (3, 48 and 576); 2,918 s of simulation.
- Scan shift (S13): ``make scan-shift-pca_top`` on the final databases of T29 and C13 passes: 78 chains,
  17,356 scan flops of the top and 6,495 in each cluster; 13 min 37 s.
- Clock report (K11): ``make clock-report-pca_top``: ``clk`` registers 423.3 to 524.5 ps at SS (mean
  466.7, skew 101.1 ps), SRAM clock pins 448.1 to 457.8 ps, ``pclk`` 291.2 to 310.9 ps; the cluster
  clock pins 262.4 to 305.3 ps against a target of 247.2 ps (offsets 15.1 to 58.1 ps, ``u_cluster2``
  the latest, as in K10: 57.0 ps). At FF the cluster pins stand 6.8 to 32.9 ps after their target.
- Flat timing (F7): ``make -j3 flat-timing`` on T29S and C13S **fails** in one of six sessions: setup
  **-0.05 ps at SS in** ``func`` on the input path from ``m_axi_rdata[109]`` into
  ``u_axi.u_read.u_r_slice.entries[109]_reg`` (three hold buffers on it, 290 ps between them). Every
  other session passes: ``clusters_off`` setup +5.3 ps at SS, ``scan_shift`` +39.0 ps, hold +18.3 ps
  at SS and +5.0 ps at FF at worst; 11 min 45 s. The hierarchical sign-off times the same path with
  room: the port budgets count from the register at the mean clock arrival, which the constraints'
  procedure (``at_mean_arrival``) picks over every register of the session's netlist. In T29S that
  netlist is the top's own (mean 437.4 ps at SS, ``list_base[31]_reg``), in the flat session it holds
  the clusters' registers too (6,495 scan flops in each), and the path's launch reference there arrives at 494.3 ps, 56.9 ps
  later. A probe session (F7P: the flat script for ``func`` at SS with two report lines added after the
  constraints, kept outside the repository) printed the chosen reference: ``clk`` ports count from
  ``u_cluster1/g_column[3].u_column.hold_sums[72]_reg/CLK``, a cluster register behind the cluster's
  delay stages and tree, at 494.3 ps; ``pclk`` ports from ``link_addr[5]_reg/CLK``, as in T29S. F6
  on T27 passed with the same procedure (+1.1 ps); the path's three hold buffers (``hold12390``,
  ``hold5676``, ``hold5677``) stood in T26's routed database already, and what moved the path by 1.2 ps
  through T28 (its new wires, or the reference register's arrival) is not isolated. The
  miss stands open: integration that counts the top's port budgets from a flat mean of all its
  registers loses 57 ps on every input of ``clk``.
