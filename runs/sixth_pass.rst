Sixth pass (G2, C10S, T23)
==========================

This pass found the cause of the top's ``gatesim`` misses, changed the cluster's simulation-only
checks for it (review X17), fixed the final stage's make rule, and ran the ECO stage on the top's
routed database T22 (T23).

Cluster checks after a clock restart (G2)
-----------------------------------------

T22S's ``gatesim`` failed 22 of 24 items: every run that starts each register at one, and every run of
the third random draw, stopped 191 to 639 ns in on a cluster credit check (a fetch-request or
write-back credit returned while the cluster's credits are full). The same runs of the top's RTL
bench (the sign-off command's RTL build of the bench, started with ``+verilator+rand+reset+1``) failed
in the same way, so the cause lies in the RTL, not in the netlist. A monitor on cluster 0 showed it:

- From the all-ones start, the cluster's clock runs at the first edges: the registered reset, one at
  the start, arms the checks, then takes ``~rst_n`` = 0 (the top's ``cluster_rst_n`` also starts at
  one), while the credit input register takes the top's credit register, also one.
- The core reset then stops the cluster's clock (its enable resets low) in the same cycle as it
  asserts ``cluster_rst_n``, so the cluster never sees that reset while its clock is stopped. The
  power sequencer does the same on the way down (``STATE_ON`` to ``STATE_DRAIN``).
- When the sequencer starts the clock again for its 16 reset cycles, the first edge finds the
  registered reset still at 0 and the stale credit at one, with the credit counter at its reset value
  of four: the check fires. Only the next edges carry the reset.

The design takes no harm from that edge: the cluster stays isolated and its channels held in reset
until the sequencer's 16 reset cycles end. The checks, though, had been armed by a reset that the
random start state had put in the registered reset at time zero. Each cluster unit's checks are now
disarmed when the cluster's reset port falls (an upward name in simulation-only code) and arm again at
the next edge that carries the reset. Synthesis reads the checks in their first form, so both levels'
synthesized netlists are byte-identical to those before the change (compared with ``cmp`` after
``make synth-pca_cluster synth-pca_top``), and no layout changes.

G2 ran the top's RTL bench, built by the sign-off command's bench rule, on all 12 tests from five start
states (the bench's own, all ones, and the three random draws of ``gatesim``): 60 of 60 pass, against
11 of 12 all-ones runs failing before the change (all but ``reset_phases``).

A first form of the change put the disarming block in ``pca_cluster`` with downward names into each
unit. The cluster's sign-off run then failed ``design`` on ``rtl/tool_switches`` ("one tool reads
other code than another, assertions aside"): the block held no assertion. The disarming now stands
beside each unit's checks, which that rule accepts.

Cluster sign-off on the changed RTL (C10S)
------------------------------------------

The change touches the cluster's RTL, so the cluster's sign-off ran again on C10's layout, views and
GDS (sha256 58e6e5eb..., as C10's run judged): ``signoff run signoff/pca_cluster.toml -j 8 --record``
ends ``SIGNOFF PASS`` with 28 checks, ``gatesim`` 22 of 22, setup +0.7 ps and hold +5.0 ps, power
53.718 mW, in 17 minutes, beside the top's final stage. Its first attempt beside the top's detailed
route (four jobs) was stopped by hand at 15 minutes, when the two together left 5 GB of memory free.

Final stage's make rule
-----------------------

The final stage's three outputs shared one grouped rule, and make ran the stage again when a second
target met the hash that the first had remade; in the fifth pass ``make gds-pca_top`` thus streamed the
cluster's GDS again with new header bytes, and the top's ``levels`` check failed on it. The netlist,
which the stage writes first, now takes the hash; the DEF and the database follow it with no recipe,
as the cluster's views follow its LEF. ``make final-pca_top gds-pca_top`` after T23 ran the top's
final stage and GDS alone, and the cluster's GDS kept C10's bytes (checked by sha256 before the top's
sign-off run).

ECO stage on the top (T23)
--------------------------

``make eco-pca_top THREADS=14`` on T22's routed database. The stage reads the routed database with
the extracted parasitics at both corners, repairs design rules, setup and hold, legalizes the new and
changed cells with the unchanged ones locked, destroys every signal wire, and routes all nets again in
detail from their guides (``runs/fifth_pass.rst``, ECO stage). From its log:

.. code-block:: text

   stage eco_before: setup WNS -63.7 ps, TNS -3520.3 ps (SS)
   repair_design: 159 slew violations, 61 instances resized, 74 buffers in 106 nets
   repair_timing: 279 endpoints, 44 resized (16 up, 28 Vt), WNS -26.9 ps to +5.8 ps
   repair_timing -hold: 159 endpoints, -7.2 ps, 158 hold buffers
   eco: 334 new, resized or moved cells, 0 removed, 675 nets changed, 94275 nets routed again
   stage eco_repaired: setup WNS 5.8 ps, SLVT 1.0% (3,145 cells)
   detailed route: 31,103 / 4,770 / 3,584 / 85 / 11 / 10 / 10 / 0 violations, 2 h 06 min, peak 36.3 GB
   stage eco: setup WNS 3.3 ps, TNS 0.0 ps (SS, extracted)

The repair ran with the routed wires' parasitics for the timer, but the resizer's own estimate of the
nets that it buffered fell back on wire load models (EST-0027: no estimated parasitics), and the new
detailed route drew every net anew. The final stage (``make final-pca_top gds-pca_top THREADS=6``,
the top's final stage now taking the ECO database) and the GDS followed.

.. image:: pca_top_t23_route.png
   :width: 480

The picture is T23's final database (``flow/cells.tcl`` and ``scripts/layout_picture.py``).

Sign-off of T23 (T23S)
----------------------

``signoff run signoff/pca_top.toml -j 10 --record`` on T23's layout, with C10's views and C10S's run,
beside the own checks below:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   OPEN  size         1 of 2 items passed, 69 s
   PASS  placement    4 of 4 items passed, 124 s
   PASS  bench        16 of 16 items passed, 133 s
   PASS  structure    7 of 7 items passed, 139 s
   PASS  design       14 of 14 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  coverage     8 of 8 items passed, 230 s
   FAIL  gatesim      24 of 25 items passed, 905 s
   PASS  grid         9 of 9 items passed, 1298 s
   PASS  mutants      2 of 2 items passed, 1380 s
   PASS  macros       19 of 19 items passed, 1494 s
   PASS  power        4 of 4 items passed, 1500 s
   PASS  parasitics   3 of 3 items passed, 1607 s
   OPEN  electrical   10 of 19 items passed, 1610 s
   OPEN  slack        62 of 63 items passed, 1633 s
   PASS  corners      14 of 14 items passed, 1637 s
   PASS  crossings    12 of 12 items passed, 1652 s
   PASS  rtl          6 of 6 items passed, 2074 s
   FAIL  lvs          6 of 7 items passed, 2158 s
   PASS  ir           3 of 3 items passed, 3155 s
   PASS  exceptions   3 of 3 items passed, 3761 s
   PASS  constrained  26 of 26 items passed, 3764 s
   PASS  clocks       24 of 24 items passed, 3765 s
   PASS  sdc          33 of 33 items passed, 3768 s
   FAIL  drc          2 of 8 items passed, 7053 s
   FAIL  routing      5 of 21 items passed, 7182 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pca_top (not signed off): 22 passed; failed: gatesim, routing, drc, lvs;
     open: size, slack, electrical

Against T22S, setup in ``func`` and ``clusters_off`` moved from -63.7 ps to a pass, hold from -13.4 ps
at FF (and -2.0 ps at TT) to a pass at every corner, slew from 270 pins to 54, and ``gatesim`` from 2
of 24 items to 24 of 24 (its item that fails is the pending row, now removed). The rest:

- ``slack``: setup -12.3 ps at SS in ``scan_shift`` alone, ``rst_n`` to ``pe_b_valid_reg`` (2
  endpoints; -13.4 ps in T22S). The ECO's repair reads the ``func`` constraints, where ``rst_n`` is
  bounded by ``set_max_delay`` alone, so the path was not repaired.
- ``electrical``: 54 pins over the 320 ps slew limit at SS, led by the fetch pair stages' data inverters,
  each of which drives both clusters of a pair (worst 463.5 ps on ``_078155_``, an INVx1 on
  ``u_fetch_stage0.out_data[125]``). That inverter, its loads and its place are T22's, and on T22's wires
  (the ECO's own extraction before its repair) it was not among the 270 pins over the limit: the full
  reroute drew its net anew and its slew rose past the limit. The same holds for ``_078189_`` (454.2
  ps); ``_078270_`` went from 325.8 to 396.5 ps. One AOI21x1 is over its capacitance limit at FF (23.34
  against 23.04 fF). In ``scan_shift`` four of the cluster chains' ``scan_en`` gates (AND2x2) drive
  111.3 fF against 92.16 fF, and ``port_buffers`` lists 38 ``scan_out`` ports that such gates drive
  with no buffer between; T22's netlist has the same gates on the same ports.
- ``lvs``: ``gds/wires`` found 24 M2 shapes of the database missing from the GDS (GDS wire ends, below);
  every other item passes.
- ``routing`` and ``drc``: 72,693 router-rule markers (49,735 minimum areas on M2, 9,578 corner
  spacings from M2 to M7 and others) and 66,320 DRC markers (60,588 V1 enclosures by M2, 5,715 corner
  spacings on M2 and M3, four M4 spacings, 13 V1 corner spacings); T22S passed both. The detailed
  route itself ended at 0 violations. The ECO stage wrote its database after the extraction for its
  closing report, and extraction drops the router's patches (the final stage writes its database
  before its extraction for that reason): the patches are the minimum-area and end-cap pieces whose
  absence these markers show. ``flow/eco.tcl`` now writes the database first. T23's layout cannot be
  repaired without routing again, so T23's timing and electrical figures stand for the next ECO round,
  and T22 stays the routed top whose layout passes.
- ``size``: 72,757 cells against 54,000, as T22S (pending).

GDS wire ends (T23L)
--------------------

The 24 places were wire ends such as ``( 204630 * ) ( 204633 * 0 )``: a segment to a vertex, then a
3 nm segment with no extension. The database keeps the two segments, so the first one's half-width
extension (9 nm on M2) reaches 6 nm past the end. KLayout's DEF reader joins them into one path
("Joining path ... because of short-edged begin or end segments", 25 warnings in T23's stream, none in
the cluster's) that ends at the second point, so those 6 nm were missing. ``scripts/stream_gds.py``
now adds the database's extension as a square of the wire's width around such a vertex: 34 squares on
T23's DEF, and an XOR of the top cell's own metal against the first stream shows 34 slivers of 6 x 18
nm on M2 and nothing else (M1, M3 and M4 equal). T23L ran the ``lvs`` check alone on the GDS streamed
again, in a worktree whose build folder links T23's files:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1551 s
   SIGNOFF PARTIAL pca_top (not signed off): 1 passed; not run: lock, design, bench, [...]

The cluster's DEF has four such ends, which KLayout did not join (no warning), so C10's GDS stands.
``drc`` judged T23's first stream; it has not run on the second.

Own checks on T23
-----------------

- Scan shift on T23's and C10's final netlists (S11): 78 chains pass, 437 s.
- Power-off on the final netlists (P11): passes, no top output or stream bit unknown at 10,153 output
  checks and 5,113 stream beats, 762 cycles with ``VDDS`` down, the frame after restore right; 1,762 s.
- SLVT share and clock report (K9): 1.2% SLVT; ``clk`` registers 424.6 to 529.7 ps at SS; the cluster
  clock pins 14.2 to 64.4 ps after their target of 249.4 ps (``u_cluster2`` latest, as K8 found on T21).
- Hand-off views (H3): every view of the top written from T23 and checked; since T23's routing fails
  sign-off, H4 wrote the top's views again from T22 (below).
- Flat timing (F5, on T23S and C10S): hold passes in every mode at SS and FF (worst +5.0 ps). Setup
  fails by 13.2 ps at SS in ``func`` on ``m_axi_rvalid`` into the R slice: the path holds two hold
  delay cells (140.6 ps), and flat timing counts the input budget from its own reference
  arrival (496.8 ps) against the slice register's 427.0 ps, where sign-off's own reference passes it. In
  ``scan_shift`` the ``rst_n`` path fails by 12.3 ps, as in T23S.

Hand-off views from T22 (H4)
----------------------------

T23's routing fails sign-off, so the top's views were written again from T22, the routed top whose
layout passes DRC, LVS and routing (T22S): ``make handoff-pca_top FINAL_SOURCE_pca_top=route
HANDOFF_RUN_pca_top=T22 THREADS=4 -o build/pca_cluster/final.gds`` ran the final stage again from
T22's routed database, streamed the GDS with the wire-end squares (two on T22's DEF, where KLayout
had joined no path), wrote the abstract and timing models and the other views, and checked them all
in 20 minutes. ``-o`` kept C10's cluster GDS (sha256 58e6e5eb..., the one C10S judged), which the newer
stream script would otherwise have written again. The manifest names T22 and commit 110ee59 with no
local change. T22's views carry T22S's misses (``doc/integration.rst``, Open misses).

Next steps
----------

- The ECO's full reroute moved nets that met the slew limit on T22 over it. A round that routes only
  the changed nets would keep the rest (E3's failure of that form is not understood), and the route
  stage's repairs could leave a slew margin on the long pair nets (the tool traps note reports a top
  that needed a margin of 50%).
- The ECO's repair should read the ``scan_shift`` constraints too, for the ``rst_n`` path.
- An ECO round from T23's repaired database (``build/pca_top/tmp/eco_repaired.odb``, kept for a restart)
  with the database written before the extraction, ``drc`` on a stream with the wire-end squares, and
  a full sign-off run of that layout remain to be run.
