source flow/settings.tcl

# LOAD
# Each corner's view is written in a session of its own. With both loaded,
# the fast view would take the slow clock-to-output and hide hold at the top.
set corner $::env(CORNER)
read_libraries [dict get $corner_libraries $corner]
read_db $build_dir/$::env(STAGE).odb

# write_timing_model counts the clock port's driving cell into every arc, so
# the constraints are read with that one driver dropped.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set data_inputs [all_inputs -no_clocks]
  set ports {}
  foreach port [lindex $args end] {
    if {$port in $data_inputs} {
      lappend ports $port
    }
  }
  set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}
if {$::env(STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_constraints
if {$::env(STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {$::env(STAGE) eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
}
set view $build_dir/abstract_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# SLEW LIMIT
# write_timing_model gives the block's pins no slew limit, so the next level's
# repair and sign-off left them unjudged: R3's top drove 351 of the
# clusters' input pins over 320 ps at SS, up to 1,068 ps, where the block was
# signed off with a BUFx2 on every input. Each pin of the view takes the
# smallest slew limit that the kit's libraries of its corner state (320 ps on
# ASAP7, where the SIMPLE libraries' default of 4,000 ps stands above their
# pins' own 320). It is written on the pins, since OpenSTA applies a
# library's default_max_transition to output pins only (probe S14).
proc liberty_attribute {text name} {
  set pattern [format {\m%s\s*:\s*"?([^;"]+)"?\s*;} $name]
  if {![regexp $pattern $text -> value]} {
    return ""
  }
  return [string trim $value]
}
set kit_units {}
set limit ""
foreach library [kit_libraries [dict get $corner_libraries $corner] $flavours] {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set values [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)\s*;} $text]
  if {![llength $values]} {
    error "$library states no slew limit"
  }
  lappend kit_units [liberty_attribute $text time_unit]
  foreach {match value} $values {
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
}
set kit_units [lsort -unique $kit_units]
if {[llength $kit_units] != 1 || $kit_units eq ""} {
  error "the kit libraries of corner $corner state time units '$kit_units'"
}
set unit [lindex $kit_units 0]
set handle [open $view]
set text [read $handle]
close $handle
if {[liberty_attribute $text time_unit] ne $unit} {
  error "$view is in [liberty_attribute $text time_unit], the kit's slew limit in $unit"
}
if {[regexp {max_transition} $text]} {
  error "$view states a slew limit of its own"
}
set directions [regexp -all {\n\s*direction\s*:\s*\w+\s*;} $text]
set limited [regsub -all {(\n(\s*)direction\s*:\s*(?:input|output|inout)\s*;)} $text "\\1\n\\2max_transition : $limit;" text]
if {!$limited || $limited != $directions} {
  error "$view: $limited of $directions pin and bus groups took the slew limit"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
puts "abstract: $limited pin and bus groups of $view take the kit's slew limit, $limit ($unit)"
