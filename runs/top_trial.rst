Top trial runs (T1 to T4)
=========================

The top was synthesized with the four clusters as macros from the placed cluster's abstract, then
floorplanned, given its grid and placed with ``make place-pca_top`` (four to eight threads).

Size
----

Synthesis gave 67,897 cells and 15,220 flops for T1, and 75,835 cells and 16,814 flops for T2, whose
dispatcher holds a whole list record per cluster. The estimate was 18,000 cells and the planned limit is
36,000. The largest parts are the point engine (about 21,500 cells in
a unit synthesis, 11,800 of them the distance array), the AXI engine (about 18,000, of which the four
write-back FIFOs are 7,800) and the coalescing table (about 8,300). The size check of sign-off allows 1.5
times the planned cells, so the top is over it. This stays open, and the write-back FIFOs and the
dispatcher's list buffers are the first places to cut.

Power grid
----------

The first grid put ``VDDS`` only over each cluster. ``check_power_grid`` walks a net from one node and
needs it joined in metal, so four islands never pass:

.. code-block:: text

   [ERROR PSM-0069] Check connectivity failed on VDDS.

M8 and M9 now carry ``VDD``, ``VSS`` and ``VDDS`` over the whole die in 2.0 um straps at 12.5 um (a
quarter of the bump pitch), so every 16 um pad covers a strap of each net, and each cluster gets M7
straps onto its M6 pins. All three nets then pass. ``make bumps-pca_top`` places the bumps on a 50 um
grid aligned to the clusters (6 ``VDDS`` and 2 ``VSS`` over each cluster, ``VDD`` and ``VSS`` over the
spine and flanks: 14 ``VDD``, 24 ``VDDS``, 22 ``VSS``) and writes their source points for sign-off. IR drop
has not been analysed yet.

Placement
---------

Timing-driven and routability-driven global placement both failed on the first tries: the clusters'
blocked layers read as overflow, and repair stopped on the ``dont_touch`` clamp cells (RSZ-3006,
ODB-0370). The clamps and clock gates are now left free during repair and given their masters back after
it. Port buffers that landed over a cluster needed ``-max_displacement`` in detailed placement.

T1 (40 scan ports) placed with WNS -307.5 ps, and every miss was on a scan port:

.. code-block:: text

   scan_out of the cluster chains    33 endpoints, worst -307.5 ps
   u_cluster3/scan_in                 8 endpoints, -184.4 ps
   u_cluster1/scan_in                 7 endpoints,  -84.2 ps
   coordinate_address                10 endpoints,  -15.6 ps (worst register to register)

The cluster chains run from the north-east cluster to the test pins in the west flank, about 600 um,
against the functional port budget of 400 ps. Scan pins carry data only while shifting, so the top now
ANDs the cluster chains' inputs and outputs with ``scan_en``. Case analysis holds ``scan_en`` low in the
functional modes, which removes those paths from functional timing without an exception, and keeps the
long wires still.

Floorplan: the die is 466.67 x 312.12 um, the spine 119.88 um, the channel between the cluster pairs
10.80 um and the flanks about 37.9 um.

T2 (the current RTL, 76 scan ports) placed with WNS -49.1 ps and TNS -3,469.5 ps in ``func`` and
``clusters_off``. The cluster scan pins no longer appear. Timing repair had reached -18.7 ps, and
legalization, which moved cells up to 92 um, lost 30 ps of it. The three worst paths start at one flop:

.. code-block:: text

   u_axi.u_write.g_wb[0].u_wb_fifo.chan_rst_reg -> 10 buffers -> clamp B at 545-645 ps
     -> clamp (90-100 ps) -> fetch_req_valid[2]_reg/D   slack -49.1 ps

Synthesis merged the power sequencer's isolation register with an identical channel-reset register, so
that flop drives all 712 clamp enables. One isolation register per cluster, placed by its clamps, is the
fix in the RTL. It is not made yet.

T3 repeated the timing repair after legalization on T2's database (outside make) and reached -34.0 ps,
within the 44 ps allowed. ``flow/place.tcl`` now does this on every run, but no make run has used it yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization of the core
     - func WNS (ps)
     - func TNS (ps)
     - scan_shift WNS (ps)
   * - T1
     - 70,985
     - 63.6%
     - -307.5
     - -7,390
     -
   * - T2
     - 79,301
     - 64.8%
     - -49.1
     - -3,469.5
     - -43.2
   * - T3
     -
     -
     - -34.0
     - -2,338.6
     -

In ``scan_shift``, ``rst_n`` passes the bypassed reset synchronizers to every flop and misses its 888 ps
bound by 43.2 ps. T2 also had 27 own chains of 619 to 620 flops for 16,716 flops, so the top now has 29
own scan chains (77 scan ports). Neither has been rerun.

T4 rebuilt the top through make on the RTL with 77 scan ports and the added repair pass. It placed with
WNS -16.9 ps and TNS -914.0 ps in ``func``, within the 44 ps allowed. The 28 own chains on ``clk`` hold 597
flops each, the ``pclk`` chain 92, and the floorplan check passes. The worst paths are the write-back FIFO
data and the registered cluster requests behind the clamps. The merged isolation register is still
there, and ``clusters_off`` and ``scan_shift`` were not reported in this run.
