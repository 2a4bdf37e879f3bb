Integration of pca_top
======================

``pca_top`` is a hard macro of 483.948 x 320.760 um for the perception SoC. The top's own logic runs
on the always-on rail ``VDD``. Four copies of the hardened ``pca_cluster`` (196.560 x 98.280 um) sit
on the switched rail ``VDDS``, which the SoC regulator switches at the accelerator's request. Both
rails are 0.7 V and share ``VSS``.

The views described here are those of the release run R13, of the current RTL. R13 built both levels
from an empty build folder in a clean checkout: ``make -j2 route-pca_top`` at commit 2a5b9c1, then, in
the same checkout with ``flow/eco.tcl`` of commit 44b5517 (the ECO stage's step for early port
registers, the one flow input that differs), ``make signoff SIGNOFF_FLAGS_pca_top=--record
HANDOFF_RUN_pca_cluster=R13 HANDOFF_RUN_pca_top=R13``; each ``MANIFEST.txt`` therefore names commit
2a5b9c1 "with local changes". ``make signoff`` writes and checks each level's views from the layout
that it has just made, then runs sign-off on them. The cluster's sign-off ends ``SIGNOFF PASS``, the top's
``SIGNOFF OPEN`` with its size alone open (see Open misses). The views carry the bump grid below and 78
scan port pairs, numbered as the tables below give them. The clock arrivals are from R13's sign-off
(its ``clocks`` check) and clock report, the view sizes from its build folder and the view checks from
its hand-off check logs. The SDC comparison further down was measured on the earlier layouts T15 and C6
alone and has not been made on R13's views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Timed to it
   * - ``clk``
     - 888 ps (1.125 GHz)
     - 27 ps, 8 ps
     - AXI, stream, ``vdds_req``, ``irq``, scan chains 0 to 28 and 30 to 77
   * - ``pclk``
     - 4 ns (250 MHz)
     - 27 ps, 8 ps
     - APB, scan chain 29

The two clocks are asynchronous, and either may run slower than its rated frequency. Every path
between them ends on a two-flop synchronizer or on a bus held still by the bridge's request and
acknowledge. Each direction is bounded by ``set_max_delay 888 -ignore_clock_latency`` with its hold
check removed, and integration should keep the same bound rather than cut these paths. In
``scan_shift`` both clocks run at 10 ns. ``clk`` enters at the middle of the south edge, between the
southern clusters, and ``pclk`` near the south-east corner.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer of their own
clock: two flops with an asynchronous clear, then two plain flops. The core is in reset from the third
rising ``clk`` edge after ``rst_n`` falls, and acts again on the fifth rising edge after it rises. The AXI handshake outputs (``m_axi_arvalid``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_rready``, ``m_axi_bready``) are cleared by ``rst_n`` at once and stay low
until the core reset ends, as AXI4 asks of a manager. The
same counts in ``pclk`` edges hold for ``presetn``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted alone
   * - ``rst_n`` (also the AXI port's ARESETn)
     - Resets every core register, the point and encode engines, the power sequencer and the stream
       pipe. The AXI interconnect and the memory behind it must be reset with it, because no
       transaction survives it. The sequencer starts in DOWN, so ``vdds_req`` falls and the clamps
       close on the same edge. An APB access that is in its access phase while the APB side holds
       its copy of this reset ends with ``apb_pslverr`` high. The other cases are given in the
       interface note (Where requests meet).
   * - ``presetn``
     - Resets the APB side of the register bridge. An access in progress is abandoned and may or may
       not have taken effect. Core jobs, AXI traffic and the stream continue.

The ``vdds_good`` synchronizer has no reset.

Power sequence
--------------

Software moves the cluster rail through POWER_CTRL and reads the sequencer in POWER_STATUS, both over
APB. The regulator sees only the handshake: it ramps ``VDDS`` up while ``vdds_req`` is high and raises
``vdds_good`` once the rail is good, and it ramps ``VDDS`` down after ``vdds_req`` falls and then drops
``vdds_good``. ``vdds_good`` may change at any time.

After ``vdds_req`` falls, the regulator may still raise ``vdds_good`` for the earlier request, but no
later than 15 ``clk`` cycles after the fall. That is 13.3 ns at the rated 1.125 GHz clock, and a slower
``clk`` only lengthens the allowed time. To cover it, the sequencer in DOWN judges ``vdds_good`` only on
samples that it took 16 or more cycles after ``vdds_req`` fell, so it waits 16 cycles plus the
synchronizer's two. This holds after a core reset as after DRAIN.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Fields used here
   * - STATUS
     - 0x004
     - [1] encode_busy, [6:4] power state
   * - IRQ_STATUS
     - 0x008
     - [2] encode_aborted, [3] power_done (write 1 to clear)
   * - IRQ_ENABLE
     - 0x00C
     - [3] power_done
   * - POWER_CTRL
     - 0x080
     - [0] on, the target state of the rail
   * - POWER_STATUS
     - 0x084
     - [2:0] state (0 OFF, 1 UP, 2 RESET, 3 ON, 4 DRAIN, 5 DOWN), [3] synchronized ``vdds_good``,
       [4] ``vdds_req``

Power-up goes OFF, UP, RESET, ON:

.. list-table::
   :header-rows: 1

   * - Step
     - APB access
     - What follows
   * - 1
     - write 0x008 to IRQ_ENABLE (0x00C), if the interrupt is wanted
     -
   * - 2
     - write 0x1 to POWER_CTRL (0x080)
     - UP: ``vdds_req`` rises, the clusters stay clamped, stopped and in reset
   * - 3
     - wait for ``irq``, or read POWER_STATUS (0x084) until [2:0] is 3
     - after ``vdds_good`` is seen high, RESET holds the cluster reset for 16 cycles with the clocks
       running, then ON opens the clamps
   * - 4
     - write 0x008 to IRQ_STATUS (0x008)
     - power_done is cleared

Power-down goes ON, DRAIN, DOWN, OFF:

.. list-table::
   :header-rows: 1

   * - Step
     - APB access
     - What follows
   * - 1
     - read STATUS (0x004) until [1] is 0, unless the encode job may be aborted
     - an encode job still running when the rail goes down is aborted and sets encode_aborted
   * - 2
     - write 0x0 to POWER_CTRL (0x080)
     - DRAIN: the clamps close, the cluster clocks stop and the cluster reset is asserted on one edge
   * - 3
     - wait for ``irq``, or read POWER_STATUS (0x084) until [2:0] is 0
     - DOWN: ``vdds_req`` falls once the vectors already taken are written and the reads already
       requested have returned. OFF follows once ``vdds_good`` is seen low after the wait above
   * - 4
     - write 0x008 (0x00C if the job was aborted) to IRQ_STATUS (0x008)
     - power_done and encode_aborted are cleared

POWER_CTRL is a target, so a write during a transition takes effect when the transition ends. After a
core reset the state is DOWN and a power-up waits until ``vdds_good`` has been seen low. ENCODE_CMD is
refused with ``apb_pslverr`` unless the state is ON. Every encode job loads the weights again, because
no cluster state is retained. With ``test_mode`` high, ``vdds_req`` is high and the clamps and cluster
clock gates are open, whatever the sequencer holds.

On a core reset the clamps close on the same edge as ``vdds_req`` falls. The regulator's ramp must then
outlast the clamp enable's path to the 712 clamps (one gate and its buffers). The ramp time is not
given in the interface note, so this margin has not been checked.

Bumps and power grid
--------------------

Bumps stand on a 50 um grid with 16 um pads, and the grid's origin is set so that every cluster holds as
many whole pads as its size allows. Over each cluster the bumps form a chessboard of four ``VDDS`` and
four ``VSS`` bumps. Elsewhere ``VDD`` and ``VSS`` alternate in the same chessboard. On R13's database
``scripts/power_sources.tcl`` (``make bumps-pca_top``) places the grid's origin at (17.00, 35.38) um and
gives 60 bumps, with source points equal to those committed for the sign-off's IR analysis:

.. list-table::
   :header-rows: 1

   * - Net
     - Over the clusters
     - Over the spine and flanks
     - Source points
   * - ``VDD``
     - 0
     - 14
     - 112
   * - ``VDDS``
     - 16
     - 0
     - 176
   * - ``VSS``
     - 16
     - 14
     - 280

The pads land on M9. Over the spine and flanks, M8 and M9 carry ``VDD`` and ``VSS`` alone in 2.0 um
straps at 8.0 um for each net; below them the top's grid has M7 straps at 10.8 um, M6 and M5 straps at
5.4 um and M1 and M2 rails. Over each cluster, M7 (0.544 um straps at 1.28 um), M8 and M9 (2.0 um straps
at 6.0 um for each net) carry ``VDDS`` and ``VSS`` alone, and M7 joins the block's own supply pins,
which are its M6 straps (``VDDS`` and ``VSS``). Every pad covers at least one M9 strap of its net,
since the script stops on a bump that finds none. The M9 straps are the macro's supply pins (60
``VDD``, 134 ``VDDS`` and 60 ``VSS`` shapes in ``pca_top_pins.tsv``). A 0.5 um M9 strap across the spine for each column of clusters and a 0.5 um M8 strap across the channel
for each row join the clusters' ``VDDS`` grids. The top's abstract blocks M1 to M9 over the whole die,
so nothing can be routed across it. The grid's design and its drop are in the power note (Power intent
and the power-off simulation, Power grid).

Pins
----

Signal pins stand on the die edge and reach 0.4 um into it. Within each group they follow the names
in dictionary order and alternate between the two layers given. The coordinates of every pin are in
the pin order view (``pca_top_pins.tsv``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span (um from the south-west corner)
   * - north
     - AXI read channels (``m_axi_ar*``, ``m_axi_r*``)
     - M5, M7
     - x 2.3 to 39.9
   * - north
     - AXI write channels (``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``)
     - M5, M7
     - x 444.0 to 481.7
   * - west
     - ``stream_in_data``, ``stream_in_valid``
     - M4, M6
     - y 100.7 to 220.1
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - M4, M6
     - y 60.6 to 100.3
   * - east
     - ``stream_out_data``, ``stream_out_valid``
     - M4, M6
     - y 100.7 to 220.1
   * - south
     - ``clk``, ``rst_n``
     - M5, M7
     - x 239.3 and 244.7
   * - south
     - ``apb_*``, ``irq``, ``pclk``, ``presetn``, ``vdds_good``, ``vdds_req``
     - M5, M7
     - x 444.2 to 481.6

No signal pin stands over a cluster, because the global router gives no layer any room there. Every
signal pin of the cluster is on its north edge on M5, west to east: ``scan_in``,
``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``cfg_*``, ``work_*``, ``fetch_req_*``, ``fetch_rsp_*``,
``wb_*``, ``status_idle``, ``scan_out``. The northern clusters are mirrored about the x axis, so their
pins face the spine too.

Port budgets
------------

Every budget is an external delay counted from the mean clock arrival at the top's registers, not
from the clock pin. In the committed constraints ``at_mean_arrival`` finds the register nearest that
mean, and the standalone SDC names it as the ``-reference_pin`` of every input and output delay. Every
``-min`` delay is 0. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs are loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``clusters_off`` (ps)
     - ``scan_shift`` (ps)
   * - ``m_axi_*``
     - ``clk``
     - 400 in and out
     - 2000
   * - ``stream_in_*``
     - ``clk``
     - 355
     - 2000
   * - ``stream_out_*``
     - ``clk``
     - 440
     - 2000
   * - ``apb_*``
     - ``pclk``
     - 2000
     - 2000
   * - ``vdds_req``, ``irq``, ``scan_en``, ``test_mode``
     - ``clk``
     - 400
     - 2000
   * - ``scan_in``, ``scan_out`` of chains 0 to 28 and 30 to 77
     - ``clk``
     - 400
     - 2000
   * - ``scan_in[29]``, ``scan_out[29]``
     - ``pclk``
     - 400
     - 2000
   * - ``vdds_good``
     - ``clk``
     - 0, with a bound of 888 by ``set_max_delay``
     - as ``func``
   * - ``rst_n``, ``presetn``
     - ``clk``, ``pclk``
     - 0, with a bound of 888 by ``set_max_delay``
     - held inactive by case analysis, as the tester holds them during shift

A 400 ps input budget thus leaves 888 - 400 - 27 = 461 ps inside the top, counted from the mean
arrival and before derates. Sign-off picks the reference register in each corner's session. On
R13's layout, with its parasitics, the port registers' clock arrivals were (from its ``clocks`` check,
the same in ``func`` and ``clusters_off``; ``scan_shift`` counts one ``clk`` port register fewer and
gives the same figures against a bound of 500 ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival at SS, TT, FF (ps)
     - Spread from the mean, worst register (ps)
   * - ``clk``
     - 1,313
     - 447.5, 335.7, 272.7
     - 39.1 at SS and 29.4 at TT after the mean
       (``u_point_engine.u_distance_array.coordinate_address[0][4]_reg``), 26.5 at FF after it
       (``u_axi.u_read.u_r_slice.entries[213]_reg``), against 44.4
   * - ``pclk``
     - 90
     - 244.2, 183.3, 148.7
     - 7.1 at SS before the mean (``link_wdata[28]_reg``), against 200

In the views' standalone SDCs the reference registers are
``u_point_engine.u_point_write.slot[3][25]_reg`` for ``clk`` in ``func`` and ``clusters_off``,
``u_point_engine.u_distance_array.point_history[0][18]_reg`` for ``clk`` in ``scan_shift``, and
``link_wdata[13]_reg`` for ``pclk``.

R13's clock report (``make clock-report-pca_top``) gives each cluster's clock pin against its target,
the mean arrival at the top's registers less the cluster's own insertion delay: 8.7 to 23.1 ps after
it at SS (``u_cluster3`` latest), 4.8 to 15.9 ps at FF.

The cluster's pins are budgeted against the same kind of reference: in R13's views
``fetch_rsp_data_q[124]_reg/CLK``, with the cluster's port registers at a mean arrival of 263.7 ps at
SS and 152.9 ps at FF (the cluster's ``clocks`` check, at most 15.8 ps from the mean). Its budgets are
450 ps for inputs and 588 ps for outputs in ``func``, 2000 ps in ``scan_shift``.

Hand-off views
--------------

``make handoff`` writes each level's views into ``build/handoff/LEVEL`` and checks them. By default
the views follow the stage files, and make first brings the flow up to date. With
``HANDOFF_FROM=existing`` the files in ``build/LEVEL`` are taken as they stand (linked from another
run's folder, for example): each gets a rule that only checks that it exists, so make never starts the
flow or writes through a link, while the views still follow the files' dates. Note that the default
mode must not be used on linked files, because the flow would then rewrite them through the links.
``HANDOFF_RUN_LEVEL`` names the run in the manifest. ``make signoff`` runs ``make handoff-LEVEL`` before
each level's sign-off. The views in the tables below are R13's, written by its ``make signoff`` (see the
opening of this note) in 134 s for the cluster and 549 s for the top, with the top's abstract and
timing models written by the usual abstract rule and the GDS streamed with the wire-end squares of
``scripts/stream_gds.py``.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is the level)
     - Content
     - Written from
     - ``pca_cluster`` (R13)
     - ``pca_top`` (R13)
   * - ``LEVEL.gds``
     - layout with the cells and blocks merged in
     - ``final.gds``
     - 68.6 MB
     - 223.8 MB
   * - ``LEVEL.lef``
     - abstract
     - ``abstract.lef``
     - 63 kB
     - 207 kB
   * - ``LEVEL_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models at SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C
     - ``abstract_CORNER.lib``
     - 319 to 320 kB each
     - 932 to 934 kB each
   * - ``LEVEL.v``
     - netlist without supply pins, without fill, decaps and taps
     - ``final.v``
     - 5.4 MB
     - 12.4 MB
   * - ``LEVEL_pg.v``
     - the same netlist with supply pins
     - ``final.odb``
     - 6.9 MB
     - 15.3 MB
   * - ``LEVEL.spef``
     - parasitics, one set for every corner
     - ``final.spef``
     - 80.2 MB
     - 164.5 MB
   * - ``LEVEL_MODE.sdc``
     - standalone constraints of each mode
     - ``final.odb``, ``final.spef``, ``constraints/``
     - 157 kB each (``func``, ``scan_shift``)
     - 523 kB (``func``), 524 kB (``clusters_off``), 551 kB (``scan_shift``)
   * - ``LEVEL.upf``
     - power intent (``VDDS`` and ``VSS`` at the cluster, all three rails at the top)
     - ``upf/``
     - 0.7 kB
     - 2.8 kB
   * - ``LEVEL_pins.tsv``
     - every pin shape with its edge, layer and centre, in order along each edge
     - ``final.odb``
     - 16 kB
     - 55 kB
   * - ``MANIFEST.txt``, ``README.txt``
     - run, commit, sources and sha256, and a description of the files
     - ``scripts/handoff_manifest.py``
     - 2.3 and 1.7 kB
     - 2.3 and 1.7 kB

The GDS, netlist without supplies, SPEF, LEF and Liberty are copies of the flow's files. The supply
netlist (``scripts/write_pg_netlist.tcl``) and the pin order (``scripts/pin_order.tcl``) are written
from the final database, and each SDC by ``scripts/write_sdc.tcl``. ``MANIFEST.txt`` gives the run,
the commit, the source of each file followed through links, with its date, and the sha256 of every file
and of each database. ``README.txt`` describes the files.

Timing models. Each corner's view is written in a session of its own by ``write_timing_model``, which
gives the block's pins no slew limit. The abstract stage (``flow/abstract.tcl``) writes on every pin
and bus group the smallest slew limit that the kit's libraries of that corner state, 320 ps, so the
level above repairs and signs off the slew at each of the block's pins as at a cell's. The cluster was
signed off with a ``BUFx2`` driving each input (``constraints/pca_cluster_boundary.sdc``); its setup
and hold constraints in the views are single numbers that take no account of the input slew. Without
the limit, R3's top drove 351 of the clusters' input pins over 320 ps at SS, up to 1,068 ps (probe
S14).

Parasitics. The kit has one set of extraction rules (``rcx_patterns.rules``, one density model and no
process corners), so one SPEF is handed off for every corner. The sign-off command also extracts once
with those rules and writes the same file as ``SS.spef``, ``FF.spef`` and ``TT.spef``. In R13 those
compare equal at each level, and each level's handed-off SPEF, its final stage's extraction, equals
its sign-off's ``SS.spef`` but for the date line.

Constraints. Each mode's SDC is written by OpenSTA's ``write_sdc`` after the mode's committed
constraints (which source ``constraints/derates.sdc`` and the sign-off's clock arrival procedures) are
read on the final database with its SPEF at the slow and fast corners. It holds numbers only: clocks,
propagated clocks, uncertainties, input and output delays with their reference pins, the crossing and
reset bounds, case analysis (in ``clusters_off`` on the four cluster clock gates' ``ENA`` pins),
drivers, loads and derates (5% on cells and nets, 10% on the SRAMs). Sign-off picks the reference
register again in each corner's session, so it may choose a different one.

The ``func`` SDC was compared with the committed constraints once, on the earlier layouts T15 and C6,
in two OpenROAD sessions on each final database with its SPEF at SS alone; R13's SDCs have not been
compared in this way. Register-to-register paths read the same. Port paths
differ by the arrival at the two reference registers, because at SS alone the committed constraints
pick another one on T15 (``u_dispatch.g_lane[1].u_lane.record[60]_reg/CLK``):

.. list-table::
   :header-rows: 1

   * - Level
     - Worst path
     - Committed constraints (ps)
     - Standalone SDC (ps)
   * - ``pca_top`` (T15)
     - setup, ``m_axi_arvalid`` output
     - -53.39
     - -53.04
   * - ``pca_top`` (T15)
     - hold, ``u_axi.u_write.g_wb[3].u_wb_fifo.data_entries[733]_reg/SI``
     - +3.09
     - +3.09
   * - ``pca_cluster`` (C6)
     - setup, ``g_column[5].u_column.high_products[35]_reg/D``
     - +0.70
     - +0.70
   * - ``pca_cluster`` (C6)
     - hold, ``g_column[1].u_column.sums[70]_reg/SI``, from a scan input
     - +22.57
     - +23.04

Checks on the built views (``make handoff-check-LEVEL``, logs in ``build/handoff/checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - ``pca_cluster`` (R13)
     - ``pca_top`` (R13)
   * - Liberty
     - each corner's view reads in sta with the level as its only cell, its pins are the netlist's
       ports plus the UPF's supply ports, the mean of its delay tables orders the corners fast,
       typical, slow, and every pin and bus group states a ``max_transition``
     - pass, 382 pins (380 ports, ``VDDS``, ``VSS``), means 229.4, 291.4, 397.3 ps, 398 groups with a
       ``max_transition`` in each corner
     - pass, 1,181 pins (1,178 ports, ``VDD``, ``VDDS``, ``VSS``), means 416.4, 518.3, 695.3 ps,
       1,211 groups with a ``max_transition`` in each corner
   * - Netlist
     - links in sta with the kit's slow views, the SRAMs' views and the cluster's handed-off view
     - pass, 49,620 instances
     - pass, 97,045 instances
   * - SDC
     - holds no sourced file, variable, expression or absolute path, reads back in a fresh sta session
       with the netlist with no warning or error, and ``check_setup`` finds no port without a delay, no
       unclocked register and no loop
     - pass (``func``, ``scan_shift``)
     - pass (``func``, ``clusters_off``, ``scan_shift``)
   * - Supply netlist
     - reads in Yosys with the same instance count as the netlist without supplies
     - pass
     - pass
   * - LEF, GDS
     - both read in KLayout, the GDS has the level as its only top cell and the LEF's size, every cell
       but the SRAMs has a layout, and a merged block has the shapes on each layer and the instances of
       its own handed-off GDS
     - pass, 4 SRAMs
     - pass, 4 clusters and 9 SRAMs, the cluster cell equal to the cluster's GDS

Each check was seen to fail on a bad input once. ``make handoff-sdc-bad`` fails on a load on a port
that does not exist and on a sourced file, each for its own reason. The layout check fails on the top's GDS given as the cluster's, and on a
copy of the cluster's GDS with one shape removed. The Liberty check fails on the top's slow view given
as the cluster's, and on the cluster's slow view given as its fast one. Its ``max_transition`` rule
fails on R3's cluster views (398 of 398 groups in each corner state none) and passes on the same views
with the abstract stage's limit written in (probe S14). On C6, the cluster's abstract and slow timing
model, written again from its database by ``flow/abstract.tcl``, equalled the handed-off files byte for
byte; that has not been repeated on R13.

In the top's ``scan_shift`` session (R13), ``check_setup`` counts 4,752 endpoints without a check
(4,701 ``SI`` pins and 51 ports). OpenSTA passes no clock edge through an ICG whose SE is held high, so
the registers behind the clock gates are untimed there. Sign-off times them.

Limits of the views:

- The timing models list the supply pins as plain inputs with no capacitance, not as ``pg_pin``
  groups. Supplies come from the LEF and the UPF.
- The kit's SRAMs are abstracts only, so their cells in both GDS files are empty.
- Each timing model was written in a session with its corner alone, on the final database and its
  SPEF, with the clock port's driving cell left out (``flow/abstract.tcl``). It holds the block's clock
  insertion delay as propagated on that layout.
- The UPF's isolation strategy describes the clamps that are in the RTL. The kit marks no cell as an
  isolation cell, so a UPF-driven tool must be told that the ``AND2x2_ASAP7_75t_R`` clamps exist, or it
  will insert a second clamp on every cluster output.
- The top's views carry the open misses below.

Open misses
-----------

The cluster passes sign-off in R13 (``SIGNOFF PASS``, 29 checks). On R13's top, whose views are
handed off, sign-off ends ``SIGNOFF OPEN`` with 28 checks passing: setup (+11.4 ps at SS) and hold
(+8.7 ps at FF) in every mode, output setup (+22.2 ps at SS), slew and capacitance in every mode with
every output port buffered, clocks, crossings, DRC, LVS, routing, IR, ``gatesim`` (24 of 24), bench,
coverage, mutants, equivalence and goals. The power-off simulation, the scan shift (at each level, 78
chains at the top) and flat timing pass on R13's final netlists. ``scan_in`` and ``scan_out`` have 78 bits:
chains 0 to 28 on ``clk``, chain 29 on ``pclk`` and chains 30 + 12k to 41 + 12k through cluster k.
What stays open:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - size
     - 72,567 cells (sign-off's count, buffers and ties aside) against 54,000; the top is therefore not
       signed off. Every buffer stands at its derived depth (specification, Logic size); only a smaller
       architecture meets the limit.
   * - release
     - R13 ran as two make calls in one checkout: the stages up to the top's route at 2a5b9c1, then
       ``make signoff`` with the ECO stage of 44b5517. One ``make signoff`` from a clean checkout of
       44b5517 has not been run. Release 1.0 covers the cluster alone (R2, a clean checkout of commit
       16d3714, whose synthesized netlist of the cluster equals the current one)
   * - margins
     - setup +11.4 ps at SS (``u_dispatch.list_taken[1]_reg`` to a dispatch lane's record), hold
       +8.7 ps at FF, port registers at most 39.1 ps from the mean against 44.4 ps, worst slew
       308.9 ps against 320 ps at SS (``_104071_/A1``), the closest electrical margin
   * - flat timing
     - passes on R13 under the standalone SDCs of the views: setup +1.1 ps at SS inside the clusters,
       hold +5.0 ps at FF. The budgets count from the top's own registers (mean 447.5 ps at SS on
       R13). On the earlier layout T29, a flat analysis whose reference was the mean over the
       clusters' registers as well put the reference 56.9 ps later, took that much from every ``clk``
       input and failed by 0.05 ps on ``m_axi_rdata[109]`` (F7); that has not been measured on R13.
       Use the standalone SDCs' ``-reference_pin`` registers
