Interface of pca_top
====================

The accelerator is controlled over APB and moves all of its data over one AXI4 manager port. Software
describes a frame in registers, starts the point engine (load and sampling, then grouping for each
layer) and the encode engine (one perceptron layer on the four clusters), and waits for their interrupts.
A 256-bit stream from a neighbouring block passes through the accelerator on the way from west to east.
This note gives everything that is seen at the ports and registers. Internal structure is in the
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 1.125 GHz (888 ps). AXI, stream, power handshake and ``irq`` are timed to it.
   * - ``pclk``
     - APB clock, 250 MHz, asynchronous to ``clk``. The bridge needs no ratio between the two, so
       either clock may also run slower than its rated frequency. ``pclk`` may also stop between
       accesses.
   * - ``rst_n``
     - Core reset, active low, asserted asynchronously. It is also the AXI port's ARESETn.
   * - ``presetn``
     - APB reset, active low, asserted asynchronously.

Each reset passes a synchronizer of its own clock: two flops with an asynchronous clear catch the
pulse, however short, and two plain flops retime it before any logic uses it. The core is in reset
from the third rising ``clk`` edge after ``rst_n`` falls. After ``rst_n`` rises, the first rising ``clk``
edge at which the core acts again is the fifth. The same counts in ``pclk`` edges hold for ``presetn``.

A reset of one domain leaves the other running:

- ``rst_n`` alone resets every core register, the point and encode engines, the power sequencer and
  the stream pipe. The interconnect and the memory behind the AXI port are reset with it, so no AXI
  transaction survives it. The valid outputs ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid``
  and the ready outputs ``m_axi_bready`` and ``m_axi_rready`` are cleared asynchronously by ``rst_n``, so
  they are low from the moment it falls, as AXI requires while ARESETn is asserted. They stay low until
  the fifth rising edge after ``rst_n`` rises, whatever the width of the pulse, so no request from before
  the reset is presented after it.
  ``stream_out_valid`` is low while the core is in reset, and beats offered at ``stream_in_*`` during
  it are dropped. APB accesses around a core reset end as given under Where requests meet.
- ``presetn`` alone resets the APB side of the register bridge. An access in progress is abandoned and
  may or may not have taken effect in the core. Core jobs, AXI traffic and the stream continue. Only the
  core reset clears the link, so the request of an abandoned access stays in flight, and the next access
  is launched only after the core has answered that request and its acknowledge has fallen. The first
  access set up once the APB side acts again therefore takes at most 6 ``pclk`` cycles and 11 ``clk``
  cycles from the start of its setup phase, or 7 and 7 (Where requests meet) where that is longer, and
  still at most 7 ``pclk`` cycles at the rated clocks. The abandoned request rose at least 5 ``pclk`` cycles before
  that setup phase, because the APB side acts again from the fifth rising edge after ``presetn`` rises.
  From its rise, the answer takes 4 ``clk`` cycles (two synchronizer flops, the take and the acknowledge
  flop) and 3 ``pclk`` cycles (two synchronizer flops and the edge that drops the request), the
  acknowledge's fall 3 ``clk`` and 3 ``pclk`` cycles, the launch of the next request one ``pclk`` cycle,
  and that access's own round trip 4 ``clk`` and 4 ``pclk`` cycles. That is 11 of each from the
  abandoned request's rise, so 6 ``pclk`` and 11 ``clk`` cycles from the setup phase. Where the
  abandoned request has been answered and its acknowledge has fallen before the access would launch,
  the access takes its own 7 ``pclk`` and 7 ``clk`` cycles, which is the longer bound whenever a
  ``pclk`` cycle is longer than four ``clk`` cycles.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge of the block
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_ar*``, ``m_axi_bready``, ``m_axi_rready``
     - out
     - AXI4, 128-bit data, 32-bit address, 4-bit ID
     - ``clk``
     - north
   * - ``m_axi_awready``, ``m_axi_wready``, ``m_axi_b*``, ``m_axi_arready``, ``m_axi_r*``
     - in
     -
     - ``clk``
     - north
   * - ``stream_in_valid``, ``stream_in_data``
     - in
     - 1, 256
     - ``clk``
     - west
   * - ``stream_out_valid``, ``stream_out_data``
     - out
     - 1, 256
     - ``clk``
     - east
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - south
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - south
   * - ``vdds_req``
     - out
     - 1
     - ``clk``
     - south
   * - ``vdds_good``
     - in
     - 1
     - asynchronous
     - south
   * - ``irq``
     - out
     - 1
     - ``clk``
     - south
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in functional modes
     - south
   * - ``scan_in``, ``scan_out``
     - in, out
     - 78, 78
     - shift clocks
     - south

The AXI port issues INCR bursts of 16-byte beats (``*size`` = 4, ``*burst`` = 1), never crosses a 4 KB
boundary, never locks, writes whole beats (``m_axi_wstrb`` all ones) and takes cache, protection and QoS
attributes from the AXI_ATTR register. A burst takes AXI_ATTR as it is queued inside the block, so
AXI_ATTR should be changed only while both engines are idle. ARID identifies the reader (0 point loads,
1 neighbor lists, 2 weights, 3 features); AWID is 0 for centroid and list writes and 1 for output
vectors. Read data of different IDs may interleave. A write burst starts only when all of its beats are
inside the block, and ``m_axi_wvalid`` then stays high for the whole burst unless the interconnect
stalls. An error response (RRESP or BRESP not OKAY) sets IRQ_STATUS.axi_error. The data is used as
returned.

Every AXI output that is not constant leaves a flop that drives only its pin. The R inputs go straight
into a two-entry FIFO by the read channel's pins, which takes one beat a cycle and drives
``m_axi_rready``; a second two-entry slice beside the readers takes the beats from the FIFO with a ready
from its own flop, which adds one cycle to every read. The B inputs go straight into registers.

Scan chains 0 to 28 are clocked by ``clk``, chain 29 by ``pclk``, and chains 30 + 12k to 41 + 12k run
through cluster k. No chain holds more than 600 flops.

Stream pipe
-----------

A beat with ``stream_in_valid`` high at rising edge *t* leaves with ``stream_out_valid`` high after
exactly three rising edges, with the same data. Beats are neither merged nor dropped, and there is no
back-pressure. ``stream_out_data`` holds its last value while ``stream_out_valid`` is low, except at the
first edge of a core reset, where it may change. The pipe works in every mode and every power state.

Memory formats
--------------

All structures are little-endian and start at 16-byte aligned addresses.

.. list-table::
   :header-rows: 1

   * - Structure
     - Address of element
     - Format
   * - Point *p*
     - POINT_BASE + 8p
     - x in bits 15:0, y in 31:16, z in 47:32, signed. Bits 63:48 are ignored.
   * - Centroid rank *r*
     - CENT_BASE + 2r
     - 16-bit point index. Whole beats are written, with unused ranks of the last beat as 0.
   * - Neighbor list of centroid *c*
     - LIST_BASE + 64c
     - K slots of 16 bits: bit 15 is the fill flag, bits 10:0 the index. Bits 14:11 are written as 0
       and ignored when a list is read. ceil(K/8) beats are written, and slots from K to the end of the
       last beat are 0.
   * - Feature vector of index *j*
     - FEATURE_BASE + 32j
     - C_in signed bytes. ceil(C_in/16) beats are read.
   * - Weights
     - WEIGHT_BASE
     - Byte (g * C_in + i) * 4 + m holds the weight of output channel 4g + m and input i.
   * - Output of centroid *c*, slot *s*
     - OUTPUT_BASE + (c * K + s) * C_out
     - C_out bytes, each from 0 to 127.

Function
--------

Sampling. LOAD_SAMPLE reads N points, then selects M0 centroids by farthest point sampling. Distances
are squared Euclidean, exact in 34 bits, and every comparison uses the key d[33:2]. Centroid 0 is point
0. Iteration *t* (from 1 to M0 - 1) updates each point's minimum key against centroid *t* - 1 (the first
iteration takes the key itself) and picks the point of largest minimum key as centroid *t*. Ties go to
the lowest index. Centroid indices are written to CENT_BASE.

Grouping. GROUP runs ball query for one layer. With GROUP_SEARCH = 0 the search set is the N points.
With GROUP_SEARCH = S it is ranks 0 to S - 1 of the centroid list, and list entries are ranks. For each
of the first GROUP_CENTROIDS centroids, the set is scanned in index order and the first K elements with
key at most GROUP_RADIUS are taken. Their count is at least 1, because the centroid belongs to its own
ball. Slots from the count to K - 1 repeat slot 0's index with the fill flag set. As in the FusionArch
paper (section III.A, Fusion-FPS), sampling runs once per frame and each layer takes a leading slice of
the centroid list.

Encoding. The encode job runs one shared perceptron layer. It loads the weights into all four
clusters, reads each centroid's list, and for every slot without the fill flag computes

.. code-block:: text

   acc[o] = sum over i < C_in of W[o][i] * x[i]         (signed bytes, 24-bit wrap-around sum)
   y[o]   = min(127, max(0, (acc[o] + round) >>> shift))    round = 2^(shift-1), or 0 for shift 0

Slots with the fill flag are not computed. Their output is a copy of slot 0's output of the same
centroid, as in section III.B of the FusionArch paper (Fusion-Computation). Every slot's vector is
written, so the output holds K vectors per centroid. Legal shapes are C_in of 8, 16, 24 or 32 and
C_out of 16, 32, 48 or 64.

Layers. The block does not reduce the K outputs of a centroid. Software forms the next layer's
input, one vector per rank, by max pooling over the K output vectors of each centroid, and writes it at
that layer's FEATURE_BASE. It starts the next layer's encode only after that. Because a feature vector holds at
most 32 bytes, a layer whose output feeds another encode has C_out of at most 32. The point engine and the
encode engine run at the same time, so the next frame can load and sample while the clusters encode.
Software must finish all grouping of a frame before it starts the next frame's LOAD_SAMPLE, because the
load overwrites the coordinates.

Completion. A job reports done (IRQ_STATUS and STATUS) only after the B response of its last write.
The done bit is set at most 4 ``clk`` cycles after the rising edge at which that response is taken.
Lists are therefore in memory before an encode that reads them can be started, and outputs are in memory
when encode_done is seen.

Registers
---------

Registers are 32 bits wide at the given byte addresses. Bits not listed read 0 and ignore writes. A
register takes any value of its field. The ranges are checked when the command is written. POINT_CMD
and ENCODE_CMD read 0. A write to a read-only register, a POINT_CMD other than 1 or 2, and an
ENCODE_CMD with bit 0 low complete with ``apb_pslverr`` high and change nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5043_4131
   * - 0x004
     - STATUS
     - RO
     - [0] point_busy, [1] encode_busy, [2] axi_error (a copy of IRQ_STATUS.axi_error), [6:4] power
       state
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - [0] point_done, [1] encode_done, [2] encode_aborted, [3] power_done, [4] axi_error. A
       power-down sets exactly one of encode_done and encode_aborted for the job that it meets.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - the bits of IRQ_STATUS. ``irq`` is high while any enabled status bit is set, and it follows
       IRQ_STATUS and IRQ_ENABLE one ``clk`` cycle later.
   * - 0x010
     - POINT_CMD
     - WO
     - [1:0] 1 starts LOAD_SAMPLE, 2 starts GROUP
   * - 0x014
     - POINT_COUNT
     - RW
     - [11:0] N, 2 to 2048
   * - 0x018
     - CENTROID_COUNT
     - RW
     - [9:0] M0, 1 to 512, at most N
   * - 0x01C
     - POINT_BASE
     - RW
     - [31:4]
   * - 0x020
     - CENT_BASE
     - RW
     - [31:4]
   * - 0x024
     - GROUP_RADIUS
     - RW
     - [31:0] largest key in the ball
   * - 0x028
     - GROUP_CENTROIDS
     - RW
     - [9:0] 1 to 512, at most M0
   * - 0x02C
     - GROUP_SEARCH
     - RW
     - [9:0] 0 for the points, else S, from GROUP_CENTROIDS to M0
   * - 0x030
     - GROUP_K
     - RW
     - [5:0] 1 to 32
   * - 0x034
     - LIST_BASE
     - RW
     - [31:6]
   * - 0x040
     - ENCODE_CMD
     - WO
     - [0] 1 starts the encode job
   * - 0x044
     - ENCODE_CENTROIDS
     - RW
     - [9:0] 1 to 512
   * - 0x048
     - ENCODE_K
     - RW
     - [5:0] 1 to 32
   * - 0x04C
     - ENCODE_SHAPE
     - RW
     - [5:0] C_in, [14:8] C_out, [20:16] shift (0 to 23)
   * - 0x050
     - ENCODE_LIST_BASE
     - RW
     - [31:6]
   * - 0x054
     - FEATURE_BASE
     - RW
     - [31:5]
   * - 0x058
     - WEIGHT_BASE
     - RW
     - [31:4]
   * - 0x05C
     - OUTPUT_BASE
     - RW
     - [31:4]
   * - 0x060
     - AXI_ATTR
     - RW
     - [3:0] cache (reset 2), [6:4] prot, [11:8] QoS
   * - 0x070
     - PERF_SAMPLE_CYCLES
     - RO
     - cycles of the last sampling phase, from the first scan to the last centroid
   * - 0x074
     - PERF_ENCODE_CYCLES
     - RO
     - cycles of the last encode job, from start to done
   * - 0x078
     - PERF_FETCH_REQUESTS
     - RO
     - feature requests of the clusters in the last encode job
   * - 0x07C
     - PERF_FETCH_MERGES
     - RO
     - of which were merged into a table entry
   * - 0x080
     - POWER_CTRL
     - RW
     - [0] on: the target state of the cluster rail
   * - 0x084
     - POWER_STATUS
     - RO
     - [2:0] state, [3] synchronized ``vdds_good``, [4] ``vdds_req``

Every register resets to 0, except AXI_ATTR. Each PERF register is cleared when its job starts
(PERF_SAMPLE_CYCLES by LOAD_SAMPLE, the others by ENCODE_CMD), counts while the job runs, and holds its
value after the job ends or is aborted.

Where requests meet
-------------------

APB and a running job. POINT_CMD and the point engine's registers (POINT_COUNT to LIST_BASE) are
writable only while point_busy is low. ENCODE_CMD and the encode registers (ENCODE_CENTROIDS to
OUTPUT_BASE) are writable only while encode_busy is low. A write at any other time completes with
``apb_pslverr`` high and changes nothing. The same holds for a command with an illegal setting (a value
out of its range above, or a GROUP_SEARCH that is neither 0 nor from GROUP_CENTROIDS to M0), for
ENCODE_CMD while the power state is not ON, and for any access to an unmapped address (which reads 0).
Reads never wait on a job. An access takes at most 7 ``pclk`` cycles and 7 ``clk`` cycles from the start
of its setup phase, which is 7 ``pclk`` cycles at the rated clocks.

APB and resets. The bridge tags each request, the core returns the tag with its answer, and the bridge
takes only the answer that carries its own request's tag. Every answer is therefore paired with its own
request and every request is answered, for any ratio of the clocks and any width of the reset pulse.

The APB side holds its copy of the core reset at every rising ``pclk`` edge from the third after
``rst_n`` falls to the fourth after it rises. An access that is in its access phase at one of those
edges ends with ``apb_pslverr`` high, and any effect that the core took before its own reset is removed
by that reset. An access that completes before the APB side's copy begins carries the core's answer.
If the core answered it after its own reset, it is answered as stale, with ``apb_pslverr`` high and no
effect. If the core answered it before, it completes normally and the reset then removes its effect. An
access that enters its access phase after the APB side's copy completes normally. If the core is still
in reset, the access waits until the core acts again.

After a core reset the core answers every request as stale until the bridge has sent a null request.
The bridge's link is held in reset up to the fourth rising ``pclk`` edge after the core has left its
own reset, or as long as the APB side's copy if that is longer, and only then sends the null request. The first access
also waits for that round trip. Begun once the link has left its reset, it takes at most 13 ``pclk``
cycles and 10 ``clk`` cycles, which is 13 ``pclk`` cycles at the rated clocks.

Coalescing hits. Requests of the four clusters for feature vectors meet in a 16-entry table. Two
requests for the same index merge into one AXI read when the second is looked up before beat 0 of the
read has been taken into the table, including in the cycle after the entry was made. A request looked up
later gets an entry and a read of its own. Near that moment either outcome is allowed, and each request
is answered exactly once with the same data. A request from a cluster whose bit is already set in the
matching entry waits until that entry is released. The order in which different indices are answered
is free.

Power requests and traffic. POWER_CTRL.on is a target. The sequencer finishes the transition in
progress, then follows the register. Power-down while the encode engine runs aborts the job: dispatch
stops, the cluster outputs are clamped, their clocks stopped and their reset asserted. After the edge
that enters DRAIN the block takes no vector for write-back and requests no weight burst or table entry.
STATUS.encode_busy falls at the next edge, which is also the last at which a list read can be requested.

The write engine writes, in whole bursts, every vector that it had already taken. These are at most 13
(at C_out = 16): up to 8 not yet issued, in the pick slice, the three address stages, the launch slice
and the burst register, and up to 5 issued but not yet complete on AXI, in the AW slice, the W order
queue, the W beat register and the W slice. Up to two of them may have sent their W beats before their
addresses. The block also issues the reads already requested inside it, and drops their data:

- up to three list reads and three weight bursts, four of them together, waiting in the AR slice or in
  a reader's own AR register,
- one feature read for each live table entry, at most 16.

DRAIN does not wait for the B responses of these bursts, but the done bit of a later job does.
IRQ_STATUS.encode_aborted is set, and the output area holds a mix of old and new vectors. The point
engine, the stream and APB are not affected.

Power sequence. The states of POWER_STATUS are:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - ``vdds_req``
     - Clusters
   * - 0
     - OFF
     - low
     - clamped, clocks stopped, in reset
   * - 1
     - UP: waiting for ``vdds_good`` high
     - high
     - clamped, clocks stopped, in reset
   * - 2
     - RESET: clocks on, reset held. ON is entered at the 16th rising ``clk`` edge after the one that
       enters RESET.
     - high
     - clamped, in reset
   * - 3
     - ON
     - high
     - running
   * - 4
     - DRAIN: waiting until every vector already taken is written and every read already requested
       has returned, without waiting for B responses
     - high
     - clamped, clocks stopped, in reset
   * - 5
     - DOWN: waiting for ``vdds_good`` low, judged only on samples that the synchronizer took 16 or
       more cycles after ``vdds_req`` fell. OFF is entered at the 18th rising edge after ``vdds_req``
       falls at the earliest.
     - low
     - clamped, clocks stopped, in reset

Power-up goes OFF, UP, RESET, ON. Power-down goes ON, DRAIN, DOWN, OFF. IRQ_STATUS.power_done is set on
reaching ON or OFF. After a core reset the state is DOWN, so the rail is requested off and the sequencer
waits until ``vdds_good`` has been seen low before it accepts a power-up. The ``vdds_good`` synchronizer
is not reset. Weights must be loaded again after a power-up, which every encode job does.

Test mode. With ``test_mode`` high, ``vdds_req`` is high, the clamps are open, the cluster clock gates are
open and the reset synchronizers pass their pins straight through, whatever the sequencer holds.

Throughput
----------

A sampling iteration over N points takes at most N/2 + 14 cycles. The four clusters perform 96 MACs a
cycle at C_in = 32 and C_out = 64 while they are fed. Every centroid writes K output vectors over the
one 128-bit W channel (C_out/16 beats each), so a layer is bound by write-back when its centroids have
few real neighbors, at 16 x R x C_in / K MACs a cycle with R real neighbors per centroid. An encode job
at C_in = 32, C_out = 64 and K = 32 with at least 128 centroids reaches at least 90% of the smaller of
the two bounds, whatever the count of real neighbors, counted over real neighbors from start to done.
The bounds and that length are derived in the specification.
