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
     - Murphi pipeline model; bench run ``test=coalesce``; table assertions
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
     - ``test=workload`` prints macs_per_cycle, ``test=backpressure`` prints the sparse rate and its bound
   * - R5
     - A core reset alone breaks AXI4: valids dropped without handshake, bursts cut, stale beats taken
       as new.
     - high
     - ``rst_n`` is also ARESETn. The interconnect and the bench's memory reset with it.
     - ``test=reset_core``
   * - R6
     - Power-down mid-frame strands write-back beats in the top, and the next frame completes the stale
       burst.
     - high
     - Power-down aborts the encode job, drops unstarted bursts, lets outstanding reads complete and
       discards them.
     - ``test=power``; power-off simulation on the final netlists (not yet run)
   * - R7
     - An APB write across a short core reset reports PSLVERR yet takes effect.
     - medium
     - Core reset reaches the ``pclk`` side through a reset synchronizer. After its own reset the core
       takes only a request that rises after it has seen the request low.
     - ``test=reset_across``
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
     - ``test=power`` with a slow regulator
   * - R10
     - The ``VDDS`` bumps over a cluster cannot hold a 1.6% share.
     - high
     - Cluster, spine and bump grid chosen so each cluster lies under two full bump rows, ``VDDS`` on two
       of three sites, IR split 2.0% top and 0.4% cluster.
     - static IR at both levels (not yet run)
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
     - ``test=power`` (a frame at full speed after power-up)
   * - S3
     - Encode reads lists before their write responses have returned, and gets stale lists.
     - high
     - A job reports done only after the B response of its last write.
     - ``test=frame`` and ``test=backpressure``, with a memory that commits a write only when its B is sent
   * - S4
     - A core reset breaks the regulator handshake, and the sequencer has no reset state.
     - medium
     - The sequencer resets to DOWN (``vdds_req`` low, clamped, clocks off, cluster reset) and accepts a
       power-up only after ``vdds_good`` was seen low through a synchronizer without reset.
     - ``test=power`` (core reset in each state, slow regulator)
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
     - ``test=reset_core``
