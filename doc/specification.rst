Specification of the point-cloud accelerator
============================================

The accelerator serves the perception path of a headset SoC. It takes a depth or lidar frame of up to
2,048 points from system memory, selects its centroids by farthest point sampling once per frame,
groups neighbors around each centroid by ball query for every layer, and encodes every group with a
shared perceptron on four feature clusters. It also carries a neighbouring block's 256-bit stream from
west to east. The algorithms follow the FusionArch paper (FusionArch: an accelerator for point-based
point cloud networks, sections III.A to III.C): sampling once with leading slices per layer
(Fusion-FPS), no compute for filling points (Fusion-Computation) and coalesced fetches of shared
neighbors (Fusion-Aggregation).

The block is built in ASAP7 at 1.125 GHz. The top, ``pca_top``, is always on (``VDD``). The four
clusters are copies of one hardened partition, ``pca_cluster`` (``u_cluster0`` to ``u_cluster3``), on the
switched rail ``VDDS``. What software and the SoC see at the ports is in the interface note.

Frame flow
----------

1. Load. The AXI engine reads N points, two a beat, into four 256x128 coordinate memories.
2. Sample. The distance array selects M0 (at most 512) centroids. Their indices go to the 256x32
   centroid memory and to system memory.
3. Group. For each layer, ball query finds up to K (at most 32) neighbors per centroid. Layer 0 searches
   the N points. A later layer searches the leading centroids of the layer before it, whose coordinates
   are first gathered into the four 256x64 minimum-distance memories (free after sampling). The neighbor
   selector marks the filling slots. Lists go to system memory.
4. Encode. The dispatcher reads a layer's lists and hands whole centroids to the clusters. Clusters fetch
   feature vectors through the coalescing table, compute the real slots and write K vectors per centroid.
5. Pool. Software reduces each centroid's K vectors by max pooling into the next layer's input.

While the clusters encode frame f, the point engine loads and samples frame f+1. This overlap, with the
AXI read and write channels both busy, is the peak-power case and the power workload.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
     - Function
   * - Point engine
     - ``pca_point_engine``
     - 4 x 256x128, 4 x 256x64, 1 x 256x32
     - load, sampling, grouping, centroid store, list write-back
   * - Distance array
     - ``pca_distance_array``
     -
     - two lanes, one point each a cycle: subtract, square, sum, running minimum, argmax, radius compare
   * - Neighbor selector
     - ``pca_neighbor_select``
     -
     - up to K indices in index order, two candidates a cycle, fill flags
   * - Dispatcher
     - ``pca_dispatch``
     -
     - encode job, list reads, whole centroids to clusters by credit
   * - Coalescing table
     - ``pca_coalesce``
     -
     - 16 entries, lookup and merge in one cycle, responses by cluster mask, weight broadcast
   * - AXI engine
     - ``pca_axi``
     - write-back FIFOs in flops
     - 128-bit AXI4 manager, four read sources, two write sources
   * - Registers
     - ``pca_apb_bridge``, ``pca_regs``
     -
     - APB3 slave on ``pclk``, four-phase bridge to ``clk``
   * - Power sequencer
     - ``pca_power_seq``
     -
     - regulator handshake, clamps, cluster clocks and reset, encode abort
   * - Stream pipe
     - ``pca_stream_pipe``
     -
     - three register stages on ``VDD``

Memories, clock gates, synchronizers and clamps sit behind the wrappers ``sram_*``, ``clock_gate``,
``sync_2ff``, ``reset_sync`` and ``isolation_clamp``. Every memory output is registered in its wrapper, so
read data is used two cycles after the read.

Sampling loop
-------------

Word w of the coordinate memories holds points 2w and 2w+1, in bank w mod 4 at address w / 4. Each
cycle the two lanes take one word, so an iteration scans N/2 words. The minimum-distance memories use
the same interleave, one 32-bit minimum per point. The read of word w and the write of its new minimum
are a fixed number of cycles apart that is not a multiple of 4, so a read and a write never meet in one
single-port bank. The first iteration ignores the stored minima, which are therefore never initialized.

The iteration budget is N/2 + 14 cycles. The loop from the last distance of an iteration to the next
centroid's coordinates at both lanes (argmax result, coordinate read, broadcast) takes at most 7 cycles.
The rest of the budget covers the pipeline fill of the memory read, the subtract, the two-stage square
and the sum.

Ball query for a later layer scans the gathered set, one point a word, element r in bank r mod 4. The two
lanes read elements 2w and 2w+1, which are always in different banks. A centroid's scan stops once K
neighbors are found.

Encode path
-----------

The encode job first loads the weights. Each weight beat goes to all four clusters, which takes two
memory writes a beat, so the load takes 2 x C_in x C_out / 16 cycles (256 cycles at 32 x 64). The
dispatcher reads the lists ahead into an 8-beat queue while the weights load, but sends a job's first
slot only after the weight broadcast has reached all four clusters, because a cluster has no other sign
that a new layer has begun. Each centroid's K slots then go, in slot order, to one cluster: the one with
the fewest real slots dealt to it and not yet requested, with ties to the lowest number. The count is
taken from the clusters' feature requests, so a dense centroid weighs more than a sparse one. The four
clusters are served at the same time, each waiting only on its own credits. Keeping a centroid on one cluster lets that cluster copy slot
0's output into the filling slots.

Each real slot makes one feature request. The table merges requests of different clusters for the same
index while no beat of the answer has gone out. All feature reads share one AXI ID, so answers return in
the order of the reads and a small queue of entry numbers maps each beat to its entry. A beat goes to
every cluster of the entry's mask in one cycle, with each cluster's own tag, once every one of them has
a credit. The rules for hits on answering entries and for a cluster's repeated request were checked in
Murphi models before the RTL (the formal folder's notes give the models, sizes and results).

Feature cluster
---------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Role
   * - Feature tiles
     - 2 x 256x64
     - ping-pong: fetch answers fill one while the other feeds the columns
   * - Weight bank
     - 256x64
     - up to 2,048 INT8 weights, in groups of four output channels
   * - Partial-sum buffer
     - 128x64
     - requantized outputs of the columns until write-back, and each centroid's slot 0 vector until its
       filling slots are written

The cluster has ``COLUMNS`` MAC columns of four INT8 MACs (6 columns, 24 MACs a cycle, 96 over the four
clusters). Columns work in lockstep batches. A batch takes the next ``COLUMNS`` real slots from the
cluster's queue, across centroid boundaries, so short lists do not idle columns. Column j holds its slot's
C_in feature bytes in a register. For each group of four output channels and each input i, the four
weights W[4g..4g+3][i] are broadcast to all columns, and each column's four MACs accumulate W x x[i] into
24-bit sums. One weight word holds two inputs of a group, so the bank is read every other cycle. At the
end of a group the four sums of every column are requantized and written to the partial-sum buffer as
bytes.

The accumulators stay in the columns for a whole group, so no partial sum is ever spilled. The 128x64
memory that the requirements call the partial-sum buffer therefore holds requantized outputs (16 vectors
of 64 bytes) between the columns and the write-back port. A batch of six vectors, the previous batch
waiting for write-back, and one slot 0 copy need 13 of its 16 places. In general a batch needs 2 x ``COLUMNS`` + 1 places, so
the columns run at full rate up to ``COLUMNS`` = 7. At 8 a batch can wait for the write-back of the
previous centroid's filling slots.

Write-back follows the order in which slots arrived. A real slot's vector goes out once its batch is
done. A filling slot is written from slot 0's vector, which stays in the buffer until the centroid's last
filling slot has gone out.

Cluster boundary
----------------

Every cluster output leaves a flop and every input is registered before logic. In the top, every cluster
output passes one clamp-low AND gate on ``VDD`` (``isolation_clamp``) and then a register. Because both
ends are registered, every channel uses credits: the sender holds the count of free places in the
receiver's buffer, and the receiver returns one credit a cycle as it frees a place.

.. list-table::
   :header-rows: 1

   * - Channel
     - Direction
     - Payload
     - Buffer (credits)
   * - ``work_*``
     - top to cluster
     - centroid (9 bits), slot (5), index (11), fill
     - 8
   * - ``fetch_req_*``
     - cluster to top
     - index (11), tag (7)
     - 4
   * - ``fetch_rsp_*``
     - top to cluster
     - data (128), tag (7), beat, weight flag
     - 4
   * - ``wb_*``
     - cluster to top
     - data (128), centroid, slot, beat (2)
     - 8

The fetch response is the one channel that the top sends to all four clusters from one register in
the coalescing table. Its 128 data bits cannot reach the far clusters in a cycle, so the broadcast
passes one more register on its way, one stage for each north-south pair of clusters. ``u_fetch_stage0``
serves clusters 0 and 2 in the west and ``u_fetch_stage1`` serves clusters 1 and 3 in the east, each
placed between its pair's pins.

The stage needs no change to the credits. The table's count for a cluster starts at the four places of
the cluster's response buffer, falls by one for every beat sent and rises by one for every credit
returned, and the cluster returns a credit only after it has freed a place. Every beat on its way, in
the table's output register, the pair stage or the cluster's input register, still holds its credit, so
no more than four beats can be in the buffer and on their way to it together, whatever the number of
registers on the path. The stage lengthens only the round trip:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step of the ``fetch_rsp`` credit loop
   * - 0
     - the table sends a beat and takes a credit
   * - 1
     - table output register
   * - 2
     - pair stage
   * - 3
     - cluster input register
   * - 4
     - the beat is in the buffer and its first half is written to a tile or the weight bank
   * - 5
     - the second half is written and the place is freed
   * - 6
     - cluster credit flop
   * - 7
     - clamp and top credit register
   * - 8
     - the count is back, and the next beat on this credit can be sent

The buffer takes two cycles a beat, so four credits carry one beat every two cycles as long as the
round trip is at most 8 cycles. Without the stage it was 7. With the stage the loop has no slack left,
and a further register on this channel would need a fifth place in the cluster's buffer. The loop
length rests on the cycle table above. The testbench's workload run cannot see it, because every legal
layer shape is bound by the columns or by write-back rather than by fetch: a copy of the RTL with a
9-cycle loop still reached about 89.2 MACs a cycle. The cluster's buffer asserts that no beat arrives
while it is full.

The cluster also has ``cfg_c_in``, ``cfg_c_out`` and ``cfg_shift`` (static during a layer),
``status_idle``, ``clk``, ``rst_n`` (synchronous, from the top's power sequencer), ``scan_en``,
``test_mode``, ``scan_in[11:0]`` and ``scan_out[11:0]``.

Write-back bound
----------------

Every centroid writes K x C_out / 16 beats over the one W channel. With R real neighbors per centroid,
the four clusters need R x C_in x C_out / 96 cycles of compute. The clusters run at full rate only where

.. code-block:: text

   R x C_in x C_out / 96  >=  K x C_out / 16,   that is   R >= 6 x K / C_in

which is R >= 6 at K = 32 and C_in = 32. Below that the layer is bound by write-back at
16 x R x C_in / K MACs a cycle, for example 32 MACs a cycle at R = 2, because W carries one beat a
cycle once the first outputs reach it.

A job starts with the weight load and its first batch before W carries any output. The coalescing table
passes the C_in x C_out / 16 weight beats to the clusters one every other cycle, because a cluster's
response buffer takes a beat in two cycles, and a batch takes one issue step for each input and each
group of four outputs, so the start is 2 x C_in x C_out / 16 + C_in x C_out / 4 cycles, 768 at
C_in = 32 and C_out = 64. Two read latencies, the pipeline and the last B response come on top. Records
are dealt whole, each to a cluster whose dispatch lane is empty, so a centroid count that is not a
multiple of four also leaves clusters idle at the end.

Lists of 7 real neighbors start more slowly. A record then takes 8 of the 16 entries of a cluster's
write-back item queue (its real slots and one entry for its run of filling slots), and a batch of six
spans two records. The four clusters start together, so their first runs of filling slots reach W at
the same time, and the queue stays full until they are written. The next record then reaches some
clusters after their running batch has ended, and each of those closes one batch of about three items.
After that every batch is full.

B12 simulates the RTL at C_in = 32, C_out = 64 and K = 32 with 20 to 40 cycles of read latency, AW and
W taken every cycle and B 8 to 30 cycles (or 1 to 10) after the last W beat. Its jobs took at most
1,007 cycles longer than their bound with 1 to 6 real neighbors, at most 1,246 with 8 or more, and at most
1,859 with 7. The bound is the larger of the job's output beats and its compute cycles at 96 MACs a
cycle.

A job reaches 90% of its bound once the bound takes at least nine times as many cycles as that
overhead. A centroid's bound takes 128 cycles up to R = 6 (its beats) and R x C_in x C_out / 96 cycles
from R = 6 (its compute), 149.3 at R = 7. Lists of 7 need the most centroids, 9 x 1,859 / 149.3 = 112,
against 71 for 1 to 6 real neighbors and 66 for 8 or more. We give 128 centroids or more, which covers an
overhead of up to 2,123 cycles at R = 7. In B12, every job of 128 centroids or more with 1 to 32 real
neighbors in each list reached at least 92.0% of its bound (the least at R = 7), and jobs whose counts
were drawn from 1 to 8, 6 to 12 or 1 to 32 reached at least 90.7%. The throughput workload uses lists
with more than 6 real neighbors in 32, and a sparse run measures the bound.

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge. One tree feeds the top's flops, its memories and the four
cluster clock gates (``ICGx1``, with SE driven by ``scan_en``). Each cluster has its own tree, and the
top's tree reaches each cluster's ``clk`` pin early by that tree's insertion delay, taken from the
cluster's abstract. ``pclk`` feeds only the APB half of the bridge.

The tree builder would put memories and hardened blocks on a macro tree of their own, clocked well ahead
of the flops around them. So at both levels the memory clock pins are held off the tree while it is
built, and each is then connected to the register leaf whose buffer stands nearest to it. At the top,
each cluster's clock gate is fed from the root net instead of a leaf, which brings the cluster's ``clk``
pin ahead of the top's leaves by about the depth of the top's tree. ``make clock-report-LEVEL`` gives
the arrivals at the registers, memories and cluster pins, and the difference that remains is recorded
with the run.

Inside a domain every flop has a synchronous reset from that domain's synchronizer, because the kit's
scan flops have no asynchronous reset. The synchronizer catches the reset with two asynchronously
cleared flops and retimes it through two plain flops, so nothing but those two flops sees an edge that
is not aligned to the clock. The AXI handshake outputs are the exception. AXI4 wants ``m_axi_arvalid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready`` and ``m_axi_bready`` low while ARESETn (``rst_n``)
is low, so their five port flops are cleared by ``rst_n`` directly, and a two-flop pair set by ``rst_n``
(``u_axi.port_hold_catch``, ``u_axi.port_hold``) holds their inputs low across the release until the
core reset ends. These seven flops stay out of the scan chains. The crossings are:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``rst_n`` into ``clk`` and into ``pclk``, ``presetn`` into ``pclk``
     - reset synchronizer
   * - bridge request (``pclk`` to ``clk``) and acknowledge (``clk`` to ``pclk``)
     - two-flop synchronizer, four-phase handshake
   * - bridge tag, address, write data, read data and echoed tag
     - held stable while the request or acknowledge is high
   * - ``vdds_good``
     - two-flop synchronizer without reset

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 888 ps, with its hold check
removed.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Setting
     - Clocks
   * - ``func``
     - ``scan_en`` and ``test_mode`` low, clusters on
     - ``clk`` 888 ps, ``pclk`` 4 ns
   * - ``clusters_off``
     - clamps on, cluster clock gates off, cluster reset asserted
     - as ``func``
   * - ``scan_shift``
     - ``scan_en`` and ``test_mode`` high
     - all at 10 ns

The cluster has the modes ``func`` and ``scan_shift``. In scan shift the clock gates open through their
test pin, the reset synchronizers pass their pins through, the clamps open so that cluster chains reach
the top's scan outputs, and ``vdds_req`` is held high. Each chain stays inside one clock domain and one
supply and never ends on a synchronizer's first stage.

Power
-----

``VDD`` (0.7 V) supplies the top and ``VDDS`` (0.7 V) the clusters. The SoC regulator switches ``VDDS`` off
between frames through the handshake in the interface note. Both rails are described in UPF:
domains ``PD_TOP`` and ``PD_CLUSTER``, clamp-low isolation at the parent on every cluster output with
``cluster_isolate``, and the power states ON and CLUSTERS_OFF. The block has no power switch.

The static drop must stay within 3% at 1.25 times the peak power, so at the measured peak power the two
levels' drops must sum to at most 2.4%. The top takes 2.0% (``VDD``, and ``VDDS`` from the bumps to the
cluster pins) and the cluster 0.4% of its own. Bumps sit on a 50 um grid. ``VSS`` takes every other
site in a chessboard, with ``VDDS`` over the clusters and ``VDD`` elsewhere. Each cluster has as many
``VSS`` bumps as ``VDDS`` bumps, because its ground carries the same current as its supply (Power intent
and the power-off simulation, Power grid).

Floorplan
---------

The clusters sit in pairs north and south of a horizontal spine that holds the top's logic and memories.
The southern pair is placed R0 and the northern pair MX, so every cluster's pins face the spine. The
spine holds, west to east: stream stage 1, the sampling loop with its coordinate and minimum-distance
memories in MY and R0 pairs around pin channels, the table, dispatcher, AXI engine, clamps and stream
stage 2 in the middle, and the centroid memory, registers, power sequencer and stream stage 3 to the
east. Congestion in the spine is the main risk, so it is judged on the global-route map before any
detailed route.

The AXI pins stand on the north edge over the two flanks, the read channels (AR and R) in the west and
the write channels (AW, W and B) in the east, on M5 and M7. The global router gives no layer room over
a cluster, so pins over the northern clusters could reach the spine only through the 10.8 um channel
between them, which did not route (run T6).

Sizes and margins
-----------------

Timing. The period is 888 ps. After 27 ps of setup uncertainty and the 5% derate, about 815 ps remain
for logic at SS, 0.63 V, 100 C. The memories have a typical view only and take a 10% derate, which
turns a 218 ps read into about 240 ps, so every memory output is registered before logic.

Cluster boundary. Cluster clock to output pin takes at most 300 ps. In the top, the path from a cluster
pin through its clamp to the first flop takes at most 450 ps, and a top flop to a cluster input pin at
most 450 ps.

Port budgets count from the mean clock arrival at the port registers: AXI 400 ps in and out, stream
input 355 ps and output 440 ps, APB 2.0 ns. Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

Area. The outlines below are final. They come from the flow's floorplan scripts, which compute them
from the synthesized netlist and the cluster's abstract (runs C6 and T6).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Derivation
   * - ``pca_cluster``
     - 196.56 x 98.28
     - 192.24 x 93.96
     - cells 5,727 um2 and scan 473 um2, grown by 15% for the tree and repair, plus 2,468 um2 of SRAMs,
       over 54% gives a core of 17,776 um2; at 2:1 with 2.16 um margins the die height rounds up to
       98.28 um (four rows a step)
   * - ``pca_top``
     - 483.95 x 320.76
     - 479.63 x 316.44
     - two cluster rows of 98.28 um and a 119.88 um spine give the height; two 37.85 um flanks, two
       clusters of 196.56 um and a 10.8 um channel give the width, which is 1.51 times the height

The routed cluster uses 51.4% of its core (C6), below the 54% target because the tree and the hold
buffers took less than the 15% allowed for them. The spine's height follows from the SRAM columns and
the bump grid, not from its logic, and the top's cells fill 28.8% of the area outside the clusters.

Buffer depths
-------------

Each buffer between the clusters, the dispatcher and the AXI engine is sized for the rate that it must
carry and the loop that it must cover. Where the cluster holds credits for a buffer, the buffer must also
take that many entries without returning one, because the cluster is hardened and its credit counts are
fixed in it. The cycle counts below are those of the RTL. The rates are those of the throughput goal's
layer (C_in 32, C_out 64, K 32) at R = 6 real neighbors, where the write-back bound is reached, unless
a smaller layer needs more.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Loop (cycles)
     - Rate
     - Needed
     - Cluster credits
     - Depth
   * - write-back FIFO (``pca_axi_wb_fifo``), one a cluster
     - 29
     - one beat every 4 cycles
     - 7.25 beats
     - 8
     - 8 beats
   * - list queue (``pca_dispatch``)
     - 44
     - one record every 128 cycles, in bursts
     - two records of 4 beats
     -
     - 8 beats
   * - lane record (``pca_dispatch_lane``), one a cluster
     -
     - one record a lane
     - 4 beats
     -
     - 4 beats
   * - request buffer (``pca_coalesce_buffer``), one a cluster
     - 8
     - 6 requests a batch, one a cycle
     - 2 requests
     - 4
     - 4 requests

Write-back FIFO. A cluster computes a centroid in R x C_in x C_out / 24 cycles and writes K x C_out / 16
beats for it, which is 128 beats in 512 cycles at R = 6, so each cluster must write one beat every 4
cycles. The loop that the FIFO covers is made up as follows:

- A burst starts only once its whole vector is in the FIFO, so the vector's first beat waits 12 cycles
  for the other three.
- The launch pipeline (pick slice, partial products, offset, address, launch slice, burst register,
  W order queue and beat register) takes 9 cycles from the vector's last beat to its first W beat.
- A popped beat's credit reaches the cluster's counter 3 cycles later (top flop, cluster input register,
  counter), and the beat that it allows reaches the FIFO 5 cycles after that (two reads of the cluster's
  64-bit buffer, read register, output flop, clamp and top register).

These 29 cycles at one beat every 4 cycles need 7.25 beats, so the FIFO holds 8, which also matches the
cluster's 8 write-back credits. A wait for the W channel behind the other clusters' bursts is left out,
because it arises only while W is saturated, and then W bounds the layer and not the FIFO.

Abort does not empty the FIFO. It is raised only in DRAIN, while the channel reset is held, and the
channel reset drops every beat that has not been launched. The assertion ``wb_abort_in_reset`` checks
that abort never comes without the channel reset.

List queue. When a lane empties, the next record must be at hand whole (4 beats at K = 32), and the one
after it on its way. A single-beat list read takes 5 cycles in the AXI engine (AR grant, AR slice, R
entry, reader slice and routing) plus the memory's latency, which is 16 to 40 cycles in the workload
run. At R = 6 the four clusters finish a centroid every 128 cycles on average, but the backlog rule
keeps them in step, so their lanes empty close together, and at the start of a job all four empty at
once. Two records, 8 beats, let two deals follow each other without a round trip in between. Layers with
a smaller C_out deal faster (one record every 32 cycles at C_out 16, where write-back binds), and there
the eight work items that each cluster may hold queued cover part of the round trip.

Lane record. A record enters its lane in four consecutive cycles, and its slots leave as the cluster's 8
work credits return, over hundreds of cycles at the goal's layer. A lane therefore holds one record at
the largest K, 32 slots of 12 bits. A lane that took only part of a record would leave the rest at the
head of the list queue and hold back the deals to the other three clusters.

Request buffer. The table takes one request a cycle, in turn from the four buffers, so a head can wait
3 cycles. A request's credit then returns in 5 cycles (the table's credit flop, cluster input register,
credit counter, request flop, clamp and top register). A cluster forms a batch of 6 requests, one a
cycle, at most once every C_in x C_out / 4 cycles, which is 32 cycles at the smallest layer. The 8-cycle
loop at that rate needs 1.5 places, so 2 would carry it. The cluster holds 4 fetch-request credits and
may use them back to back, so the buffer keeps 4 places.

Logic size
----------

The top's size is the number of logic cells in its synthesized netlist, with buffers and ties left out.
The clusters are black boxes and the memories are macros, so neither is counted. The limit is 54,000
cells, 1.5 times the planned 36,000.

The flattened synthesis of the flow (``make synth-pca_top``) gives the count that the limit applies to,
in its statistics report:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Kit cells
     - Buffers
     - Ties
     - Logic cells
   * - before the buffer derivation
     - 75,084
     - 4,768
     - 2
     - 70,314
   * - after it
     - 74,152
     - 4,777
     - 2
     - 69,373
   * - with the fetch pair stages, the AXI port slices and the isolation registers (run T16)
     - 74,610
     - 4,742
     - 2
     - 69,866
   * - with the port slices' data on plain enables and the R channel in a FIFO at its pins (run T18)
     - 76,363
     - 4,764
     - 2
     - 71,597
   * - with the R channel's reader slice beside the readers (run T21)
     - 77,652
     - 4,880
     - 2
     - 72,770

The breakdown by module comes from a second run of the same synthesis that keeps the hierarchy: the same
Liberty files and steps (``read_slang`` with ``--keep-hierarchy``, ``synth`` without ``-flatten``, then
``dfflibmap`` and ``abc`` with the SS LVT libraries and the flow's script), followed by ``stat`` for each
module. Copies of a module are added together. The table was measured before the fetch pair stages
(``pca_fetch_stage``, two copies), the AXI port slices (``pca_axi_port_slice``, four copies, which took
the place of three ``pca_axi_skid``) and the isolation registers were added.

.. list-table::
   :header-rows: 1

   * - Module
     - Copies
     - Before
     - After
   * - ``pca_distance_array``
     - 1
     - 13,262
     - 13,262
   * - ``pca_axi_wb_fifo``
     - 4
     - 13,152
     - 12,024
   * - ``pca_dispatch_lane``
     - 4
     - 8,208
     - 8,208
   * - ``pca_coalesce``
     - 1
     - 8,149
     - 8,014
   * - ``pca_dispatch``
     - 1
     - 5,282
     - 5,282
   * - ``pca_stream_pipe``
     - 1
     - 3,082
     - 3,082
   * - ``pca_point_write``
     - 1
     - 2,887
     - 2,887
   * - ``pca_top``
     - 1
     - 2,753
     - 2,753
   * - ``pca_regs``
     - 1
     - 2,608
     - 2,655
   * - ``sram_256x128``
     - 4
     - 2,572
     - 2,572
   * - ``pca_neighbor_select``
     - 1
     - 2,383
     - 2,383
   * - ``pca_axi_write``
     - 1
     - 2,381
     - 2,381
   * - ``pca_point_engine``
     - 1
     - 2,360
     - 2,345
   * - ``pca_axi_skid``
     - 6
     - 1,767
     - 1,767
   * - ``pca_coalesce_buffer``
     - 4
     - 1,420
     - 1,420
   * - ``pca_centroid_store``
     - 1
     - 1,350
     - 1,350
   * - ``sram_256x64``
     - 4
     - 1,292
     - 1,292
   * - twelve smaller modules
     -
     - 2,556
     - 2,556
   * - total
     -
     - 77,464
     - 76,233

The hierarchical totals are 7,150 and 6,860 cells above the flattened counts. Most of the difference is
inverters (14,454 against 10,994 before), because the kit's flops have only an inverted output and a
module boundary keeps the inverter from being merged into the logic that reads the flop. The rest is
constants and unused outputs that cannot be carried across module ports, which leave 107 more flops in
the hierarchical run. ``pca_coalesce``, ``pca_regs`` and ``pca_point_engine`` did not change in RTL, and
their counts moved by 135 cells or less between the two runs.

The FIFO's abort path saved 941 cells in the flattened netlist. Every other buffer stands at its
derivation or at the cluster's credits, so none was cut, and the top remains 15,373 cells over its limit.
Each write-back FIFO is 3,006 cells in the hierarchical run: 1,150 flops, 982 inverters and about 870
cells of read multiplexers and pointers. Each lane is 2,052 cells, of which 405 are flops. Its record has
no clock gates, so the rest is mostly the write enable of every record bit and the slot multiplexer. The
distance array, the FIFOs, the dispatcher with its lanes and the table make up 61% of the hierarchical
count.
