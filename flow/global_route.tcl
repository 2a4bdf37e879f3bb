source flow/settings.tcl
source flow/settings_finish.tcl
source flow/checks.tcl

# LOAD
read_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $placement_dont_use

set block [ord::get_db_block]
collect_kept

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/congestion.rpt -verbose \
  {*}$global_route_options
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Slew and capacitance first, then setup at the slow corner and hold at both.
# The few cells that change are legalized and their nets routed again.
# Buffers on nets that cross a hardened block land over it, and the
# resizer's own legalization in hold repair moves a cell only 27 um
# (DPL-0036 on T9). They are legalized first with the level's reach.
#
# A level may repair slew and capacitance here to margins (percent of each
# limit) and setup to a margin of its own (ps), for what detailed routing
# adds to the global routes' estimates.
if {![info exists global_route_design_margins]} {
  set global_route_design_margins {}
}
if {![info exists global_route_setup_margin]} {
  set global_route_setup_margin $setup_margin
}
proc repair_on_global_routes {} {
  repair_design {*}$::repair_design_options {*}$::global_route_design_margins
  restore_kept
  repair_timing -setup -setup_margin $::global_route_setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning
  restore_kept
  if {[llength $::blocks]} {
    global_route -start_incremental
    detailed_placement {*}$::legalize_options
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}
repair_on_global_routes

# Hold is repaired with scan_en and test_mode free, so that shift paths,
# which are only a wire from one flop to the next, get their buffers too.
# Both pins are static in every mode, so their own paths are not repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# On global-route parasitics the resizer reroutes the nets of every hold
# buffer it inserts, and at the top one pass had not ended after 40 minutes
# (T10). Levels with hardened blocks repair hold on placement estimates and
# are then routed again in full, because the incremental global route
# crashed on the buffers' nets, which it had not seen made (T11).
if {[llength $blocks]} {
  estimate_parasitics -placement
}
repair_hold
read_constraints
set_propagated_clock [all_clocks]
global_connect
if {[llength $blocks]} {
  detailed_placement {*}$legalize_options
  global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/congestion_repaired.rpt \
    {*}$global_route_options
  # The full route takes new paths for the nets that it had routed before,
  # and T13 read WNS -279.1 ps after it against -61.4 ps before, with no
  # repair in between. Slew, capacitance and setup are repaired once more.
  estimate_parasitics -global_routing
  repair_on_global_routes
  global_connect
} else {
  global_route -start_incremental
  detailed_placement {*}$legalize_options
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
}
estimate_parasitics -global_routing
report_stage global_route
write_db $build_dir/global_route.odb
