Twelfth pass (R5)
=================

This pass changed no RTL. It moved the top's test pins to cure the four slew misses of R4 at their
cause (review X23), and ran ``make signoff`` of both levels again (R5).

Cause
-----

R4's four failing pins each end a net of about 200 um in the die's 2.16 um margin below the south-west
cluster, between the west flank (x = 38 um) and the channel between the southern clusters
(x = 239 um). The margin has no rows, so no repeater can stand on such a net, and its own RC sets the
slew (``runs/eleventh_pass.rst``). All four nets join the test pins, which stood on the south edge of
the west flank (x 2.3 to 39.9 um), to cells in the channel: the clamps and port buffers of the
south-west cluster's ``scan_out`` pins, which are the east end of that cluster's pin row, and the
``test_mode`` and ``scan_in`` gates of the south-east cluster, whose pin row starts at the channel.
Placement sees the cluster as no obstacle to wire length, so it set those cells low in the channel,
from where the margin is the shorter way to the pins.

Change
------

The test pins (``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``, 158 pins) stand on the west edge
of the south-west flank, on M4 and M6, in the 40 um below the spine (y 60.6 to 100.3 um, just below
the stream's input pins). Between a pin there and a cell in the channel, the way along the spine is
the shorter one whenever the heights of the pin and the cell add up to more than that of the spine's
lower edge (100.4 um), which holds for a cell anywhere between the pins' height and the clusters' pin
rows. The spine has rows, so the 130 um wire limit (review X22) can split those nets. The change is in ``flow/pca_top.tcl`` (the pin sides) and
``flow/pca_top_floorplan.tcl``; the cluster's inputs are unchanged, so its stages are not rebuilt.
