Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported faults they could show.
A second round of cases came later from a reading of the plan and the requirements. Departures of the
specification from the plan were reviewed in the same way. Each row names the test or run that covers it.
Bench runs are named by their plusargs (tb/README.rst lists them).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hit merges into an entry whose answer has started: beat 0 leaves with mask 0001, a hit in the same
       cycle sets 0011, and cluster 1 gets only beat 1. A hit in the release cycle gets nothing.
     - high
     - An entry takes merges only until its first beat goes out. A hit on an answering entry gets an entry
       of its own or waits.
     - Murphi pipeline model (both race cycles); ``test=coalesce`` makes such races likely but cannot
       place them on an exact cycle from the ports; table assertions
   * - R2
     - ``fetch_rsp`` has no flow control into 64-bit single-port tiles. A back-to-back weight load of 128
       beats needs 256 writes.
     - high
     - Credits on ``fetch_rsp``, at most one beat every two cycles per cluster, weight load over 256
       cycles.
     - bench runs ``test=backpressure`` and ``test=workload`` (full weight load); credit assertions in
       both levels
   * - R3
     - Registered boundary inputs break valid and ready: the cluster sees a dropped ready one cycle late
       and loses a beat.
     - high
     - Every boundary channel uses credits, with buffers covering the round trip.
     - ``test=backpressure``; credit-overflow assertions
   * - R4
     - Write-back of K vectors per centroid binds sparse layers (2 real neighbors in 32: 65,536 W beats
       against 21,845 compute cycles).
     - medium
     - The specification derives the bound. The workload uses lists above it.
     - ``test=workload`` prints macs_per_cycle, ``test=backpressure`` prints the sparse rate and its
       bound, and ``short_lists`` in the same run fails a job of 1, 3 or 7 real neighbors in 32 that
       reaches less than 90% of its bound
   * - R5
     - A core reset alone breaks AXI4: valids dropped without handshake, bursts cut, stale beats taken
       as new.
     - high
     - ``rst_n`` is also ARESETn. The interconnect and the bench's memory reset with it.
     - ``test=core_reset``
   * - R6
     - Power-down mid-frame strands write-back beats in the top, and the next frame completes the stale
       burst.
     - high
     - Power-down aborts the encode job. The block stops taking vectors and requesting reads, writes
       every vector already taken in whole bursts, and issues the reads already requested and drops
       their data.
     - ``test=power``; power-off simulation on the final netlists (not yet run)
   * - R7
     - An APB write across a short core reset reports PSLVERR yet takes effect.
     - medium
     - Core reset reaches the ``pclk`` side through a reset synchronizer. After its own reset the core
       answers every request as stale until a null request has passed, and the bridge takes only an
       answer with its own request's tag (X26).
     - ``test=reset_phases``, ``test=short_reset,link_resync``
   * - R8
     - Scan shift toggles the sequencer: ``vdds_req`` drops and X reaches ``scan_out``.
     - medium
     - Under ``test_mode`` the sequencer's outputs are overridden.
     - scan shift simulation (not yet written)
   * - R9
     - Power-down ends without waiting for ``vdds_good`` to fall, so a quick power-up sees a stale
       ``vdds_good``.
     - medium
     - The sequencer waits for synchronized ``vdds_good`` low before it reports OFF.
     - ``test=power`` with a slow regulator (700 cycles down, 300 up)
   * - R10
     - The ``VDDS`` bumps over a cluster cannot hold a 1.6% share.
     - high
     - Cluster, spine and bump grid chosen so each cluster lies under two full bump rows, ``VDDS`` and
       ``VSS`` on alternate sites, M7 to M9 over the clusters for those two rails alone, IR split 2.0% top
       and 0.4% cluster.
     - static IR at both levels: cluster 0.37% (C6); top ``VDDS`` 3.84% in T13S, 1.89% with the redrawn
       grid (probe G26), not yet in a layout
   * - R11
     - The cluster outline was sized from the synthesis netlist and misses 54% on the final layout.
     - medium
     - The outline is sized for the final netlist from measured growth.
     - floorplan check on the placed cluster in CI
   * - R12
     - One 84 um memory fills a 95 um spine and leaves no room for hold buffers or the stream bus.
     - medium
     - Memories in MY and R0 pairs around pin channels, spine of about 120 um, stream bus on M6 over the
       memories.
     - floorplan check; the spine's global-route congestion map (not yet run)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing produces the one feature vector per centroid that the next layer fetches. Layer 0 writes
       K vectors per centroid, and layer 1 fetches one per index.
     - high
     - Software reduces each centroid's K vectors by max pooling into the next layer's own input area,
       one vector per rank, and starts the next encode after that. The reference model does the same.
     - ``test=frame`` (two layers with pooling between them)
   * - S2
     - A cluster power cycle loses credits in flight, so the next frame hangs or runs slower, and a
       stalled burst's beats can be overwritten.
     - high
     - The sequencer drains bursts, reads and dispatch before dropping ``vdds_req``, and holds the top's
       cluster-facing buffers and credit counters in reset while the cluster reset is asserted.
     - ``test=power`` (the encode after a power cycle within 2% of the cycles before it)
   * - S3
     - Encode reads lists before their write responses have returned, and gets stale lists.
     - high
     - A job reports done only after the B response of its last write.
     - ``test=coalesce`` starts each encode as soon as its lists are reported written, on a memory that
       commits a write only when its B is sent, with B delayed by 300 to 700 cycles
   * - S4
     - A core reset breaks the regulator handshake, and the sequencer has no reset state.
     - medium
     - The sequencer resets to DOWN (``vdds_req`` low, clamped, clocks off, cluster reset) and accepts a
       power-up only after ``vdds_good`` was seen low through a synchronizer without reset, on a sample
       taken 16 or more cycles after ``vdds_req`` fell (X25).
     - ``test=power_reset`` (a core reset in each power state, slow regulator),
       ``test=power_reset,power_late_good``
   * - S5
     - A second request of the same cluster for the same index merges into its own entry and gets no
       answer.
     - high
     - Such a request waits until the entry is released.
     - Murphi models; ``test=coalesce``; table assertion
   * - S6
     - An asynchronously asserted reset reaches synchronous logic, bridge state and port logic at any
       time.
     - medium
     - Two plain flops retime the synchronizer's output before any use.
     - by construction of ``reset_sync``; the crossing check in sign-off (not yet run)

Departures from the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Departure and case
     - Severity
     - Decision
     - Covered by
   * - D1
     - The 128x64 memory holds requantized outputs, not partial sums, because the columns keep their
       sums for a whole output group.
     - low
     - Kept. Its 16 places cover a batch, the batch before it and one slot 0 copy.
     - ``test=workload``, ``test=frame``
   * - D2
     - The cluster does not remove repeated indices within a tile. Every real slot makes its own request.
     - low
     - Kept. The table merges across clusters and holds back a cluster's repeat (S5).
     - ``test=coalesce``
   * - D3
     - The retiming flops of S6 delay the fall of the AXI valids by two edges after ARESETn falls.
     - low
     - Kept and stated in the interface note. The interconnect is in reset at the same time.
     - ``test=core_reset``

Review of the departures
------------------------

The departures above and the dispatch, batching and reset choices of the specification were reviewed
by a reviewer who had no part in them, with the requirements, the plan and the specification only.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - Centroid c on cluster c mod 4 loads the clusters unevenly: with 32 real neighbors on every fourth
       centroid and 6 on the others, one cluster works 2,731 cycles per four centroids while the others
       idle after 512, giving 37.5 MACs a cycle.
     - high
     - Each whole centroid goes to the cluster with the fewest real slots dealt and not yet requested.
       A scratch run of the failing lists gave 88.9 MACs a cycle, against 37.0 before.
     - ``test=workload`` (figure macs_per_cycle); the uneven lists are not in the bench yet
   * - V2
     - AXI valids stay high for two edges after ARESETn falls. With an interconnect released after a
       one-cycle reset, a stale request can be accepted that the block then forgets.
     - high
     - The valids, ``m_axi_rready`` and ``m_axi_bready`` leave flops of their own that ``rst_n`` clears
       asynchronously, so they are low from the fall of ARESETn. A pair of flops on ``rst_n`` in the AXI
       engine holds their D low after the release until the core reset has ended, so a pulse shorter
       than the synchronizer's lag cannot bring back a request that the engine then drops.
     - every run checks ``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` at each edge while
       ``rst_n`` is low, from the first; ``test=core_reset`` drops ``rst_n`` eight times inside read and
       write bursts (it failed at edge 1 of each pulse on the RTL before the fix)
   * - V3
     - The throughput budget leaves out the load of the column registers and the output writes at the end
       of each group.
     - medium
     - The next batch's column registers load behind the running batch's last group, so batches follow
       without a gap at C_in 16 and above.
     - ``test=workload`` (87.3 MACs a cycle)
   * - V4
     - Nothing stores the order of pending filling slots, so with 8 work credits write-back stalls intake.
     - medium
     - Filling slots leave the work buffer at once into the cluster's write-back order queue.
     - ``test=workload``, ``test=frame``
   * - V5
     - At 8 columns the output buffer needs 17 of its 16 places.
     - medium
     - No change at 6 columns (13 places). A build with 8 columns would lose up to a third of a batch;
       the specification limits ``COLUMNS`` to 7 for full rate.
     - none at 8 columns
   * - V6
     - A list beat held back for lack of room blocks feature beats on the shared R channel.
     - medium
     - The dispatcher and the point engine always accept read data they asked for, so RREADY is low only
       while a feature or weight beat waits for cluster credits, which drain on their own.
     - ``test=backpressure``
   * - V7
     - A layer with C_out 64 cannot feed another encode, whose C_in is at most 32.
     - low
     - A layer that feeds another has C_out of at most 32. The interface note says so.
     - ``test=frame`` (layer 0 16 to 32, pooled, then layer 1 32 to 64)
   * - V8
     - DRAIN does not wait for B responses, so a stale B could end the next job early.
     - low
     - None needed: the count of outstanding bursts spans jobs and is cleared only by the core reset, so a
       late B keeps the next job open until it arrives.
     - ``test=power``
   * - V9
     - The four write-back FIFOs of 8 beats cost about 7,800 cells.
     - low
     - Kept for now. The top's size is over its planned limit, and this is the first place to cut.
     - the synthesis of run T2
   * - W1
     - A new job's first work item can reach a cluster before the job's first weight beat, and the
       cluster then starts with the previous layer's weights.
     - high
     - The dispatcher sends a job's first item only after the weight broadcast has reached all four
       clusters.
     - ``test=frame`` (two layers with different weights)

Findings of the first full pass
-------------------------------

These came from the first runs of both levels to layout and through sign-off. X1 moved the AXI pins
from the middle of the north edge to its two ends, which the floorplan section of the specification
does not fix, and has not had a review of its own yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - X1
     - The AXI pins stand on M7 over the northern clusters, but the global router gives no layer any
       capacity over a cluster, so the 418 AXI nets all crowd the 10.8 um channel between the northern
       clusters and the top does not route.
     - high
     - The AXI pins stand over the flanks, read channels west and write channels east. Three rounds of
       global routing then leave a total overflow of 489 instead of 5,231, none of it on AXI nets.
     - T6, probes G0 to G7 and T8 (``runs/full_pass.rst``)
   * - X2
     - From a random start the RTL assertions judge state before the reset synchronizers have filled,
       so every gate-level run stops at 0 ns.
     - medium
     - The checks of the top's modules wait for their first reset (91f8786), and the bench's output
       checks start after six reset edges. The cluster's modules were not involved, so its netlists
       stay as they were.
     - ``gatesim`` of the cluster (G1)
   * - X3
     - Synthesis merges the enables of all 712 clamps into one gate, whose buffer chain crossed the die
       and set the top's worst placed path.
     - medium
     - The gate is copied once for each cluster before the clock tree (151.6 ps of slack on that path).
     - T6
   * - X4
     - The first stage of the stream pipe holds its 256 data bits on ``stream_in_valid``, whose enable
       tree takes most of the 355 ps input budget.
     - medium
     - The first stage now takes every cycle, so ``stream_in_valid`` drives one flop. Before, T8 read
       -46.1 ps after the clock tree on ``west_data[240]`` through nine buffers of that tree.
     - T6, T8, B3
   * - X5
     - The top's scan chains were cut by location without regard to their ports, which stand in the
       south-west flank, so a chain could end 450 um from its ``scan_out`` pin.
     - medium
     - Each chain of the top ends on its flop nearest its port. T8 read -171.0 ps on ``scan_out[27]``.
     - T8, T9
   * - X6
     - Synthesis gives each tie value one cell, whose net crossed the north-east cluster, where the
       global router has no room.
     - low
     - The top's floorplan gives each load its own tie cell.
     - T8, T9
   * - X7
     - With the read channels over the west flank (X1), ``m_axi_rvalid`` reaches the read engine's
       counters in the spine through about 470 ps of logic and wire after its 400 ps input budget.
     - medium
     - R lands in a two-entry FIFO (``u_axi.u_read.u_r_slice``) by the read channel's pins, which drives
       ``m_axi_rready`` from a flop and whose entries load from the port side alone. It replaces the R
       buffer in the spine, adds no cycle and still takes one beat a cycle (``test=workload`` 89.2 MACs a
       cycle, as before). Every other AXI output now also leaves a flop that drives only its pin. T13S
       read -134.7 ps on ``m_axi_arvalid``, whose flop also fed the AR slice's control. T10 read -45.8 ps
       on ``u_axi.u_read.r_count[1]`` after the clock tree. A first slice with clock-gated data (T16) and
       one with plain enables (T17) put the reader's pop on the gates' enables or on 266 selects across
       the spine (X14).
     - T10 and T13S before the slice; T16, T17 and T18 placed or routed globally with it
   * - X8
     - The clock gates of the AXI slices hang on a leaf of the root net that legalization moved, so
       their registers are clocked about 150 ps after their neighbours.
     - medium
     - Partly cured. The gates hang on a tree of their own, whose groups were up to 393 um across;
       groups of at most four within 40 um (``tree_options`` of the top) and hold repair after the
       tree's legalization left hold met after the tree with 5,971 buffers (11,750 in T10) and 1,397
       more in the route stage (7,850 in T11) in T13. The gated registers still arrive earlier or later
       than the rest by up to about 150 ps; a balance of the gates' own trees is not built.
     - T9, T11, T13
   * - X9
     - The read channels' pins stand over the west flank's north end, and the hold buffers on their
       inputs crowd that corner.
     - medium
     - Cured by fewer hold buffers (X8): T13's second global route after hold repair converged with no
       overflow. No room was added in the corner.
     - T12, T13
   * - X10
     - The global router leaves long nets on M2 to M4 without regard to their resistance, and with no
       repair after the second global route the top's broadcast buses to the clusters
       (``fetch_rsp_data``) carry up to 781 ps of wire delay.
     - high
     - Cured at global route. T13 read WNS -279.1 ps and TNS -84,654.9 ps after its second global
       route; ``-resistance_aware`` (``global_route_options`` of the top) read -46.0 ps and -1.2 ns on
       the same database before repair, and the route stage now repairs slew and setup after the
       second global route as after the first (T14: +5.0 ps after that repair; T15: -41.5 ps at the
       end of its global route, then routed with no violation). T15 has no sign-off run yet, and
       T13's sign-off (T13S) shows the miss: setup -134.7 ps at SS and 420 slew misses.
     - T13, T13S, T14, T15
   * - X11
     - One register in the coalescing table drives ``fetch_rsp_*`` (valid, weight, tag, beat and 128 data
       bits) to all four clusters. T13 carried up to 781 ps of wire on ``fetch_rsp_data``, and T13S
       missed setup by 108.8 ps at SS on ``fetch_rsp_data[109]`` into ``u_cluster3`` (-293.2 ps in flat
       timing).
     - high
     - One more register stage for each north-south pair, ``u_fetch_stage0`` for clusters 0 and 2 and
       ``u_fetch_stage1`` for 1 and 3, kept apart in synthesis. Each stage's 146 flops drive only its
       pair's pins. The credits keep their count of four, because the stage only delays. The round
       trip grows from 7 to 8 cycles, which four credits still cover at one beat every two cycles
       (specification, Cluster boundary). macs_per_cycle is 89.24 against 89.21 before.
     - ``test=workload`` (macs_per_cycle), ``test=power``, ``test=clusters_off`` and the cluster's
       buffer-overrun assertion in every run; T27S and T29S (setup passes at SS in every mode, the
       stages' data within the slew limit)
   * - X12
     - Synthesis merges the isolation register with the channel resets into one flop
       (``u_axi.u_write.g_wb[0].u_wb_fifo.chan_rst_reg``), so one NAND2 drives all 712 clamp enables.
       Even with X3's copies, T13S has 420 pins over the 320 ps slew limit at SS, worst 795 ps on the
       B inputs of the clamp-enable copies.
     - medium
     - Each cluster has its own isolation register, declared with ``keep``, and the synthesis script
       passes a keep on a register's net to its flop. The netlist has four flops
       (``u_power_seq.g_isolate[k].isolate_held_reg``), each driving one inverter and one NAND2 to its
       cluster's 178 clamps. The power sequence is unchanged.
     - ``test=power``, ``test=power_reset``, ``test=clusters_off``, ``test=workload``; the power-off RTL
       simulation and its open-clamp run; the synthesized netlist; T26S, T27S and T29S (no pin over the
       slew limit)
   * - X13
     - The top synthesizes to 70,314 logic cells, buffers and ties aside, against the limit of 54,000.
     - high
     - Open. The write-back FIFO's abort path could never fire and is removed, which leaves 69,373 cells.
       The specification now derives the depth of every buffer between the clusters, the dispatcher and
       the AXI engine from its loop and rate. Each already stands at its derivation or at the credits of
       the hardened cluster, so no depth is cut, and the cells lie mostly in the distance array, the
       FIFOs, the dispatcher's lanes and the table. The fetch stages and AXI port flops bring it to 69,866
       (T16), and the AXI slices' plain enables (X14) to 71,597 (T18).
     - the top's synthesis (``make synth-pca_top``); every bench run, with the FIFO's assertion
       ``wb_abort_in_reset``
   * - X14
     - The R slice at the port reads the reader's pop in the spine in the same cycle. With clock-gated
       data the pop reached the gates' enables, which must settle ahead of their early clock (T16:
       -183.8 ps after the tree). With plain enables it drove 266 multiplexer selects across the spine
       (T17: -201.6 ps at placement).
     - high
     - The R channel lands in a two-entry FIFO whose entries load from the port side alone, so the pop
       moves only the count, the read pointer and the ready flops. T18 places with -78.4 ps on two
       endpoints (TNS -118.0 ps against -6,319.5 ps in T17). The AXI output slices keep plain enables,
       whose selects come from the port's ready input beside them. After T20's tree the pop still
       missed the count and ready flops by 92.2 ps: the readers' ready is the coalescing table's hold
       space (a 16-way mask multiplexer and the cluster credits), and the weight reader's ready also
       waited on the feature reader's valid, which came from the FIFO, so the path crossed the spine
       twice. A second two-entry slice (``u_r_reader``) now stands between the FIFO and the readers and
       gives the FIFO a ready from its own flop, so each side of the crossing starts at a flop; every
       read takes one cycle more.
     - T16, T17, T18, T20, T21; ``test=short_reset``, ``test=core_reset`` and every bench run (B7, B8)
   * - X15
     - The top's ``gatesim`` simulates the clusters as RTL, and the cluster's checks judged from a random
       start before their reset, so every run stopped at 0 ns (T13S and T15S, 0 of 22).
     - medium
     - The cluster's checks wait for their first reset in simulation. Synthesis reads them in their
       first form, so the cluster's synthesized netlist is byte-identical to C6's and its layout stands.
     - C8 (the cluster's ``gatesim`` 22 of 22, ``SIGNOFF PASS``); the top's ``gatesim`` needs a layout of
       the current RTL
   * - X16
     - The tree builder treats each cluster's clock pin as a sink of no insertion, and the pin sits alone
       behind its gate, so the clusters' flops were clocked 192.0 to 299.1 ps at their pins against
       465.9 to 572.9 ps at the top's registers (K1). The ``pclk`` registers in three groups up to 250 um
       apart got leaves of 122 um (T15S: 96.4 ps of clock slew at TT), late port registers sat at the end
       of long leaves (48.7 ps of port skew), and SRAMs hung on their nearest leaf (hold -8.9 ps at FF on
       24 SRAM addresses in T13S).
     - high
     - The tree stage balances each cluster pin to the registers' mean less the cluster's insertion with
       delay stages on a driver of its own, gives the ``pclk`` registers leaves of their own, hangs the
       SRAMs and late port registers one buffer earlier, and repairs hold at the SRAM inputs with 18 ps
       of uncertainty. On T10's placement: pins within 13.4 ps of their target, ``pclk`` slew 11.8 ps,
       port registers within 38.6 ps of their mean, 5,483 hold buffers against 5,971, every SRAM input
       with 20 ps of hold slack at FF (K5, K6).
     - K2 to K7 (``runs/clock_tree.rst``); T27S and T29S (``clocks`` passes, 24 items; hold +7.2 ps at
       FF on T29); on T29's routed wires the cluster pins stand 15.1 to 58.1 ps after their target at SS
       (K11)
   * - X17
     - The power sequencer stops a cluster's clock in the cycle in which it asserts the cluster's reset,
       and the core reset does the same, so the cluster's registered reset and input registers keep the
       values of their last edge; the first edge after the clock starts again finds them as they were.
       From a start with every register at one, or the third random draw, a stale credit met full
       credits on that edge and the cluster's credit checks stopped the top's ``gatesim`` 191 to 639 ns
       in (T22S, 2 of 24). The edge does no harm in the design: the cluster stays isolated and its
       channels held in reset for the sequencer's 16 reset cycles.
     - medium
     - The cluster disarms its units' checks when its reset port falls, and they arm again at an edge
       that carries the reset (``pca_cluster``, Check arming). Synthesis never reads the block, and both
       levels' synthesized netlists are byte-identical to those before it.
     - G2 (the top's RTL bench from a start at one and from each random draw, 60 of 60 runs, against 11
       failing before); C10S (the cluster's sign-off, ``SIGNOFF PASS``); T23S (the top's ``gatesim``, 24
       of 24)
   * - X18
     - The global routes' estimates read faster than the wires that the detailed route draws. T22's
       flow left no pin over the 320 ps slew limit and -9.1 ps of setup at global route (T21), and its
       sign-off (T22S) found 270 pins over the slew limit at SS (worst 464.3 ps) and setup -63.7 ps,
       its worst path through a NAND2x1 at 367 ps of slew.
     - high
     - The global-route stage repairs the top's slew to 70% of its limit, capacitance to 90% and setup
       to 20 ps (the level's margins); the cluster's stage is unchanged. T26 left +20.1 ps at global
       route and routed to 0 violations; its sign-off found no pin over the slew limit.
     - T26, T26S
   * - X19
     - On the routed wires of T26 setup still missed by 5.6 ps on 10 endpoints, the dispatcher's lane
       records (``u_dispatch.list_taken[0]_reg`` to ``u_dispatch.g_lane[1].u_lane.record[60]_reg``). A
       repair with new cells needs a new detailed route, which moves the wires again (T23, T24).
     - medium
     - The Vt swap stage gives each LVT or RVT cell of a path under the setup margin its SLVT twin,
       which has the same footprint and pins, so no wire moves: 86 cells, setup +5.1 ps at SS.
     - V1, T27S (setup and hold pass in every mode at every corner), F6
   * - X20
     - The place stage buffers output ports while the functional constraints hold ``scan_en`` at 0,
       and the resizer leaves a port whose driver is constant alone. The 38 cluster ``scan_out`` ports
       leave through AND2 gates with ``scan_en``, constant in that mode, so they kept no buffer, and in
       ``scan_shift`` two of those gates drove 111.5 fF and 104.6 fF of wire against 92.16 fF (T26S,
       T27S; T23S: four).
     - medium
     - The place stage, once ``scan_en`` and ``test_mode`` are free, gives each output port that logic
       drives directly a buffer beside its driver (``buffer_bare_outputs``): 48 at the top, none at the
       cluster, whose placed database stays byte-identical to C13's. The top's chain drops the ECO
       stage, which first carried the fix on the routed database (T28) and stays for the last
       violations.
     - T28 and T29S (``runs/ninth_pass.rst``): ``port_buffers`` passes, no pin over a capacitance or
       slew limit in any mode; R3's top (``runs/tenth_pass.rst``) for the place stage's buffers
   * - X21
     - The cluster's timing views, written by ``write_timing_model``, give its pins no slew limit, so
       neither the top's repair nor its sign-off judged the slew at the clusters' pins. R3's top drove
       351 of them over 320 ps at SS, up to 1,068 ps (``fetch_rsp_data``, ``scan_in`` and the work and
       configuration inputs), where the cluster was signed off with a ``BUFx2`` on every input, and its
       views' setup and hold are single numbers that ignore the input slew. Flat, 348 input and hold
       buffers just inside the clusters read over the limit (probe S14).
     - high
     - The abstract stage writes on every pin and bus group of each view the smallest slew limit that
       the kit's libraries of that corner state (320 ps); a library default would not serve, since
       OpenSTA applies it to output pins only. The hand-off check needs the limit in every group.
     - S14 (R3's views fail the check; the top session with the limit lists the 351 pins); R4
       (``runs/eleventh_pass.rst``): no cluster pin over the limit at sign-off
   * - X22
     - The resizer spaced the top's wire buffers about 200 um apart. Its estimates read those spans
       within the global-route stage's 30% slew margin, but routed on M2 one read 496.4 ps at sign-off
       (``wire3855/A``, R3), and eight more of 192 to 230 um read 250 to 323 ps. The span's own RC sets
       that slew, which grows with the square of its length.
     - medium
     - Every ``repair_design`` of the top keeps a net's wire to 130 um (``repair_design_options``);
       the cluster's stages are unchanged. Not cured: R4 has four such spans over the limit (worst
       532.1 ps), each about 200 um along the die's south edge below the south-west cluster, where no
       buffer can stand (X23).
     - S14; R4 (``runs/eleventh_pass.rst``), which still fails
   * - X23
     - The test pins stood on the south edge of the west flank, while the south-west cluster's
       ``scan_out`` pins and the south-east cluster's test inputs sit at the channel between the
       southern clusters. Placement set the clamps and port buffers of those nets low in the channel,
       so the router took the die's 2.16 um margin below the south-west cluster, about 200 um with no
       row for a buffer. R4 read four such spans over 320 ps at SS (worst ``wire1648/A``, 532.1 ps, on
       ``scan_out[30]``).
     - medium
     - The test pins move to the west edge of the south-west flank, in the 40 um just below the
       spine. From there to any cell in the channel the way along the spine is the shorter one, and
       the spine has rows for the repeaters.
     - R5 (``runs/twelfth_pass.rst``): no wire in the margin, and none of R4's four pins over the limit
   * - X24
     - The tree stage hangs late port registers earlier on placement estimates only. R5's routed tree
       left 20 port registers of the R channel's slice up to 48.1 ps after the registers' mean at SS,
       against 44.4 ps, and R5 had no stage that judged the routed wires but the Vt swap, so an
       ``INVx1`` of ``test_mode`` on 30 fF of clamp enable (388.3 ps of slew) and one scan input's hold
       at FF (-0.28 ps) went to sign-off as well.
     - medium
     - The top's chain takes the ECO stage, which repairs slew, setup and hold on the extracted routed
       wires, and which now hangs every port register over 38 ps after the mean one buffer earlier.
     - R6 (``runs/twelfth_pass.rst``)
   * - X28
     - The tree stage hung each late port register's leaf, with a buffer of its own, on the input net of
       the leaf's node, weighing neither the wire to that node nor the load that many moved leaves add
       to one net, and a long-wire buffer counted as a node. In R8 twelve leaves of the R channel's
       slice went onto a level-7 net whose driver stood about 150 um away and came out 33 to 35 ps
       later; hold repair on the slice's inputs then left setup at -210.5 ps after the tree and hold
       at -58.9 ps at FF after the global route's first round.
     - high
     - Long-wire buffers count as wire; the leaves that a round moves onto one net share one branch
       buffer at their registers' centre; every move is timed and undone if it left its registers no
       earlier; registers still late climb one node further, up to three rounds.
     - R9's tree stage on R8's placement: the slice 80.7 to 100.6 ps after the mean before, at most
       57.3 ps at SS and 41.6 ps at FF after; setup -49.0 ps after hold repair, hold -4.3 ps at FF
       after the global route's first round (``runs/fourteenth_pass.rst``); probe K13 without the
       shared branch undid every move
   * - X30
     - The Vt swap stage read its constraints before the routed parasitics, and the port budgets'
       reference register is chosen from the clock arrivals when the constraints are read. On R10's
       ECO database the stage's reference stood about 80 ps after the registers' mean: it read the
       output path of ``m_axi_arcache[1]`` at +115.1 ps and the AR slice's input path at -24.4 ps,
       where sign-off found -6.9 ps and -2.3 ps, so it swapped none of the output path's cells.
     - high
     - The stage reads its constraints again after the parasitics. Registers that still miss on a path
       take their SLVT twins, and where the path starts at an input port their leaf buffers take the
       RVT twins, which clock them about 8 ps later; the step is undone if it does not raise the worst
       setup slack or if it takes hold below zero. The ECO stage reads them again after its
       parasitics too.
     - R10 (``runs/fifteenth_pass.rst``): -8.3 ps on the stage's extraction before the swap, +5.1 ps
       after 52 cells; sign-off +3.6 ps at SS and hold +1.3 ps at FF, output setup passing. R11
       (``runs/sixteenth_pass.rst``): the ECO stage read R10's database at -75.7 ps before the change
       and +5.1 ps after it
   * - X31
     - No stage of the flow moved a port register that the tree clocked early. The tree stage and the
       ECO stage hung only port registers later than their limits one node earlier. In a clean build
       (R12) two port registers, ``u_axi.u_write.g_wb[0].u_wb_fifo.data_entries[519]_reg`` among them,
       were clocked 45.8 ps before the mean at SS, against 44.4 ps, in ``func`` and ``clusters_off``.
       Both were early from the tree stage on (K15: ``data_entries[519]_reg`` -45.5 ps and
       ``data_entries[263]_reg`` -45.1 ps on placement estimates), each on the tree below one of that
       FIFO's entry clock gates, which the tree builder balances against the free branches coarsely.
     - high
     - The ECO stage hangs every port register more than 38 ps before the mean on the routed wires on a
       leaf buffer of its own fed from its leaf net, one buffer later, beside its step for late ones.
     - R12 (its failing items only), K15; R13 (``runs/runs.rst``): the two at 47.2 and 47.1 ps before
       the mean before the step, clocks 24 of 24 at sign-off, no port register over 39.1 ps from the mean

Findings of the handshake sweeps
--------------------------------

These came from directed bench runs that sweep the reset pulse, the clock ratio and the regulator's
timing around the two handshakes that cross a core reset. X29 came from a sweep of encode job shapes
(B11).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - X25
     - After a core reset of two edges, DOWN left for OFF on the ``vdds_good`` sample taken at the very
       edge that dropped ``vdds_req``, before the regulator could answer the drop. A power-up written at
       once raised ``vdds_req`` while ``vdds_good`` was still high from the earlier request, and the
       clusters later lost their rail while running.
     - high
     - DOWN judges ``vdds_good`` only on samples that the synchronizer took 16 or more cycles after
       ``vdds_req`` fell, after a core reset as after DRAIN. The integration note bounds the
       regulator's late rise to 15 cycles after the fall.
     - ``power_late_good`` in ``test=power_reset,power_late_good`` (the rise of ``vdds_good`` swept in
       100 ps steps around that edge, with ``rst_n`` pulses of 200 ps and 2 ns)
   * - X26
     - After a short core reset the APB link could pair an acknowledge with the wrong request, so every
       later access completed with the answer of the access before it (``clk`` 2.814 ns, ``pclk``
       4.071 ns). It could also hang (``clk`` 12 ns, ``pclk`` 4 ns, ``rst_n`` low for 100 ps), because
       the core waited for a low request that never came.
     - high
     - Each request carries a 2-bit tag that the core returns with its acknowledge. The bridge refuses
       an acknowledge with another tag: it drops the request, waits for the acknowledge to fall and
       raises the same request again. The first null request after a core reset has a tag of its own.
       After its reset the core answers a request that is still high as stale, without waiting to see
       it low. The link side of the bridge takes its reset from a synchronizer that the core's own
       reset also clears, so it raises its null request only after the core has left its reset. Two
       ``rst_n`` pulses 48 to 60 ns apart at ``clk`` 16 ns had otherwise let the core take that null
       request between its two resets, and the first access after them ended with an error.
     - ``link_resync`` (case A swept over the pulse's position in 50 ps steps, widths 187 ps to
       2.5 ns), ``link_slow_core`` (case B over the pulse's position, ``clk`` 10 to 16 ns, and the
       double pulses) and ``link_presetn`` (``presetn`` alone and overlapping ``rst_n``), in the runs
       ``test=short_reset,link_resync``, ``test=reset_phases,link_slow_core`` and
       ``test=apb_reset,link_presetn``
   * - X27
     - A request that a core reset withdraws may still be taken by the core from its synchronizer in
       the few ``clk`` edges after the withdrawal. If the bridge raises its null request in those edges,
       the core may capture a payload that is changing. Every such take falls before the core's own
       reset, whose effect the reset removes, or in its stale state, where it changes nothing but the
       answer, and the bridge's tag and stale checks then ask for another null request. A metastable
       capture is not simulated.
     - low
     - none, by reasoning only
     - not tested
   * - X29
     - At R = 1, 3 and 7 real neighbors a record takes R + 1 entries of a cluster's 16-entry write-back
       item queue, so a full queue ends at a record's first filling slot and the rest of the record
       waits in the cluster's intake and dispatch lane. That cluster's backlog is already 0, so the
       cluster choice ties it with the idle clusters, keeps picking it by its lower number and waits for
       its busy lane while the others idle. At 128 centroids jobs reach 65.1% and 64.2% of their bound at
       R = 1 and 3 and 88.9% of 96 MACs a cycle at R = 7 (B11).
     - medium
     - The cluster choice of ``pca_dispatch`` compares ``{!lane_empty, backlog}``, so a cluster whose
       lane is empty always comes before one whose lane is busy. Lists of 7 keep a longer start, one
       short batch in most clusters while the first runs of filling slots are written, so the stated
       job length is 128 centroids (specification, Write-back bound). In B12, jobs of 128 centroids
       reached 94.6%, 94.5% and 92.0% of their bound at R = 1, 3 and 7 at worst
     - ``short_lists`` in ``test=backpressure,short_lists`` (128 centroids at R = 1, 3 and 7, held to
       14.4, 43.2 and 86.4 MACs a cycle, failing on the choice by backlog alone), and B11 and B12 (rate
       sweeps on a copy of the bench)
