source flow/settings.tcl
source flow/settings_finish.tcl
source flow/checks.tcl

# LOAD
# Detailed routing starts from the global-route stage's database, whose
# guides it reads.
read_corners
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $placement_dont_use

set block [ord::get_db_block]
collect_kept

# ANTENNAS
# The kit's LEFs carry no antenna rules, so check_antennas has nothing to
# judge and no diodes are inserted.
check_antennas

# FILL
# Decaps and fillers go in ahead of detailed routing, so that the router sees
# their rails and no wire has to move for them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# REPORTS
# Post-route figures use placement estimates. Sign-off extracts its own
# parasitics from the routed database.
estimate_parasitics -placement
report_stage route
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"

# CHECKPOINT
write_db $build_dir/route.odb
