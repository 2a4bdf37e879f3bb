Own checks
==========

Sign-off judges each level on its own, so we keep four checks of our own for what it leaves out: unknown
outputs after reset, the share of SLVT cells, the clock arrivals at each level's sinks and timing across
the hierarchy. Each check is a script under ``scripts/`` with its make targets in ``mk/checks.mk``, and
writes its logs and reports under ``build/checks/``. Each has a bad case under ``tests/cases/``, and its
``-bad`` target passes only when the check fails on that case for the planted reason.
``make checks-bad`` runs all four bad cases in about a minute.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Input
     - Passes when
     - Bad case
   * - Four-state simulation
     - ``four-state``
     - ``rtl/``
     - no checked output of ``pca_top`` is X or Z after reset
     - IRQ_ENABLE without reset
   * - SLVT share
     - ``slvt-LEVEL``
     - ``build/LEVEL/final.odb``
     - at most 35% of the level's logic cells are SLVT
     - 4 SLVT cells of 10
   * - Clock tree report
     - ``clock-report-LEVEL``
     - ``build/LEVEL/final.odb``
     - every clock has a built tree and reaches its registers
     - four flops on the clock port
   * - Flat timing
     - ``flat-timing``
     - both levels' sign-off runs
     - no negative setup or hold slack, every loaded net annotated and every endpoint constrained
     - cluster parasitics missing

``CHECK_STAGE`` picks another database for the two level checks, for example ``make clock-report-pca_cluster
CHECK_STAGE=cts``. ``FLAT_RUNS`` (default ``build/signoff``) names the folder that holds the runs
``pca_top`` and ``pca_cluster`` of ``signoff run``.

Four-state simulation
---------------------

The bench ``tests/four_state/pca_four_state_tb.sv`` drives ``pca_top`` from reset through a short piece
of normal work and checks the outputs at every cycle in between. ``clk`` runs at 0.888 ns and ``pclk`` at
4 ns. Every ``clk`` edge falls on an even picosecond and every ``pclk`` edge on an odd one, so outputs
are sampled at the falling edge of their own clock and never at an edge of the other. The bench holds
``rst_n`` low for 20 ``clk`` cycles and ``presetn`` for three ``pclk`` cycles more, keeps ``scan_en`` and
``test_mode`` low, raises
``vdds_good`` 40 cycles after ``vdds_req`` and drops it 40 cycles after the request ends, and offers a
random stream beat in about half the cycles. The AXI responder takes requests at random readies, answers
reads in order with random data (neighbor lists read as zeros, so each list holds point 0 as a real
neighbor) and answers each write burst with OKAY.

Over APB the bench reads ID, STATUS, POWER_STATUS and an unmapped address, enables every interrupt, sets
AXI_ATTR, samples one centroid from two points, powers the clusters up, encodes one centroid with K 1,
C_in 8 and C_out 16, powers them down again and reads STATUS. A wrong ID, an unexpected PSLVERR, a missing
PREADY or a job that does not finish is an error too. The run ends after 4,000 checked ``clk`` cycles.

Checks start at the fifth rising edge after the reset pin rises, when the domain acts again.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready``, ``m_axi_rready``,
       ``m_axi_wstrb``, ``stream_out_valid``, ``vdds_req``, ``irq``, ``scan_out``
     - every ``clk`` cycle
   * - ``apb_pready``, ``apb_pslverr``
     - every ``pclk`` cycle
   * - ID, address, length, size, burst, lock, cache, protection and QoS of AW and AR
     - while the channel's valid is high
   * - ``m_axi_wlast``, ``m_axi_wdata``
     - while ``m_axi_wvalid`` is high
   * - ``stream_out_data``
     - while ``stream_out_valid`` is high
   * - ``apb_prdata``
     - while ``apb_pready`` is high in an access

The AXI payloads leave register slices without reset, so they are unknown until the first request and
are checked only with their valid. The scan chains are stitched after synthesis and the RTL ties
``scan_out`` low, so only its gating is checked here. The netlist shift is covered in the scan shift
simulation note.

Icarus Verilog 13 stops on selects of packed arrays with a variable index in ``pca_dispatch`` and
``pca_dispatch_lane``. The RTL is therefore elaborated by ``read_slang``, the same front end as synthesis,
and ``scripts/four_state.tcl`` turns each process into muxes and flops with ``proc`` and writes the result
without any optimization. The memories and kit cells stay black boxes there and Icarus simulates them
from ``tb/models/``. Note that an unknown select then merges both mux inputs, as gates do, where an
``if`` in the RTL would take its else branch. Case statements behave as in the RTL.

The run prints ``FOUR-STATE FAIL`` with the output's name and the time at which it is first unknown, and
ends with ``FOUR-STATE PASS`` and the counts of checked cycles, APB accesses and AXI bursts. It takes
about 30 s. ``tests/cases/four_state_bad.patch`` removes the reset of IRQ_ENABLE from a copy of
``pca_regs.sv``. ``irq`` is then unknown from the first power_done event until software writes IRQ_ENABLE,
and ``four-state-bad`` passes only when the run names ``irq``.

SLVT share
----------

``scripts/slvt_share.tcl`` counts the level's cells by the threshold suffix of their ASAP7 names (``_L``,
``_SL``, ``_R``) on a database or a DEF, and fails when SLVT cells are more than 35% of them. Tap, end
cap, fill and decap cells (LEF classes WELLTAP, SPACER and ENDCAP, and the masters ``TAPCELL*``,
``FILLER*`` and ``DECAP*``) are left out, as are the SRAMs and the hardened clusters, which count at their
own level. Every other cell counts, including flops, clock buffers, clock gates, clamps and tie cells. A
cell without one of the suffixes counts as "other" and is named.

``tests/cases/bad_slvt.def`` holds 4 SLVT, 5 LVT and 1 RVT logic cells, which is 40%, and four physical
cells. With those counted the share would be 29% and the check would pass, so the case also shows that
they are left out.

Clock tree report
-----------------

``scripts/clock_report.tcl`` reports, for each clock at one corner, the late arrival of the rising edge
at every register clock pin and at every SRAM clock pin, as minimum, mean, maximum and spread (the
skew). The make target runs it once at SS and once at FF, each in a session of its own, and writes
``build/checks/LEVEL/clock_SS.txt`` and ``clock_FF.txt``. The level's ``func`` SDC is read with
``clock_tree_built`` set, and clocks are propagated. A database with a SPEF of the same name beside it
(``final.odb`` and ``final.spef``) is timed with that extraction. Otherwise the wires are estimated from
placement, with clock wires on M5.

Sign-off counts only one level's registers, so at the top the report also lists the arrival at the
``clk`` pin of each ``pca_cluster`` instance. That arrival plus the cluster's own insertion delay is
where the cluster's registers are clocked. The insertion is read from the cluster's view of the same
corner, as the middle of its shortest and longest clock-tree path. Each pin's target is the mean
arrival of the top's registers less that insertion, and the report gives the pin's offset from it.
The report fails when the view has no clock-tree path.

Before any arrival is taken, the clock network is traced from each clock port through buffers,
inverters and clock gates. The check fails when a clock has no buffer in it or when one of its nets
drives more than 100 sinks, which is far above a leaf of the tree. A placed database therefore fails
with ``CLOCK FAIL``, as does ``tests/cases/bad_clock_tree.def``, where four flops hang on the clock port.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the whole block in ``sta`` from the files of both levels' sign-off
runs: ``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef`` of each. The top's netlist holds the
clusters as instances of ``pca_cluster``, which the cluster's netlist defines, so the design links as one
hierarchy. The top's SPEF is read on the top and the cluster's SPEF on each of the four instances with
``read_spef -path``.

The kit's Liberty of the corner comes from ``kit_libraries`` in ``flow/settings.tcl`` and the SRAMs'
Liberty from the platform. A clock gate whose test enable is held high passes no rising edge in
OpenSTA, so in ``scan_shift`` no register behind a gate would be timed. The script reads the kit's
sequential views from copies without the condition on that arc, as sign-off does.

Each mode's standalone SDC from the top's hand-off views (``build/handoff/pca_top/pca_top_MODE.sdc``;
``FLAT_SDC`` names another folder) is read with ``clock_tree_built`` set, and the parasitics once,
after it. The standalone SDC names its reference registers and times nothing. Read twice with no
timing update between them, OpenSTA adds the second SPEF's wire capacitance to the first's (probe
F8P: the cap of every wire counted twice, -355.9 ps inside a cluster). Clocks are propagated, and analysis is on-chip variation with recovery, removal and clock gating
checks. Each mode and corner runs in a session of its own, six in all, because an SDC can't be taken
back in a session. They take about three minutes each and 3 GB of memory, and run side by side under
``make -j``.

A session fails when:

- a netlist, a SPEF, a Liberty file or the SDC is missing,
- a driver with loads has no parasitics, or only some of its loads have them,
- an endpoint is unconstrained, except inside a cluster whose ``clk`` pin has no clock (all four in
  ``clusters_off``),
- setup or hold slack is negative.

``flat-timing`` prints one line a session with the worst setup and hold slack and the number of
unconstrained endpoints, and fails if any line says FAIL. The worst paths of each session are in
``build/checks/flat_timing/MODE_CORNER_paths.txt``.

The port budgets count from the mean clock arrival at the top's own registers (``doc/integration.rst``,
Port budgets). The standalone SDC names the register nearest that mean as every budget's
``-reference_pin``, since ``write_sdc.tcl`` evaluates the constraints on the top's layout, where each
cluster is one macro. Up to F7 the session sourced the committed constraints on the flat netlist
instead, and their procedure then took the mean over the clusters' registers too: on T29 a register
in ``u_cluster1`` at 494.3 ps against 437.4 ps (probe F7P), 56.9 ps taken from every ``clk`` input
budget, and F7 failed by 0.05 ps on one R-channel input. F7's result stands in ``runs/runs.rst``; F8
is the same pair of layouts under the corrected reference. Hold inside a cluster can read 4 to 6 ps
worse flat than alone, so the cluster's own hold margin must cover that.

The first session on the routed top is F2 in ``runs/runs.rst``.

``tests/cases/flat_timing_bad`` holds the two run folders with the cluster's parasitics left out, and
``flat-timing-bad`` passes only when the session names the missing SPEF.
