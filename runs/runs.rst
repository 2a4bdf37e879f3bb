Runs
====

Every figure in the documents names one of these runs. Flow runs are at SS (0.63 V, 100 C) with scan
twins in place, 5% derates (10% on the memories), 27 ps setup uncertainty and ideal clocks. Hold,
overflow and DRC are not measured before clock tree synthesis and routing, so those columns are empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - C1
     - pca_cluster
     - two-stage MAC, 8 chains (before e3858a4)
     - placement
     - -7.7
     - -83.6
     -
     -
     -
     - 46,030
     - 6,104
   * - C2
     - pca_cluster
     - as C1, register names kept
     - placement
     - -5.7
     - -73.2
     -
     -
     -
     - 46,186
     - 6,116
   * - C3
     - pca_cluster
     - 24e3300 (12 chains, three-stage MAC)
     - placement
     - -8.3
     - -30.7
     -
     -
     -
     - 46,492
     -
   * - T1
     - pca_top
     - 2b6ec3c (40 scan ports)
     - placement
     - -307.5
     - -7,390
     -
     -
     -
     - 70,985
     - 11,147
   * - C4
     - pca_cluster
     - 37c9189
     - placement
     - -7.4
     - -23.0
     -
     -
     -
     - 46,295
     - 6,363
   * - C5
     - pca_cluster
     - 4debc30, as the CI runs it (six threads, repair again after legalization)
     - placement
     - +0.3
     - 0.0
     -
     -
     -
     - 46,295
     - 6,363
   * - T2
     - pca_top
     - 37c9189 (76 scan ports, cluster scan pins held by scan_en)
     - placement
     - -49.1
     - -3,469.5
     -
     -
     -
     - 79,301
     - 12,358
   * - T3
     - pca_top
     - T2's database, one more repair after legalization (outside make)
     - placement
     - -34.0
     - -2,338.6
     -
     -
     -
     -
     -
   * - T4
     - pca_top
     - f9deb35 (77 scan ports), repair again after legalization
     - placement
     - -16.9
     - -914.0
     -
     -
     -
     - 79,271
     - 12,351

   * - C6
     - pca_cluster
     - 3a63a6f, ``make final-pca_cluster``, then ``signoff run`` (figures from sign-off)
     - GDS, sign-off
     - +0.7
     - 0.0
     - +5.0
     - 0
     - 0
     - 49,616
     - 6,732

   * - T6
     - pca_top
     - 70d1221, ``make final-pca_top`` with C6's views
     - clock tree; global route stopped with overflow
     - -35.2
     - -1,565.4
     - repaired (9,385 buffers)
     - 5,168
     -
     - 94,234
     - 14,084

   * - T7
     - pca_top
     - T6's clock-tree database, global route with overflow allowed (outside make)
     - first round of detailed route, stopped
     - -64.8
     - -6,663.9
     -
     - 5,168
     - 41,366 (router)
     -
     -

   * - T8
     - pca_top
     - 1c059dc (AXI pins over the flanks), ``make cts-pca_top``, then three rounds of global route
     - clock tree, global route probe
     - -171.0
     - -7,325.4
     - repaired (11,620 buffers)
     - 489
     -
     - 96,898
     - 14,357

   * - T9
     - pca_top
     - 6d9ca9f (armed checks, stream stage 1 without enable, chains end by their ``scan_out``, one tie
       cell a load), ``make route-pca_top`` with C6's views
     - global route and its setup repair; hold repair stopped (DPL-0036)
     - -170.4 (global route)
     - -4,983.5
     - repaired after the tree (11,724 buffers)
     - 0
     -
     - 96,214
     - 14,269

   * - T10
     - pca_top
     - 153c412 (chains also start by their ``scan_in``, repair buffers legalized before hold repair),
       ``make route-pca_top`` with six threads
     - global route and its setup repair; hold repair on global-route parasitics stopped by hand after
       40 minutes in its first pass
     - -71.9 (global route)
     - -4,154.8
     - -152.5 before repair (global route)
     - 0
     -
     - 96,555
     -

   * - T11
     - pca_top
     - 7b9df2e (hold repair on placement estimates), the route stage's command on T10's clock-tree
       database, eight threads
     - hold repair; the incremental global route after it crashed (signal 11)
     - -71.9 (global route)
     - -4,154.8
     - -51.8 left (7,850 buffers)
     - 0
     -
     - 104,401
     -

   * - T12
     - pca_top
     - fd5a90f (full global route after hold repair), the route stage's command on T10's clock-tree
       database, eight threads
     - second global route after hold repair, stopped with overflow (GRT-0116)
     - -71.9 (first global route)
     - -4,154.8
     - -51.8 left (7,850 buffers)
     - 0 first, 64 second
     -
     -
     -
   * - T13
     - pca_top
     - 5417a3c (clock gates grouped within 40 um, hold repair after the tree's legalization, delay
       cells for hold), the tree and route stages' commands on T10's placement, eight threads
     - detailed route, 0 violations after five rounds
     - -102.6 (tree), -61.4 (first global route), -279.1 (second global route), -118.8 (routed,
       placement estimates)
     - -84,654.9 (second global route)
     - +10.0 after 5,971 buffers (tree) and 1,397 (route stage)
     - 0 first, 0 second
     - 0
     - 92,133
     -
   * - T14
     - pca_top
     - 955482b's route stage without the supply connection after its last repair (resistance-aware
       global routes, repair after the second), its own command on T13's tree database, six threads
     - second repair at global route, then stopped in its report on 408 unconnected supply pins
     - +5.2 (first global route, repaired), +5.0 (second, repaired)
     - 0.0 after repair
     - +10.0 after 1,392 buffers
     - 0 first, 0 second
     -
     - 92,146
     -
   * - T15
     - pca_top
     - 955482b, the route stage's command up to its global-route database on T13's tree database, six
       threads; detailed route from that database by a copy of the stage's last part, twelve threads
     - detailed route, 0 violations after six rounds
     - -41.5 (global route, after legalization), -53.0 (routed, extracted, flow's STA)
     - -392.6 (global route), -549.2 (routed)
     - +10.0 after 1,392 buffers
     - 0 first, 0 second
     - 0
     - 92,146
     -
   * - T16
     - pca_top
     - 0f9835f (fetch pair stages, AXI port flops and slices with clock-gated data, one isolation
       register a cluster), ``make route-pca_top`` with C6's views, eight threads
     - global route, then stopped by hand before detailed routing (the RTL had moved on)
     - +0.3 (placement), -183.8 (tree), -45.4 (global route)
     - -328.0 (global route)
     - 6,287 buffers at the tree, 1,118 in the route stage
     - 0 after 16 extra rounds, 0 second
     -
     - 92,038
     - 14,304
   * - T17
     - pca_top
     - ed4b022 (port slices with plain enables), ``make place-pca_top``, six threads
     - placement
     - -201.6 (``u_axi.u_read.r_ready_reg``)
     - -6,319.5
     -
     -
     -
     - 82,540
     - 13,029

   * - T18
     - pca_top
     - f64a21e (R channel in a FIFO at its pins), ``make place-pca_top`` at eight threads
     - placement
     - -78.4 (``u_axi.read_error_reg``)
     - -118.0
     -
     -
     -
     - 81,832
     - 12,946
   * - T19
     - pca_top
     - bdd2a4b (T18's RTL with the redrawn grid and the changed tree stage), ``make route-pca_top`` at
       eight threads with C6's views
     - first global route, stopped by the router with overflow (GRT-0116) after 30 extra rounds
     - -78.4 (placement), -75.4 (tree, ``u_axi.u_read.u_ar_slice.held_data[37]``)
     - -6,004.7 (tree)
     - 5,964 buffers at the tree
     - 10 (M6 9, M4 1)
     -
     - 91,738
     - 14,223
   * - T20
     - pca_top
     - 4c20edb (a 29th scan chain on ``clk``, leaf nets named apart), ``make route-pca_top`` at eight
       threads with C6's views
     - second global route after hold repair (1,556 buffers), stopped by the router with congestion
       (GRT-0116) at three spots near x = 170 um; the first had 0 overflow after 27 extra rounds
     - -52.4 (placement, ``u_axi.read_error_reg``), -92.2 (tree, ``u_axi.u_read.u_r_slice.count[1]``)
     - -61.4 (placement), -4,564.7 (tree)
     - 5,806 buffers at the tree, 1,556 in the route stage
     - 0 first, congested second
     -
     - 81,833
     - 12,947
   * - T21
     - pca_top
     - 1ba6c62 (the R channel's reader slice, M4 and M6 at 12%), ``make route-pca_top`` at eight threads
       with C10's views
     - detailed route, stopped by hand in its second round (29,024 violations at 20%) to free memory
       for R2; the first round ended at 31,319 in 81.5 minutes; both global routes 0 overflow, the
       first after 11 extra rounds
     - +0.1 (placement), -14.7 (tree), -9.1 (global route)
     - 0 (placement), -57.7 (tree), -39.5 (global route)
     - 5,690 buffers at the tree, 1,036 in the route stage
     - 0, 0
     - 31,319 after the first round
     - 93,676
     - 14,469
   * - T22a
     - pca_top
     - e2b40bc (the route stage in two), the detailed-route stage's command on T21's global-route
       database, eight threads
     - detailed route, killed by the kernel for memory at 40% of its second round (31.5 GB, beside E3);
       the first round ended at 31,070 violations in 70.5 minutes
     -
     -
     -
     -
     - 31,070 after the first round
     - 93,676
     - 14,469
   * - T22
     - pca_top
     - 6dc1342 (RTL as T21), the detailed-route stage's command (``flow/route.tcl``) on T21's
       global-route database at fourteen threads, then ``make final-pca_top gds-pca_top THREADS=8``
     - routed, final and GDS: 0 violations after five rounds (31,070, 4,887, 3,949, 113, 0) in 2 h 15
       min, peak 34.2 GB; no ECO
     - -42.8 (routed, placement estimates); -63.7 at sign-off (T22S)
     - -594.2 (routed, placement estimates)
     - as T21
     - 0, 0
     - 0
     - 93,676
     - 14,469
   * - T23
     - pca_top
     - 8112f63 (RTL as T21 in synthesis), ``make eco-pca_top THREADS=14`` on T22's routed database,
       then ``make final-pca_top gds-pca_top THREADS=6``
     - ECO stage, routed, final and GDS: 159 slew repairs, 44 resized for setup, 158 hold buffers,
       every signal net routed again, 0 violations after eight rounds (31,103 to 0) in 2 h 06 min, peak
       36.3 GB; the database was written after an extraction that dropped the router's patches, so
       its routing fails sign-off (T23S)
     - +3.3 (routed, extracted); -12.3 at sign-off in scan_shift, func passes (T23S)
     - 0.0 (routed, extracted)
     - passes at sign-off (T23S)
     - 0, 0
     - 0
     - 93,908
     - see T23S

Run T4 (``make place-pca_top`` on f9deb35, 77 scan ports, repair again after legalization) placed the top
with WNS -16.9 ps, TNS -914.0 ps, 79,271 cells and 64.8% of the core (``pca_top_place.txt``).

Bench and model runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - RTL
     - Result
   * - B1
     - ``signoff run signoff/pca_top.toml --only bench``
     - 37c9189
     - 11 runs pass; macs_per_cycle 89.2, sample_overhead_cycles 7.2, sparse 26.3 against a bound of 32
   * - M2
     - ``signoff run --only lock,design,bench,mutants`` at both levels
     - f9deb35
     - cluster 26 of 30 and control passing; top 24 of 30 (listed in ``signoff/pending``), control passing
   * - B2
     - ``signoff run signoff/pca_cluster.toml --record`` (bench, coverage, mutants of C6)
     - 3a63a6f
     - 11 runs pass at both levels (one more APB case in ``reset_phases``); macs_per_cycle 89.2,
       sample_overhead_cycles 7.2; lines and branches 100% at both levels
   * - M3
     - ``make ci`` in a clean clone
     - 3a63a6f
     - cluster 26 of 30, control 16 of 20; top 26 of 30, control 17 of 20; both pass
   * - G1
     - ``signoff run signoff/pca_cluster.toml --only bench,gatesim``
     - 91f8786
     - 22 of 22 gate-level items pass (synthesized and routed netlists, 11 runs each from three random
       starts and all ones); before the change every run stopped at 0 ns
   * - B3
     - ``signoff run signoff/pca_top.toml --only design,bench``
     - ce8b15a (stream pipe's first stage without enable)
     - 15 of 15 items pass; macs_per_cycle 89.2, sample_overhead_cycles 7.2
   * - M4
     - ``signoff run signoff/pca_top.toml --only lock,design,bench,coverage,mutants``
     - ce8b15a
     - coverage 100% of lines and branches (seven exclusions); mutants 25 of 30 (83.3%, listed in
       ``signoff/pending``), control passing
   * - C7
     - ``signoff run signoff/pca_cluster.toml --record`` on C6's layout
     - ce8b15a (the cluster's RTL as in 3a63a6f)
     - ``SIGNOFF PASS``, 27 checks pass and 7 do not apply; the figures in ``runs/signoff.csv`` equal C6's
   * - T13S
     - ``signoff run signoff/pca_top.toml --record`` on T13's layout, with the GDS and configuration of
       955482b
     - ce8b15a
     - ``SIGNOFF FAIL``: 21 checks pass (layout, LVS, DRC, crossings, logic, bench, coverage); routing fails
       only on its stale pending row; ir, clocks and electrical fail; slack, gatesim, size and mutants are
       open (``runs/second_pass.rst``)
   * - C8
     - ``signoff run signoff/pca_cluster.toml --record`` on C6's layout
     - 46eb1c0 (the cluster's checks wait for their first reset; its netlist byte-identical to C6's)
     - ``SIGNOFF PASS``, 28 checks pass, ``gatesim`` 22 of 22; the figures in ``runs/signoff.csv`` equal C7's
   * - T15S
     - ``signoff run signoff/pca_top.toml --record`` on T15's layout
     - 157d6a9 (the RTL of T13)
     - ``SIGNOFF OPEN``, 22 checks pass (DRC and LVS among them); slack, electrical, clocks, ir, size,
       gatesim and mutants open (``runs/third_pass.rst``)
   * - B4
     - ``signoff run signoff/pca_top.toml --only lock,design,bench,coverage,mutants``
     - f9cb071 (the RTL batch and the first-edge reset check)
     - 15 of 15 bench items, coverage 100%, mutants 27 of 30 and 17 of 20 in control
   * - B5, B6
     - the same at the top and at the cluster
     - ed4b022 (``short_reset`` run, port slices with plain enables)
     - top 16 of 16 bench items, cluster 14 of 14, coverage 100% and mutants passing at both;
       macs_per_cycle 89.24, sample_overhead_cycles 7.2
   * - B7
     - the same at the top
     - f64a21e (R channel in a FIFO at its pins)
     - 16 of 16 bench items, coverage 100%, mutants passing
   * - B8
     - the same at the top
     - the R channel's reader slice (review X14)
     - 16 of 16 bench items, coverage 100% (8 of 8 items), mutants 27 of 30 and 17 of 20 in control;
       macs_per_cycle 89.458, sample_overhead_cycles 7.2
   * - C10
     - ``make gds-pca_cluster abstract-pca_cluster`` from an empty build folder (eight threads), then
       ``signoff run signoff/pca_cluster.toml --record``
     - 1ba6c62 (the cluster's RTL and flow as in C8)
     - ``SIGNOFF PASS``, 28 checks pass, ``gatesim`` 22 of 22; placement WNS +0.3 ps, 1,333 hold
       buffers and the first detailed-route round at 12,542 violations as in C6, routed clean; setup
       +0.7 ps and hold +5.0 ps at sign-off, 45,592 synthesized cells, as C8; the bench figures follow
       the top's RTL (macs_per_cycle 89.458)
   * - R1
     - ``make signoff-pca_cluster THREADS=8`` in a clean checkout with an empty build folder and HOME
     - 1ba6c62
     - ``SIGNOFF FAIL`` on ``record`` alone (28 checks pass): the checkout's ``runs/signoff.csv`` still held
       the bench figure ``power_encode_cycles_after`` of the RTL before the reader slice (7,158 against
       7,604). The flow, the hand-off views and their checks, scan shift, SLVT share and clock report
       pass; the netlist and the slow timing model equal C10's byte for byte. 7,299 s in all, 5,434 s
       of it flow and views, beside T21
   * - R2
     - ``make signoff-pca_cluster THREADS=8 SIGNOFF_FLAGS=--release HANDOFF_RUN_pca_cluster=R2`` in a clean
       checkout with an empty build folder and HOME (release 1.0 of the cluster)
     - 16d3714
     - ``SIGNOFF PASS`` with the release bars, 29 checks (``record`` among them), ``gatesim`` 22 of 22;
       hand-off views written and checked, scan shift (12 chains), SLVT share 0.6% and the clock report
       pass; the netlist and slow timing model equal C10's and R1's byte for byte. 7,703 s in all:
       5,961 s flow and views, 1,487 s sign-off, 254 s own checks, beside CI and the power-off run P9
   * - T22S
     - ``signoff run signoff/pca_top.toml -j 14 --record`` on T22's layout with C10's views
     - 6dc1342 (the current RTL)
     - ``SIGNOFF FAIL``: 22 checks pass (DRC, LVS and routing among them); slack, electrical, gatesim and
       size open; clocks and ir fail only on their stale pending rows (removed); levels fails on the
       cluster's GDS streamed again after C10's run; with C10's GDS back, ``--only power,ir,levels``
       passes (VDD 1.58%, VDDS 1.86%, VSS 1.74%, 319.64 mW) (``runs/fifth_pass.rst``)
   * - G2
     - the top's RTL bench as the sign-off command builds it, all 12 tests from the bench's start, all
       ones (``+verilator+rand+reset+1``) and the three random draws of ``gatesim``
     - 8112f63 (the cluster's checks disarmed when its reset port falls, review X17)
     - 60 of 60 runs pass; before the change 11 of the 12 all-ones runs failed on the clusters' credit
       checks (``runs/sixth_pass.rst``)
   * - C10S
     - ``signoff run signoff/pca_cluster.toml -j 8 --record`` on C10's layout, views and GDS
     - 8112f63
     - ``SIGNOFF PASS``, 28 checks, ``gatesim`` 22 of 22, setup +0.7 ps, hold +5.0 ps, 53.718 mW, 17 min
   * - T23S
     - ``signoff run signoff/pca_top.toml -j 10 --record`` on T23's layout with C10's views and C10S
     - 8112f63
     - ``SIGNOFF FAIL``: 22 checks pass; setup in func and clusters_off (+3.3 ps at SS) and hold at
       every corner (+9.0 ps at FF) pass, ``gatesim`` 24 of 24 (fails only on its stale pending row,
       removed), IR (VDD 1.57%, VDDS 1.86%, VSS 1.74%, 319.6 mW); open: slack (-12.3 ps at SS in
       scan_shift), electrical (54 slew pins), size; failed: ``routing`` and ``drc`` (72,693 router-rule
       markers, 66,320 DRC markers: minimum areas, corner spacings and V1 enclosures, the router's patches
       lost when the ECO stage wrote its database after an extraction) and ``lvs`` (24 M2 wire ends
       missing from the GDS); 7,182 s (``runs/sixth_pass.rst``)
   * - T23L
     - ``signoff run signoff/pca_top.toml --only lvs`` on T23's layout with the GDS streamed again by
       031c2dd's ``scripts/stream_gds.py`` (a worktree whose build folder links T23's files)
     - 031c2dd
     - ``lvs`` passes, 7 of 7 items (``gds/wires`` among them), 1,551 s; the other checks were not run
   * - M1
     - ``formal/run_models.sh``
     - 03bb442
     - four runs pass, five failing variants replay (``formal/README.rst``)

Own checks (each is described, with its bad case, in the document named):

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Database or RTL
     - Result
   * - S1, S2, S3
     - scan shift (``doc/scan.rst``)
     - placed cluster and top before C6 and T6
     - every chain passes at both levels (12 and 77); the cut chain fails alone
   * - S4
     - scan shift, ``make scan-shift-pca_top SCAN_STAGE=cts``
     - T6 after the clock tree and its 9,385 hold buffers, with C6's clock-tree netlist
     - every chain passes (77 chains, 16,808 flops of the top, 6,495 in each cluster), 547 s
   * - S5
     - scan shift, ``make scan-shift-pca_cluster``
     - C6, routed
     - every chain passes (12 chains, 6,495 flops), 88 s
   * - P1, P2, P4, P5
     - power-off simulation (``doc/power.rst``)
     - RTL, and the placed netlists before C6 and T6
     - passes on the RTL and the placed netlists; an open clamp fails it
   * - P6
     - power-off simulation, ``tests/power_off/power_off.py`` on two netlists
     - T6 after the clock tree with C6's routed netlist
     - passes: no top output or stream bit unknown at 10,248 checks, 5,159 stream beats, the 256-point
       frame after restore right in every beat (3, 48 and 576); 1,924 s of simulation
   * - S6
     - scan shift, ``scripts/scan_shift.py`` on the netlists of T13 and C6
     - T13 and C6, routed
     - every chain passes (77 chains, 16,808 flops of the top, 6,495 in each cluster), 425 s
   * - P7
     - power-off simulation, ``tests/power_off/power_off.py`` on the netlists of T13 and C6
     - T13 and C6, routed
     - passes (1,400 s of simulation)
   * - F2
     - flat timing, ``make flat-timing`` on the sign-off runs T13S and C7
     - T13 and C6, routed
     - fails: func setup -293.2 ps at SS (``fetch_rsp_data[109]`` into ``u_cluster3``), hold -13.4 ps at FF
       (``scan_in[21]`` to ``u_dispatch.list_slots[46]/SI``); scan_shift at SS passes
   * - K1
     - SLVT share and clock report (``scripts/slvt_share.tcl``, ``scripts/clock_report.tcl``)
     - T13, routed
     - SLVT 1.3%; clk registers 465.9 to 572.9 ps at SS (skew 107.0 ps), cluster clock pins 192.0 to
       299.1 ps
   * - K2, K3, K4
     - tree stage probes (``flow/cts.tcl`` by its own command), clock report at SS and FF
     - T10's placement
     - variants of the SRAM and port register moves; each broke the clock slew limit, the port skew or
       hold (6,379 buffers in K2)
   * - K5
     - tree stage of f945e8c by its own command, clock report at SS and FF
     - T10's placement
     - cluster pins 317.8 to 342.5 ps at SS against a target of 331.2 ps, pclk slew 11.8 ps at TT, port
       registers at most 38.6 ps from the mean, 5,393 hold buffers (5,971 in T13), setup -103.9 ps
   * - K6
     - as K5, with the SRAMs' hold uncertainty of 18 ps in hold repair
     - T10's placement
     - clocks and setup as K5; SRAM inputs at least 20.0 ps of hold slack at FF, 5,483 hold buffers
   * - K7
     - as K6, the port register check repeated after legalization (not kept)
     - T10's placement
     - worst port register 37.4 ps from the mean, register spread 118.9 ps at SS, setup TNS -361.5 ps
   * - K8
     - tree stage by its own command on T21's placement, six threads, each cluster's clock gate moved
       into the row beyond its pin's driver (not in the flow)
     - T21 placed
     - cluster pins 296.4 to 316.7 ps at SS against a target of 308.2 ps (T21: 284.8 to 332.9 ps against
       288.5 ps), 5,691 hold buffers, setup -25.0 ps and TNS -1,042.5 ps on AR input paths (T21: -14.7
       ps and -57.7 ps)
   * - F3
     - flat timing, ``make flat-timing`` on the sign-off runs T15S and C7
     - T15 and C6, routed
     - fails: func setup -174.0 ps at SS (``fetch_rsp_data[45]`` into ``u_cluster1``), hold -0.02 ps at
       FF on one scan input; scan_shift setup -15.5 ps at SS (``presetn`` to ``apb_prdata[21]``)
   * - F4
     - flat timing, ``make -j3 flat-timing`` on the sign-off runs T22S and C10
     - T22 and C10, routed
     - fails: setup -63.7 ps at SS in func and clusters_off (the top's dispatcher path), -13.4 ps in
       scan_shift; hold -12.9 ps at FF in clusters_off, -1.0 ps at FF in func and scan_shift
   * - S7
     - scan shift, ``scripts/scan_shift.py`` on T19's tree database (its leaf nets renamed apart from their
       buffers) with C6's
     - T19 after the tree
     - fails: the 28 chains on ``clk`` hold 606 or 607 flops, over the limit of 600 (17,087 scan flops of
       the top); before the rename, Icarus refused the netlist, which had 67 cells and nets of one name
   * - S8
     - scan shift, ``make scan-shift-pca_top SCAN_STAGE=place``
     - T20 placed, with C6's placed cluster
     - every chain passes (78 chains, 17,087 flops of the top: 586 or 587 on each of the 29 on ``clk``,
       92 on ``pclk``; 6,495 in each cluster), 369 s
   * - S9
     - scan shift, ``make scan-shift-pca_top SCAN_STAGE=global_route``
     - T21 at global route, with the cluster's global-route database of C10
     - every chain passes (78 chains, 17,356 flops of the top: 595 or 596 on each of the 29 on ``clk``,
       92 on ``pclk``; 6,495 in each cluster), 572 s
   * - S10
     - scan shift, ``make scan-shift-pca_top`` on the final databases
     - T22 and C10, routed
     - every chain passes (78 chains, 17,356 flops of the top, 6,495 in each cluster), 604 s
   * - C9
     - floorplan check, ``scripts/check_floorplan.tcl`` on T20's placement
     - T20 placed
     - utilization, orientation, keep-outs, pins, layers and all 30 own chains pass (586 to 587 flops on
       ``clk``, 92 on ``pclk``); the clusters' scan port order passes for three clusters, and the check
       of ``u_cluster3`` had not ended after 25 minutes, so the check was stopped and counts as failed
   * - C11
     - floorplan check, ``scripts/check_floorplan.tcl`` on T21's placement, with each net's walk kept
     - T21 placed
     - passes in 39 s: 13 macros, 1,181 pins, 30 own chains (595 or 596 flops on ``clk``, 92 on
       ``pclk``) and the four clusters' scan ports from 30, 42, 54 and 66
   * - P8
     - power-off simulation, ``make power-off-netlist`` on the netlists of T15 and C6
     - T15 and C6, routed
     - passes (1,670 s of simulation)
   * - H1
     - hand-off views, ``make handoff HANDOFF_FROM=existing`` (``mk/handoff.mk``) and their checks
     - T15 and C6, routed
     - every view of both levels written and checked: Liberty of three corners in order, SDC of each mode
       read back with no warning, netlists linked, LEF and GDS read, the clusters in the top's GDS equal
       to the cluster's own
   * - E1
     - ECO stage (``flow/eco.tcl``) by its own command on T15's routed database, four threads
     - T15, routed
     - repairs done (107 slew violations with 94 buffers, setup -32.0 to +3.8 ps in the flow's view, 161
       hold buffers, 1,157 nets to route again); detailed routing stopped by hand in its first round to
       free memory for T16, so the stage has not yet run to its end
   * - E2
     - as E1, six threads, with the SRAM hold uncertainty of the tree stage's change
     - T15, routed
     - 253 hold buffers and 1,734 nets to route again; the detailed route's first round had 1,629,305
       violations at 40% and was stopped; the stage now routes every signal net again from its guides,
       which has not been run
   * - E3
     - ECO stage with only the changed nets' wires destroyed and unchanged cells locked, by its own
       command on C10's routed cluster in a scratch folder, four threads
     - C10, routed
     - 3 cells resized, 38 hold buffers, 47 cells legalized, 97 nets changed (none of them still wired);
       the detailed route's first round ended at 1,662,186 violations (21.7 GB) and the router stopped
       on broken nets that the repair had not touched (exit 139); the stage routes every net again
   * - E3b
     - E3 with fill after the detailed route, one thread, address space capped at 10 GB
     - C10, routed
     - stopped on the cap at 10% of the first round (0 violations so far); decides nothing
   * - H2
     - hand-off views, ``make handoff-pca_top HANDOFF_FROM=existing HANDOFF_RUN_pca_top=T22`` and their
       checks
     - T22, routed
     - every view of the top written from T22 and checked (Liberty of three corners, SDC of each mode,
       netlists, LEF, GDS, pin order, UPF); the manifest names T22
   * - P9
     - power-off simulation, ``tests/power_off/power_off.py`` on T21's global-route netlist and C10's
       routed cluster netlist (the netlists written by ``mk/power.mk``'s rule)
     - T21 at global route, C10 routed
     - passes: no top output or stream bit unknown at 10,153 output checks and 5,113 stream beats, 762
       cycles with ``VDDS`` down, the 256-point frame after restore right in every beat (3, 48 and 576);
       1,934 s of simulation
   * - P10
     - power-off simulation, ``make power-off-netlist`` (final netlists)
     - T22 and C10, routed
     - passes: no top output or stream bit unknown at 10,153 output checks and 5,113 stream beats, 762
       cycles with ``VDDS`` down, the 256-point frame after restore right in every beat (3, 48 and 576);
       1,774 s of simulation
   * - S11
     - scan shift, ``make scan-shift-pca_top`` on the final databases
     - T23 and C10, routed
     - every chain passes (78 chains, 17,356 flops of the top, 6,495 in each cluster), 437 s
   * - P11
     - power-off simulation, ``make power-off-netlist`` (final netlists)
     - T23 and C10, routed
     - passes: no top output or stream bit unknown at 10,153 output checks and 5,113 stream beats, 762
       cycles with ``VDDS`` down, the 256-point frame after restore right in every beat (3, 48 and 576);
       1,762 s of simulation
   * - K9
     - SLVT share and clock report, ``make slvt-pca_top clock-report-pca_top``
     - T23, routed
     - SLVT 1.2% (1,109 of 93,908 logic cells); ``clk`` registers 424.6 to 529.7 ps at SS (mean 468.9,
       skew 105.1 ps), cluster clock pins 263.7 to 313.9 ps against a target of 249.4 ps (offsets 14.2
       to 64.4 ps, ``u_cluster2`` the latest); at FF 153.7 to 183.1 ps against 147.4 ps
   * - H3
     - hand-off views, ``make handoff-pca_top HANDOFF_RUN_pca_top=T23 THREADS=2`` and their checks
     - T23, routed
     - every view of the top written from T23 and checked (Liberty of three corners with 1,181 pins,
       SDC of each mode read back, netlists of 93,921 instances linked, LEF and GDS, the clusters in the
       top's GDS equal to the cluster's own); the manifest names T23 and d8d9d46 with local changes
       (the cluster's sign-off record in ``runs/signoff.csv``); its GDS is T23's first stream, whose
       routing fails sign-off (T23S), so H4 replaced these views
   * - H4
     - hand-off views, ``make handoff-pca_top FINAL_SOURCE_pca_top=route HANDOFF_RUN_pca_top=T22
       THREADS=4 -o build/pca_cluster/final.gds`` and their checks
     - T22, routed (final stage run again from its routed database)
     - every view of the top written from T22 and checked (Liberty of three corners with 1,181 pins,
       means 421.1, 523.3 and 700.9 ps; SDC of each mode read back; netlists of 93,689 instances
       linked; LEF and GDS, the clusters in the top's GDS equal to the cluster's handed-off GDS); the GDS carries the wire-end
       squares (two on T22's DEF, which KLayout had not lost); the manifest names T22 and 110ee59; 20
       min
   * - F5
     - flat timing, ``make -j3 flat-timing`` on the sign-off runs T23S and C10S
     - T23 and C10, routed
     - fails: setup -13.2 ps at SS in func (``m_axi_rvalid`` into the R slice, through two hold delay
       cells, counted from the flat run's reference arrival of 496.8 ps against the
       register's 427.0 ps) and -12.3 ps in scan_shift (``rst_n`` to ``pe_b_valid_reg``); clusters_off
       passes at SS (+3.3 ps); hold passes in every mode at SS and FF (worst +5.0 ps at FF)
   * - T24
     - ``make eco-pca_top THREADS=14`` on T22's routed database (the ECO stage of 70d3d03)
     - 70d3d03
     - 38 ports buffered, 929 slew buffers at a 35% margin, 158 hold buffers; the repair read +5.9 ps,
       the detailed route ended at 0 violations in 2 h 02 min, and setup on its extraction stood at
       -61.2 ps (TNS -3,764.7 ps) at SS; its sign-off (T24S) and databases were lost when the machine
       stopped (``runs/seventh_pass.rst``)
   * - C12, C12S
     - ``make abstract-pca_cluster gds-pca_cluster THREADS=8`` from an empty build folder, then
       ``signoff run signoff/pca_cluster.toml -j 4 --record``
     - 70d3d03
     - ``SIGNOFF PASS``, 28 checks, setup +1.1 ps, hold +5.0 ps, 53.718 mW; flow 67 min, sign-off 34 min
   * - T25
     - ``make global-route-pca_top THREADS=14`` from synthesis, with C12's views
     - 70d3d03
     - global route with 0 overflow, setup +5.4 ps at SS (tree -14.7 ps, as T21), 93,671 cells, 66.2%
       utilization, 1,028 hold buffers; 68 min; ``make route-pca_top THREADS=14`` after it reached 31,101
       and 4,947 violations in two rounds and was killed for memory in the third (33.4 GB, beside E5)
   * - E4
     - ``make eco-pca_cluster THREADS=4`` on C12 with a stage that keeps unchanged nets' wires and fill
     - e0148f6
     - stopped in ``check_placement`` on 292,737 fill-on-fill overlaps (the gap fill ignored the fill put
       back); no route; the stage returned to its form of 70d3d03
   * - E5
     - E4's stage with the gaps filled by the script (519 one-site fillers), ``make eco-pca_cluster
       THREADS=4`` on C12
     - 0c9e20c (the stage not committed)
     - ``check_placement`` passes; the narrow detailed route reached 1,032,738 violations at 60% of its
       first round, as E3, and was stopped by hand; the stage stays as in 70d3d03
   * - H5
     - ``make handoff-pca_cluster HANDOFF_RUN_pca_cluster=H5 THREADS=2`` on C12
     - cf25578
     - the cluster's views written and their checks pass; 6 min 14 s
   * - F1
     - four-state simulation and the bad cases (``doc/checks.rst``)
     - 3a63a6f
     - no control output unknown after reset; each bad case fails for its planted reason
   * - C13, C13S
     - ``make abstract-pca_cluster gds-pca_cluster THREADS=8`` from an empty build folder, then
       ``signoff run signoff/pca_cluster.toml -j 4 --record``
     - 6952568 with the global-route margins of the eighth pass (the cluster's calls unchanged)
     - final netlist and slow timing model equal to C12's (sha256 30baee3e, dfc03d06); ``SIGNOFF PASS``,
       28 checks, setup +1.1 ps, hold +5.0 ps, 53.718 mW; sign-off 39 min 28 s beside the top's flow
       (``runs/eighth_pass.rst``)
   * - E6
     - ``make eco-pca_cluster THREADS=4`` on C13, the narrow route with the fill out during the route
     - 6952568 with the stage of the eighth pass
     - 61 cells changed, 61 wires destroyed; the detailed route went from 0 violations at 20% of its first
       round to 631,241 at 30% (E5: 631,235) and was stopped at 40%; the full reroute stays the default
   * - T26
     - ``make global-route-pca_top THREADS=14`` from synthesis with C13's views and the global-route
       margins, then ``make route-pca_top THREADS=14`` and ``make gds-pca_top FINAL_SOURCE_pca_top=route``
     - c6880f8
     - global route: 94,656 cells, 66.3%, setup +20.1 ps at SS, 0 overflow, 1,005 hold buffers (101
       min); detailed route 0 violations in 2 h 08 min, peak 34.1 GB (``runs/eighth_pass.rst``)
   * - K10
     - SLVT share and clock report, ``make slvt-pca_top clock-report-pca_top FINAL_SOURCE_pca_top=route``
     - T26, routed
     - SLVT 1.1% (1,035 of 94,656); ``clk`` registers 422.6 to 526.3 ps at SS (skew 103.8 ps), cluster
       clock pins 14.6 to 57.0 ps after their target of 248.0 ps
   * - T26S
     - ``signoff run signoff/pca_top.toml -j 10 --only timing`` on T26 with C13's views and C13S
     - c6880f8
     - ``SIGNOFF PARTIAL``: setup -5.6 ps at SS in func and clusters_off (10 endpoints, the dispatcher's
       lane records), scan_shift setup and hold at every corner pass; no slew pin over its limit; open
       in scan_shift: two ``scan_out`` gates over their capacitance limit and 38 unbuffered ``scan_out``
       ports
   * - V1, T27
     - ``make swap-pca_top THREADS=8`` on T26's routed database, then ``make gds-pca_top THREADS=14``
     - c6880f8 with the swap stage
     - 86 cells to their SLVT twins on 29 endpoints; setup -5.6 to +5.1 ps at SS, hold +5.5 ps, in the
       flow's reading of the routed wires; no new route
   * - T27S
     - ``signoff run signoff/pca_top.toml -j 12 --only`` every check but drc, coverage, mutants, goals
       and record, on T27 with C13's views and C13S
     - bea4ca4
     - ``SIGNOFF FAIL``: 21 checks pass (lvs, routing, clocks, gatesim 24 of 24, ir, levels among them);
       setup +5.1 ps at SS and hold +5.5 ps at FF in every mode (slack fails only on its stale pending
       row, removed); open: size, electrical (two scan_out gates' capacitance and 38 unbuffered
       scan_out ports in scan_shift); IR ``VDD`` 1.60%, ``VDDS`` 1.86%, ``VSS`` 1.74%, 319.77 mW; 66 min
   * - H6, H7
     - ``make handoff-pca_cluster HANDOFF_RUN_pca_cluster=C13`` and ``make handoff-pca_top
       HANDOFF_RUN_pca_top=T27``, two threads each
     - bea4ca4
     - every view of both levels written and checked; 223 s and 25 min 46 s
   * - F6
     - flat timing, ``make -j3 flat-timing`` on T27S and C13S
     - bea4ca4
     - passes in every mode at SS and FF: setup +1.1 ps at SS in func, hold +5.0 ps at FF at worst
   * - P13
     - power-off simulation, ``make power-off-netlist`` on the final netlists of T27 and C13
     - bea4ca4
     - passes: 10,153 output checks, 5,113 stream beats, 762 cycles with ``VDDS`` down, the frame after
       restore right in every beat; 2,900 s of simulation
   * - S12
     - scan shift, ``make scan-shift-pca_top`` on the final databases
     - T27 and C13, routed
     - every chain passes (78 chains, 17,356 flops of the top, 6,495 in each cluster), 667 s
   * - T28
     - ``make eco-pca_top THREADS=14`` on T26's routed database, with C13's views
     - f562325 (the ECO stage of c6880f8)
     - 38 ``scan_out`` ports buffered, 9 slew buffers, 7 threshold swaps (setup -5.6 to +5.1 ps), 115
       hold buffers; every signal net routed again, 0 violations (router 1 h 42 min, peak 37.7 GB); setup
       +5.3 ps at SS on the extracted wires; 2 h 06 min (``runs/ninth_pass.rst``)
   * - V2, T29
     - ``make gds-pca_top THREADS=14``: the Vt swap stage on T28's database, the final stage and GDS
     - 9f5fa9b
     - no endpoint under the 5 ps margin, 0 cells swapped, hold +7.2 ps; 94,818 logic cells, SLVT 1.1%
       (``make slvt-pca_top``); 8 min 34 s
   * - K11
     - clock report, ``make clock-report-pca_top``
     - T29, routed
     - ``clk`` registers 423.3 to 524.5 ps at SS (skew 101.1 ps), cluster clock pins 15.1 to 58.1 ps after
       their target of 247.2 ps (``u_cluster2`` the latest); at FF 6.8 to 32.9 ps
   * - T29S
     - ``signoff run signoff/pca_top.toml -j 11 --record`` (every check) on T29 with C13's views and C13S
     - 9f5fa9b
     - ``SIGNOFF FAIL``: 27 checks pass, drc, lvs, routing, clocks, ir, gatesim 24 of 24, bench,
       coverage, mutants and goals among them; setup +5.3 ps at SS and hold +7.2 ps at FF in every mode;
       no slew or capacitance pin over its limit, every output port buffered (electrical fails only on
       its stale pending row, removed); open: size; IR ``VDD`` 1.60%, ``VDDS`` 1.86%, ``VSS`` 1.74%,
       319.77 mW; 1 h 31 min 32 s
   * - H8
     - ``make handoff-pca_top HANDOFF_RUN_pca_top=T29 THREADS=2``
     - 9f5fa9b
     - every view of the top written from T29 and checked (views, three modes' constraints, both
       netlists with 94,831 objects, layout); 21 min 23 s beside T29S
   * - P14
     - power-off simulation, ``make power-off-netlist`` on the final netlists of T29 and C13
     - 9f5fa9b
     - passes: 10,153 output checks, 5,113 stream beats, 762 cycles with ``VDDS`` down, the frame after
       restore right in every beat; 2,918 s of simulation
   * - S13
     - scan shift, ``make scan-shift-pca_top`` on the final databases
     - T29 and C13, routed
     - every chain passes (78 chains, 17,356 flops of the top, 6,495 in each cluster), 13 min 37 s
   * - T29E
     - ``signoff run signoff/pca_top.toml -j 8 --only electrical`` on T29 after the electrical pending
       row was removed
     - 9f5fa9b with the row removed
     - electrical passes, 19 of 19 items (``SIGNOFF PARTIAL``); 13 min 04 s
   * - F7
     - flat timing, ``make -j3 flat-timing`` on T29S and C13S
     - 9f5fa9b
     - **fails**: setup -0.05 ps at SS in func on ``m_axi_rdata[109]`` into the R slice, whose port
       reference in the flat session arrives 56.9 ps after T29S's; the five other sessions pass
       (clusters_off +5.3 ps, scan_shift +39.0 ps at SS, hold +5.0 ps at FF at worst); 11 min 45 s
   * - F7P
     - probe: F7's ``func`` SS session with the chosen port references printed (script copy outside
       the repository)
     - T29S and C13S
     - the flat session counts ``clk`` port budgets from
       ``u_cluster1/g_column[3].u_column.hold_sums[72]_reg/CLK`` at 494.3 ps; T29S from
       ``list_base[31]_reg/CLK``
   * - F8P
     - probe: flat timing under the top's standalone SDC (H8) with the parasitics read before and after
       it, as up to F7, in ``func`` at SS, and the worst path reported in both forms (script copy
       outside the repository)
     - T29S and C13S, H8's SDC
     - setup -355.9 ps inside every cluster (``load_parity_reg`` to ``u_sequencer.alloc_count[3]_reg``):
       each wire's capacitance read twice (32.8 fF becomes 58.4 fF on the path's first net), since no
       timing update fell between the two ``read_spef`` calls; with the committed SDC, whose procedure
       times the netlist between them, the same path reads +61.7 ps (32.8 fF) and the session -0.05 ps
       (F7). The check now reads the parasitics once, after the SDC
   * - F8
     - flat timing, ``make -j3 flat-timing`` under the top's standalone SDCs of H8, parasitics read once
     - 1995bc3 (the check); T29S and C13S
     - passes in every mode at SS and FF: setup +1.1 ps at SS in func (inside the clusters,
       ``g_column[5].u_column.high_products[35]_reg``), clusters_off +5.3 ps, scan_shift +39.0 ps; hold
       +5.0 ps at FF at worst; 5 min 12 s
   * - R3
     - ``make signoff SIGNOFF_FLAGS_pca_cluster=--release SIGNOFF_FLAGS_pca_top=--record
       HANDOFF_RUN_pca_cluster=R3 HANDOFF_RUN_pca_top=R3`` in a clean checkout with an empty build folder
       (both levels; cluster flow at 8 threads, top flow at 14)
     - 90ed6eb
     - cluster: layout byte-identical to C13, ``SIGNOFF PASS`` with the release bars (29 checks, 2,790 s
       at 3 jobs), views and own checks pass. Top: place stage buffered 48 ``scan_out`` ports, routed
       to 0 violations with no ECO stage; ``SIGNOFF FAIL``, 27 checks pass (setup +8.4 ps SS, hold
       +6.1 ps FF, drc, lvs, ir 1.86%, gatesim 24 of 24), electrical fails on 3 slew pins (worst
       ``wire3855/A`` 496.4 ps at SS), size open; views, scan shift, SLVT 1.6%, clock report,
       four-state, power-off and flat timing (+1.1 ps, +5.0 ps) pass. 5 h 34 min 38 s, exit 2
       (``runs/tenth_pass.rst``)
   * - S14
     - probe: slew on R3's routed top at SS. A session on R3's final database and sign-off SPEF with
       every input pin's slew listed; a flat-timing session (both netlists, as F8) with
       ``report_check_types -max_slew`` added; the same top session with the cluster's slow view
       given ``max_transition`` on its pins; and, on R3's global-route database with those views,
       ``repair_design -max_wire_length 130`` at the stage's margins on placement estimates (script
       copies outside the repository)
     - R3 (90ed6eb); the views and limit of c061fea
     - 351 of the clusters' input pins over 320 ps at SS (up to 1,068 ps on ``u_cluster0/cfg_c_in[3]``;
       247 on ``fetch_rsp_data``), unseen by R3's sign-off since the cluster's views carry no slew
       limit; the flat session lists 351: 348 input and hold buffers just inside the clusters and R3's 3
       (the clamp's pin 336.4 ps there). With the limit on
       the view's pins the top session lists 354 pins (the 351 and R3's 3). The 200 um repeater spans:
       ``wire3855/A`` 496.4 ps on 199 um of M2 (6.6 kohm, 39 fF); eight more spans of 192 to 230 um
       at 250 to 323 ps. The repair probe took 389 violations on placement estimates to 30 (cluster
       ``scan_in`` pins, whose drivers case analysis holds constant in that session) with 566 buffers
   * - R4
     - ``make signoff SIGNOFF_FLAGS_pca_cluster=--release SIGNOFF_FLAGS_pca_top=--record
       HANDOFF_RUN_pca_cluster=R4 HANDOFF_RUN_pca_top=R4`` in a clean checkout with an empty build folder
       (both levels; cluster flow at 8 threads, top flow at 14)
     - c061fea
     - cluster: layout byte-identical to R3's, views with the slew limit, ``SIGNOFF PASS`` with the
       release bars (29 checks, 2,858 s at 3 jobs), views and own checks pass. Top: place +1.0 ps,
       tree -3.7 ps, global route +16.3 ps with 0 overflow and 95,937 cells, detailed route to 0
       violations in 1 h 47 min, Vt swap +7.7 ps; sign-off 4,851 s at 12 jobs: slack passes (setup
       +7.7 ps SS, hold +2.0 ps FF), DRC, LVS, IR, gatesim 24 of 24 and the rest pass, size open,
       electrical fails on 4 slew pins (worst ``wire1648/A`` 532.1 ps), no cluster pin over the
       limit. Scan shift, SLVT, clock report, four-state, power-off and flat timing exit 0; their
       figures and the total time were lost with the build folder (``runs/eleventh_pass.rst``)
   * - R5
     - ``make signoff SIGNOFF_FLAGS_pca_cluster=--release SIGNOFF_FLAGS_pca_top=--record
       HANDOFF_RUN_pca_cluster=R5 HANDOFF_RUN_pca_top=R5`` in a clean clone (the cluster built at
       eddc76a, whose cluster inputs are the same bytes)
     - 2166ebf (test pins on the west edge)
     - cluster: ``SIGNOFF PASS`` with the release bars (29 checks, 1,633 s), own checks pass. Top: flow
       7,362 s; place -11.3 ps, tree -38.7 ps, global route +17.8 ps with 0 overflow and 96,187 cells,
       detailed route 0 violations in 55 min, Vt swap +8.0 ps (70 SLVT cells); no wire in the die's
       margin. Sign-off stopped at 2,652 s (DRC and routing unfinished): electrical fails on one net
       (``test_mode``'s ``INVx1`` on 30 fF of clamp enable, 388.3 ps), slack on hold at FF (-0.28 ps,
       ``scan_in[28]``), clocks on 20 late port registers (48.1 ps against 44.4 ps), size open; 21
       other checks pass (``runs/twelfth_pass.rst``)
   * - R6
     - ``make signoff SIGNOFF_FLAGS_pca_cluster=--release SIGNOFF_FLAGS_pca_top=--record
       HANDOFF_RUN_pca_cluster=R6 HANDOFF_RUN_pca_top=R6`` in a clean clone whose build folder started
       as a copy of R5's (stages rebuilt where their inputs changed)
     - acf84ab (ECO stage in the top's chain, with its port register step)
     - cluster: ``SIGNOFF PASS`` with the release bars (29 checks, 1,943 s). Top: ECO on R5's routed
       database (22 port registers one buffer earlier, 7 slew buffers, 88 hold buffers), detailed route
       0 violations in 1 h 01 min, Vt swap +13.3 ps (36 SLVT cells), flow 4,692 s. Sign-off 2,608 s,
       ``SIGNOFF OPEN``: 27 checks pass (setup +13.3 ps SS, hold +9.2 ps FF, shift +15.7 ps, clocks 24
       of 24, DRC 0, LVS, IR 1.86%, gatesim 24 of 24); electrical open on the clamp enables'
       ``test_mode`` inverter (388.1 ps), size open; views, scan shift, SLVT, clock report, four-state,
       power-off and flat timing (+1.1 ps, +5.0 ps) pass. 2 h 11 min (``runs/twelfth_pass.rst``)

Records:

- ``cluster_trial.rst``: the cluster's first placements (C1 to C3), its size, the scan chain count and the
  outline.
- ``top_trial.rst``: the top's grid, its placements (T1 to T3) and the scan port paths.
- ``pca_cluster_place.txt`` and ``pca_top_place.txt``: report excerpts of C4 and T2, with the pictures.
- ``bench_yosys.rst``: why the mutation flow first failed with no mutant on, and the throughput changes.
- ``full_pass.rst``: the cluster to GDS and through the full sign-off (C6), the top to its clock tree
  and global route (T6 to T8), with the probes of its congestion.
- ``second_pass.rst``: the cluster's sign-off pass (C7), the top's route stage from T9 to T15, the top's
  first full sign-off (T13S) with the own checks on its routed netlists, and the probes behind each change.
- ``clock_tree.rst``: the top's tree stage on T10's placement (K2 to K7): cluster pins balanced to the
  registers less the cluster's insertion, ``pclk`` leaves, SRAMs and late port registers one buffer
  earlier.
- ``third_pass.rst``: the RTL batch after T13S and its case review, the cluster's sign-off on the new RTL
  (C8), T15's full sign-off (T15S), the top on the new RTL (T16 to T18) and the ECO stage's first trial.
- ``pca_top_t10_cts.png`` and ``pca_top_t13_route.png``: the top after T10's clock tree and after T13's
  routing.
- ``fourth_pass.rst``: the R channel's reader slice, the floorplan check's fix (C11), the cluster rebuilt
  by ``make`` (C10), the cluster's release runs (R1, R2) and the top's run T21 on the current RTL.
- ``power_grid.rst``: the top's redrawn grid and bumps, with the static-drop probes G8 to G26 on T13's
  placed and routed databases at T13S's power, and the global routes of its placement with each grid
  (G27, G28).
- ``seventh_pass.rst``: the ECO round on T22 (T24) and why it lost setup, both levels rebuilt from an
  empty build folder (C12, C12S, T25), and the narrower ECO route's trial on the cluster (E4).
- ``eighth_pass.rst``: the cluster rebuilt and signed off again (C13, C13S), the narrow ECO route with
  no fill (E6), the top with margins in its global-route stage (T26), its timing sign-off (T26S) and
  the Vt swap stage on its routed database (V1, T27), T27's sign-off (T27S) and own checks (H6, H7, F6,
  P13).
- ``tenth_pass.rst``: the place stage's port buffers, flat timing's reference (F8P, F8) and the
  release run of both levels from a clean checkout (R3).
- ``eleventh_pass.rst``: the slew at the clusters' pins and on the top's long repeater spans (S14), the
  views' slew limit and the top's wire length, and the release run of both levels from a clean
  checkout (R4).
- ``twelfth_pass.rst``: the test pins on the west edge, the release runs R5 and R6, and the ECO stage's
  port register step.
- ``ninth_pass.rst``: T26 through the ECO stage (T28), the Vt swap and final stages (V2, T29), T29's
  full sign-off (T29S) and own checks (K11, H8, F7, P14, S13), with T29's routed picture
  (``pca_top_t29_route.png``) and worst paths (``pca_top_t29_paths.txt``).
