Scan shift simulation
=====================

Every flop of both levels is an ASAP7 scan flop (``SDFHx1`` to ``SDFHx3``) after the floorplan's scan twin
swap, apart from the flops with an asynchronous clear or set, which the kit's scan flop lacks: the reset
synchronizers' catch stages and, at the top, the five AXI handshake port flops and their hold pair. The kit's scan flop has only a QN output, so each stage of a chain inverts. ``flow/place.tcl``
stitches the chains by location: ``scan_in[i]`` drives SI of the first flop, each QN drives SI of the
next, and the last QN drives ``scan_out[i]``. At the top, whose scan ports stand on the west edge below the spine,
each chain starts and ends on its flops nearest its two ports. The scan input and output are timed
against their 400 ps port budgets in functional mode as well, since the flop's setup check on SI does
not depend on SE, so the long way across the spine must be a hop between two flops. We simulate the
shift on the gate netlist of each level to show that every chain passes a pattern from its scan input
to its scan output.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Path
   * - ``pca_cluster``
     - 0 to 11
     - ``clk``
     - cluster flops only
   * - ``pca_top``
     - 0 to 28
     - ``clk``
     - top flops only
   * - ``pca_top``
     - 29
     - ``pclk``
     - top flops only
   * - ``pca_top``
     - 30 + 12k to 41 + 12k
     - ``clk`` through the cluster clock gate
     - AND with ``scan_en``, cluster k's ``scan_in``, its chains, its ``scan_out``, clamp, AND with ``scan_en``

With ``test_mode`` high the cluster clock gates and the clamps are open and the reset synchronizers pass
their pins through. With ``scan_en`` high every flop takes SI.

How the simulation runs
-----------------------

``scripts/scan_netlist.tcl`` writes the gate netlist of a level from its database with ``write_verilog``.
``scripts/scan_shift.py`` then builds and runs the bench ``tests/scan/scan_tb.sv`` in Icarus Verilog:

- The standard cells are modelled from the kit's Liberty (TT files of the flavours in the netlist). A
  cell's output functions become assignments, its ``ff`` or ``latch`` group becomes a register, and the
  clock gates (``latch_posedge_precontrol``) become a latch on ``ENA | SE`` open while ``CLK`` is low. The
  models go to ``build/scan/``. Tap cells are empty, and the SRAMs use the models in ``tb/models/``.
- The bench ties every functional input low and drives ``clk``, ``pclk``, ``rst_n``, ``presetn``,
  ``scan_en``, ``test_mode``, ``vdds_good`` and ``scan_in``. Both clocks pulse together at 10 ns, the
  ``scan_shift`` period. No chain crosses a domain, so the common edge hides nothing.
- ``scan_in`` changes at the falling edge and ``scan_out`` is sampled 1 ns later. Each chain gets its own
  pseudo-random sequence of 800 bits (an xorshift generator seeded by the chain number), so a chain that
  is crossed with another one sees the wrong pattern.
- The simulation is four-state and zero-delay. Every flop starts at X, and X never matches the pattern.

The top instantiates the cluster's gate netlist four times. Its module is renamed and wrapped, and the
wrapper drives every cluster output to X unless the bench's rail ``VDDS`` is up. ``VDDS`` rises 8 ``clk``
cycles after ``vdds_req`` and falls 8 cycles after it drops, and ``vdds_good`` follows ``VDDS``. The bench
does not force ``vdds_req``: it comes from the top's own netlist, where ``test_mode`` raises it whatever
the power sequencer holds. The bench raises ``test_mode`` and ``scan_en`` at time 0, the rail is up at
75 ns and the shift starts at 240 ns. A top netlist that failed to raise ``vdds_req`` in test mode would
leave the clusters at X and fail all 48 cluster chains.

Pass rule
---------

A level passes when all of the following hold:

- For every chain there is a delay n from 1 to 600 flops at which every sample from cycle n on equals the
  input of n cycles before, inverted when n is odd. The delay is the chain's length. Delays up to 700 are
  searched, so a chain over the limit is reported with its length.
- At least 100 cycles are compared at every delay, so a false match has a chance of 2^-100.
- The lengths of the level's own chains add up to its count of scan flops (cells with an SI pin), and each
  cluster's 12 chains add up to the cluster's count. So every scan flop sits on exactly one chain.
- At the top, ``VDDS`` is up before the first shift edge.

The bench prints the length of every chain and ends with ``SCAN PASS``, or with ``SCAN FAIL`` and an
``ERROR`` line naming each failing chain. A missing tool or database, a time-out (one hour), a crash or
an Icarus warning at elaboration also fails the run.

Running it
----------

.. code-block:: sh

   make scan-shift-pca_cluster SCAN_STAGE=place   # placed cluster
   make scan-shift-pca_top SCAN_STAGE=place       # placed top with four placed clusters
   make scan-shift-bad SCAN_STAGE=place           # the planted cut must fail on chain 5
   make scan-shift-pca_top                        # routed databases (final.odb), the default

The targets read ``build/<level>/<stage>.odb`` as it stands and never start the flow. Netlists, models and
logs go to ``build/scan/<stage>/``.

The bad case cuts SI of the 200th flop of the cluster's chain 5 (``scripts/scan_cut.tcl``, which follows
the chain from its port through buffers) and writes the netlist of the cut database. The target fails
unless the simulation ends with ``SCAN FAIL`` and an error on chain 5 and on no other chain.

Results
-------

The runs used the placed databases of both levels (``SCAN_STAGE=place``). The routed databases have not
been simulated yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Chains
     - Lengths (flops)
     - Scan flops
     - Result
     - Time
   * - S1
     - placed cluster, 46,843 cells
     - 12
     - 541 (chains 0 to 2, 4 to 6, 8 to 10), 542 (3, 7, 11)
     - 6,495
     - pass
     - 80 s
   * - S2
     - placed top, 80,713 cells, with four copies of S1's netlist
     - 77
     - 597 (chains 0 to 27), 92 (28), each cluster as in S1 (29 to 76)
     - 16,808 in the top, 6,495 in each cluster
     - pass
     - 534 s
   * - S3
     - S1's database with SI of the 200th flop of chain 5 cut
     - 12
     - no path on chain 5, the others as in S1
     - 5,954 on the 11 good chains
     - fail on chain 5 only
     - 76 s

The top's chains on ``clk`` held 597 flops in S2, 3 below the limit of 600. The batch of fetch stages
and AXI port flops brought the top to 17,087 scan flops, which filled 28 chains to 607 (S7), so the top
now has a 29th chain on ``clk`` and 78 scan port pairs. S3 prints:

.. code-block:: text

   ERROR chain 5: no shift path of 1 to 700 flops, scan_out ends xxxxxxxxxxxxxxxx
   ERROR own chains hold 5954 flops, the netlist has 6495 scan flops
   SCAN FAIL: 2 errors

Limits
------

- The simulation has no delays, so it shows connectivity, order, inversion and the test-mode controls,
  not shift timing. Shift setup and hold belong to timing in the ``scan_shift`` mode.
- Only shift is simulated. Capture, the functional side of the scan mux and the reset synchronizers'
  catch flops (which have no scan twin) are not exercised.
- The rail model acts on the cluster outputs only. Flop state is not corrupted at power-off, because the
  rail never drops during the run.
- The cluster that a top chain passes through is named from the RTL's numbering (30 + 12k). The
  simulation shows that each chain returns its own pattern, not which instance carries it.
