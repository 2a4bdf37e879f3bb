# SYNTHESIS
# The clusters are hardened, so synthesis sees only their ports, and the
# floorplan reads the block's abstract.
set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_lefs {}
set macro_libraries {}
foreach name $macro_names {
  lappend macro_lefs $platform/lef/$name.lef
  lappend macro_libraries $lib_dir/$name.lib
}
set blackbox_modules {pca_cluster}
set blocks {pca_cluster}

# The front end still resolves the cluster's own SRAMs inside the black box.
set blackbox_libraries [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib]

# CONSTRAINTS
set flow_sdc constraints/pca_top_func.sdc

# FLOORPLAN
# The clusters sit in pairs north (MX) and south (R0) of the spine, with
# their pin edges facing it. The flanks west and east of the pairs and the
# channel between them belong to the spine.
set spine_height 120.0
set flank_width 40.0
set cluster_channel 10.8
set core_margin 2.16
set signal_layers M2-M7
set clock_layers M4-M7
set macro_orientations {fakeram* {R0 MY} pca_cluster {R0 MX}}
set target_utilization 0.54

# The spine's size follows from the clusters and the bump grid, not from its
# logic, so its utilization has no floor.
set utilization_floor 0.0

# SRAMs stand in MY and R0 pairs around pin channels in the spine, with room
# in and beside each pair for the distance array and the hold buffers.
set macro_channel 10.0
set macro_halo 1.08
set stream_width 20.0
set pair_gap 10.0

# PINS
# AXI comes in from the north, the read channels over the west flank and the
# write channels over the east flank, on M5 and M7. The global router gives
# no layer any room over a cluster, so pins over the clusters could only reach
# the spine through the channel between them. The stream enters west and
# leaves east on M4 and M6. The test pins stand on the west edge of the
# south-west flank, just below the stream, also on M4 and M6. Everything else
# is on the south edge: clk and rst_n in the channel between the clusters,
# APB, the power handshake and irq in the east flank.
set pin_sides {
  {m_axi_* north {M5 M7}}
  {stream_in_* west {M4 M6}}
  {stream_out_* east {M4 M6}}
  {scan_* west {M4 M6}}
  {test_mode west {M4 M6}}
  {* south {M5 M7}}
}

# The test pins stood on the south edge of the west flank until R4. Nets from
# there to the channel between the southern clusters took the die's margin
# below the south-west cluster, 200 um where no buffer can stand, and four of
# them broke the slew limit at sign-off. Within this stretch below the spine,
# the way along the spine is always the shorter one.
set test_pin_stretch 40.0

# POWER GRID
set bump_pitch 50.0
set bump_pad 16.0

# PLACEMENT
# The routability passes read the clusters' blocked layers as overflow and
# never settle, so the top is placed by wire length alone and its congestion
# is judged at global route. Timing-driven passes stop on the kept clamps.
set place_density 0.60
set place_options {}

# Port buffers start on their pins, some of them over a cluster, and must
# move off it by up to a cluster's height.
set legalize_options {-max_displacement {150 150}}

# SCAN CHAINS
# The top's own chains lead the scan ports, those on clk first and then the
# one on pclk. The clusters' chains follow and pass the top only through clamps.
set scan_domains {clk pclk}
set chain_band 5.4
set asynchronous_inputs {vdds_good}
set max_chain_length 600

# The scan ports stand at the west end, up to 450 um from a chain, so
# each chain ends on its flop nearest its scan_out port.
set chain_end_at_port 1

# Synthesis gives each tie value one cell, whose net then crosses the die and
# the clusters. Each load gets its own tie cell instead.
set tie_separation 2.0

# CLOCK TREE
# The tree builder gathers the clock gates on a tree of their own, in groups
# up to 393 um across by default, and the leaves' long wires left the AXI
# slices' gated registers up to 150 ps behind the rest. Groups of at most four
# gates within 40 um halved the hold misses' total before repair (-67.6 to
# -38.9 ns) in a probe on T10's placement.
set tree_options {-macro_clustering_max_diameter 40 -macro_clustering_size 4}

# The APB registers stand in three groups up to 250 um apart. The tree
# builder's leaf nets over the east flank reached 122 um (pclk slew 118.7 ps
# at TT in T13S), so the groups are gathered into leaves of their own first.
set leaf_clocks {pclk}
set leaf_diameter 20.0
set leaf_size 20
set leaf_buffer BUFx8_ASAP7_75t_L

# Each cluster's clock pin gets a driver of its own, and clock buffers ahead
# of it until the pin leads the top's registers by the cluster's insertion.
# The tolerance is half a step: a BUFx4 adds about 25 ps at SS.
set block_pin_buffer BUFx12_ASAP7_75t_L
set block_delay_buffer BUFx4_ASAP7_75t_L
set block_clock_tolerance 12.0

# A distance array SRAM hung on its nearest leaf was clocked 64 ps after its
# address registers, and T13S missed hold at FF on its address by 8.9 ps. The
# SRAMs hang one buffer earlier. Their inputs keep over 470 ps of setup slack
# at SS after the tree (K5).
set sram_clock_leaf earlier

# Both stages repaired hold to a margin of 10 ps on placement estimates, and
# T13S still missed those addresses by 8.9 ps, so routing took at least
# 18.9 ps from them. Hold at the SRAM inputs is repaired against 18 ps of
# uncertainty, the constraints' 8 ps and 10 more.
set sram_hold_uncertainty 18

# The port registers at the die's edges arrived up to 60.8 ps after the mean
# in T13S, against 44.4 ps (5% of the period). The target leaves room for the
# 6 ps that routing added to the tree stage's estimate there.
set port_skew_targets {clk 30.0}

# The top's hold repair needs about 12,000 buffers after the tree, which
# crowd the read channels' pins (T12). Delay cells give each repair more delay
# for its area and are freed for hold repair alone.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# GLOBAL ROUTE
# Without regard to resistance the router leaves long nets on M2 to M4, and
# the global-route parasitics of T13's tree database read WNS -295.7 ps and
# TNS -220.5 ns against -102.6 ps and -0.4 ns on placement estimates. With
# -resistance_aware the same database read -46.0 ps and -1.2 ns.
set global_route_options {-resistance_aware}

# T19's first global route kept overflow on M4 and M6 after 30 extra rounds,
# and T20's second stopped with congestion at three spots, while both layers
# stood at 21% of their capacity over the die (runs/third_pass.rst). The
# router's own suggestion (GRT-0704) was an adjustment of 12% against the
# stage's 25%, so the two horizontal layers that overflowed take it.
set layer_adjustments {M4 0.12 M6 0.12}

# T22's routed wires read slower than its global routes. Sign-off found 270
# pins over the 320 ps slew limit at SS where the flow had left none, worst
# 464.3 ps (45% over), and setup -63.7 ps against -9.1 ps at global route
# (T21), its worst path through a NAND2x1 at 367 ps of slew. The global-route
# stage therefore repairs slew to 70% of the limit and capacitance to 90%,
# and setup to 20 ps, so that the detailed route's rise stays within them.
# The ECO stage's 35% on the routed database cost setup (T24), since its new
# nets had no wires; here they are routed globally as they are made.
set global_route_design_margins {-slew_margin 30 -cap_margin 10}
set global_route_setup_margin 20

# R3's signed-off wires still broke the slew limit on the longest repeater
# spans. The resizer spaced its wire buffers about 200 um apart, and its
# estimates read such a span within the 30% margin, but sign-off read 496.4 ps
# at SS on one routed on M2 (wire3855/A, 199 um of M2, 6.6 kohm and 39 fF)
# and 250 to 323 ps on eight more of 192 to 230 um (probe S14). The span's own
# RC sets that slew (484.9 ps at FF), and it grows with the square of the
# length, so every repair at this level keeps a net's wire to 130 um:
# (130 / 215)^2 of the worst span's slew is about 180 ps.
set repair_design_options {-max_wire_length 130}
