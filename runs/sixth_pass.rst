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

- From the all-ones start, the cluster's clock runs at the first edge, and the cluster's registered
  reset takes ``~rst_n`` = 0 while its credit input register stays at one.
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
