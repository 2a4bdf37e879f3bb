# Probe K15: clock arrivals of the top's port registers against the mean of
# all registers of clk, at the slow corner, on one stage's database.
#
#   DESIGN=pca_top STAGE=cts PARASITICS=placement openroad -exit -no_init runs/k15_port_arrivals.tcl
#   DESIGN=pca_top STAGE=route PARASITICS=extract openroad -exit -no_init runs/k15_port_arrivals.tcl
#
# The registers and the mean are chosen as the tree and ECO stages choose
# them. Prints the count, the mean, the ten earliest and the ten latest
# port registers, and how many lie more than LIMIT ps (default 44.4) from
# the mean on either side.
#
# With MOVE_EARLY=ps (placement estimates only), every port register more
# than that before the mean is then hung on a buffer of its own leaf net
# (MOVE_BUFFER, default the level's leaf_buffer), one buffer later, in the
# probe's memory alone, and the arrivals are read again.
source flow/settings.tcl
source flow/settings_finish.tcl

read_corners
read_db $build_dir/$::env(STAGE).odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  extract {
    set spef $build_dir/tmp/k15.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    # The port budgets' reference follows the arrivals read with the constraints.
    read_constraints
    set_propagated_clock [all_clocks]
  }
  default {
    error "PARASITICS is placement or extract"
  }
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 44.4}]

proc report_ports {clock limit} {
  set registers {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    if {![[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "no registers on $clock"
  }
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $registers]}]

  set cells [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat]]
  set rows {}
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $pin] != 1 || [get_name [lindex [get_property $pin clocks] 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
    lappend rows [list [expr {$arrival - $mean}] $arrival [get_full_name $pin] $leaf]
  }
  set rows [lsort -real -index 0 [lsort -unique $rows]]
  if {![llength $rows]} {
    error "no port registers on $clock"
  }
  puts [format "k15: %s, %d registers, mean %.1f ps; %d port registers" $::env(STAGE) \
    [llength $registers] $mean [llength $rows]]
  set early 0
  set late 0
  foreach row $rows {
    if {[lindex $row 0] < -$limit} { incr early }
    if {[lindex $row 0] > $limit} { incr late }
  }
  puts [format "k15: %d more than %.1f ps before the mean, %d more than %.1f ps after it" $early $limit $late $limit]
  foreach row [concat [lrange $rows 0 9] [lrange $rows end-9 end]] {
    lassign $row delay arrival name leaf
    puts [format "k15: %+7.1f ps  %7.1f ps  %s  (%s)" $delay $arrival $name $leaf]
  }
  return [list $mean $rows]
}

lassign [report_ports clk $limit] mean rows
if {[info exists ::env(MOVE_EARLY)]} {
  if {$::env(PARASITICS) ne "placement"} {
    error "MOVE_EARLY reads placement estimates only"
  }
  set master [[ord::get_db] findMaster [expr {[info exists ::env(MOVE_BUFFER)] ? $::env(MOVE_BUFFER) : $leaf_buffer}]]
  set block [ord::get_db_block]
  set groups {}
  set moved {}
  foreach row $rows {
    lassign $row delay arrival name leaf
    if {$delay >= -$::env(MOVE_EARLY)} {
      continue
    }
    dict lappend groups $leaf [sta::sta_to_db_pin [get_pins $name]]
    lappend moved $name
  }
  set count 0
  dict for {leaf iterms} $groups {
    set buffer [odb::dbInst_create $block $master k15_later_$count]
    set net [odb::dbNet_create $block k15_later_${count}_net]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect [$block findNet $leaf]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    puts "k15: [llength $iterms] port registers of $leaf hung on [$master getName] k15_later_$count"
    incr count
  }
  estimate_parasitics -placement
  lassign [report_ports clk $limit] mean rows
  foreach row $rows {
    if {[lindex $row 2] in $moved} {
      puts [format "k15: moved %+7.1f ps  %s" [lindex $row 0] [lindex $row 2]]
    }
  }
}
