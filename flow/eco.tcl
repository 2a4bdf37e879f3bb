source flow/settings.tcl
source flow/settings_finish.tcl
source flow/checks.tcl

# LOAD
read_corners
# SOURCE is route, or base for a routed database of an earlier RTL that a
# functional patch brings to the current one (flow/eco_patch.tcl).
read_db $build_dir/$::env(SOURCE).odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $placement_dont_use

set block [ord::get_db_block]
collect_kept

# Constraints of another mode are read over the session's, and the clocks
# that they create again are propagated.
proc read_mode_constraints {sdc} {
  set ::flow_sdc_saved $::flow_sdc
  set ::flow_sdc $sdc
  read_constraints
  set ::flow_sdc $::flow_sdc_saved
  set_propagated_clock [all_clocks]
}

# The repair's margins (percent of each limit), the output ports' buffer and
# the shift mode's constraints beside the functional ones.
set eco_slew_margin 15
set eco_cap_margin 10
set port_buffer_cell BUFx4f_ASAP7_75t_L
set shift_sdc [string map {_func.sdc _scan_shift.sdc} $::flow_sdc]
if {$shift_sdc eq $::flow_sdc || ![file exists $shift_sdc]} {
  error "no scan shift constraints beside $::flow_sdc"
}

# PARASITICS
# Extraction alone does not annotate the timer, so the wires are read back
# from their SPEF at both corners. The constraints are read again after them,
# because the port budgets take their reference register's latency when
# they are read: chosen on the unrouted arrivals, it stood about 80 ps off
# the routed mean (the Vt swap stage reads them in the same order).
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
}
read_routed_parasitics $build_dir/tmp/eco_before.spef
report_stage eco_before

# SNAPSHOT
# Each cell's master and place, and each net's pins, are noted before the
# repair, so that only what it changed is legalized and routed again.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
}
set fill_before {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
# Fill comes out so that new and resized cells find room, and goes back in
# after legalization.
remove_fillers
global_route -start_incremental

# FUNCTIONAL PATCH
if {$::env(ECO_CONE) ne ""} {
  source flow/eco_patch.tcl
}

# PORT REGISTERS
# Port budgets count from the registers' mean arrival. The tree stage hangs
# port registers later than port_skew_targets one buffer earlier on
# placement estimates, but R5's routed tree left 20 registers of the R
# channel's slice up to 48.1 ps after the mean at SS, against the 44.4 ps (5%
# of the period) that sign-off allows. On the routed wires, every port
# register later than eco_port_skew_limit goes one buffer earlier, as in the
# tree stage. The limit stays above the tree stage's target, since an earlier
# clock takes the same time from the register's input budget.
#
# Sign-off holds port registers within the limit on both sides of the mean,
# and the tree can clock one early, as below a clock gate that it balanced
# coarsely against the free branches (two write-back FIFO entries at -45.5 ps
# after the tree in K15). Every port register more than eco_port_skew_limit
# before the mean is hung on a leaf buffer of its own, fed from its leaf net,
# one buffer later.
set eco_port_skew_limit 38.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_leaf {source iterms master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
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
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return "a leaf of its own on [$source getName]"
}

# A leaf that is the only load of its input net takes the pins onto that net.
# Any other leaf hangs on a tree node, so the pins get a leaf of their own fed
# from the node's input.
proc earlier_leaf {leaf_driver iterms name} {
  set parent [[$leaf_driver findITerm A] getNet]
  set loads 0
  foreach iterm [$parent getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 1} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $parent
    }
    return [$parent getName]
  }
  set node [driver_of $parent]
  if {$node eq "" || ![string match BUF* [[$node getMaster] getName]]} {
    error "no buffer drives [$parent getName]"
  }
  return [clock_leaf [[$node findITerm A] getNet] $iterms $::leaf_buffer $name]
}

dict for {clock target} $port_skew_targets {
  set registers {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    if {![[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
      lappend registers $pin
    }
  }
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set cells [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat]]
  set late {}
  set early {}
  set early_pins {}
  set worst 0.0
  set earliest 0.0
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $pin] != 1 || [get_name [lindex [get_property $pin clocks] 0]] ne $clock} {
      continue
    }
    set delay [expr {[get_property $pin arrival_max_rise] - $mean}]
    set worst [expr {max($worst, $delay)}]
    set earliest [expr {min($earliest, $delay)}]
    if {$delay < -$eco_port_skew_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[get_full_name $pin] ni $early_pins} {
        lappend early_pins [get_full_name $pin]
        puts [format "eco: %s %.1f ps before the mean" [get_full_name $pin] [expr {-$delay}]]
        dict lappend early [[$iterm getNet] getName] $iterm
      }
      continue
    }
    if {$delay <= $eco_port_skew_limit} {
      continue
    }
    set leaf_driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
      error [format "%s: %.1f ps after the mean, not on a leaf buffer" [get_full_name $pin] $delay]
    }
    puts [format "eco: %s %.1f ps after the mean" [get_full_name $pin] $delay]
    dict lappend late $leaf_driver [sta::sta_to_db_pin $pin]
  }
  puts [format "eco: %s port registers from %.1f ps before to %.1f ps after the mean of %.1f ps" \
    $clock [expr {-$earliest}] $worst $mean]
  # A database that an earlier ECO stage wrote holds leaves of these names already.
  set count 0
  dict for {leaf_driver iterms} $late {
    while {[$block findInst eco_${clock}_port_leaf_$count] ne "NULL"} {
      incr count
    }
    puts "eco: [llength $iterms] port registers of [$leaf_driver getName] moved to [earlier_leaf $leaf_driver $iterms eco_${clock}_port_leaf_$count]"
    incr count
  }
  set count 0
  dict for {leaf iterms} $early {
    while {[$block findInst eco_${clock}_later_leaf_$count] ne "NULL"} {
      incr count
    }
    puts "eco: [llength $iterms] port registers of $leaf moved to [clock_leaf [$block findNet $leaf] $iterms $::leaf_buffer eco_${clock}_later_leaf_$count]"
    incr count
  }
}

# Output ports that logic drives directly get a buffer beside their driver
# (buffer_bare_outputs in the settings). The place stage does the same, so
# this finds none on a database from the committed place stage; T23S to T27S
# found 38 cluster scan_out ports bare and up to 111 fF of wire on them in
# shift, from a place stage that buffered ports only under case analysis.
set port_buffers [buffer_bare_outputs $port_buffer_cell]
puts "eco: $port_buffers output ports buffered"

# Slew and capacitance are repaired with margins for the rise that a new
# route brings: after T23's full reroute, pins that the flow had left under
# the 320 ps limit read up to 463 ps at sign-off (45% more). A margin of 35%
# cost setup in T24 (929 buffers whose nets had no wires while they were
# timed: -61.2 ps after the route against +5.9 ps read before it). Only the
# changed nets are routed again now, so the margin is 15%.
repair_design {*}$repair_design_options -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
restore_kept
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning
restore_kept

# The cluster scan outputs switch only in scan shift, so they are repaired
# under the shift mode's constraints, and the functional ones are read again.
read_mode_constraints $shift_sdc
repair_design {*}$repair_design_options -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
restore_kept
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning
restore_kept
puts "eco: scan shift setup WNS [ps [sta::worst_slack_cmd max]] ps"
read_mode_constraints $::flow_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Both modes above hold test_mode constant, so its nets carry no slew there,
# while sign-off judges them in every mode (R6: 388 ps on the INVx1 of
# test_mode that drives two clusters' clamp enables). Slew and capacitance
# are repaired once more with scan_en and test_mode free, ahead of hold.
repair_design {*}$repair_design_options -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
restore_kept
repair_hold
read_mode_constraints $::flow_sdc

# LEGALIZATION
# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that the routed placement stays as it was.
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed_cells
  }
}
detailed_placement {*}$legalize_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING SCOPE
# By default every signal wire is destroyed and the whole block is routed
# again in detail from its guides, with the fill in place (T23: 0
# violations in 2 h 06 min at the top on fourteen threads). ECO_SCOPE=changed
# (in the environment of make eco-LEVEL; the stage's hash does not see it)
# keeps the wires of untouched nets and destroys only those of nets that
# gained or lost a pin or touch a new, resized or moved cell, as in the tool
# traps note's ECO round, with the fill out during the route and put back
# after it. That narrow route broke untouched wiring on the routed cluster
# in every form tried: with new fill (E3, 1.66 million violations after its
# first round), with the old fill put back (E5, 1,032,738 at 60%) and with
# no fill during the route (E6, 631,241 at 30%, where E5 had 631,235); its
# cause is not found.
set scope [expr {[info exists ::env(ECO_SCOPE)] ? $::env(ECO_SCOPE) : "all"}]
if {$scope ni {changed all}} {
  error "ECO_SCOPE must be changed or all, not $scope"
}
set touched 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [cell_state [$iterm getInst]]} {
      set changed 1
      break
    }
  }
  set name [$net getName]
  if {$changed || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    incr touched
  } elseif {$scope eq "changed"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set removed 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $changed_cells new, resized or moved cells, $removed removed, $touched nets changed, $destroyed wires destroyed (scope $scope)"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
if {$scope eq "all"} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose

# The repaired database is judged, with the routed nets' parasitics and the
# estimates of the new ones, and kept, so that the detailed route can start
# again from it.
report_stage eco_repaired
write_db $build_dir/tmp/eco_repaired.odb

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"
if {$violations > 0} {
  error "eco: $violations violations after the detailed route (scope $scope)"
}

# FILL AFTER THE NARROW ROUTE
# The noted fill goes back where no changed cell stands: it stood there
# while the untouched wires were drawn. The sites that old fill or a changed
# cell's old place covered, and that nothing covers now, then take one-site
# fillers of the flavour of the cell to their left, which have no metal but
# their rails; filler_placement would fill over the fill put back, since it
# counts no filler as occupied (E4: 292,737 overlaps).
if {$scope eq "changed"} {
  set changed_spans [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      set box [$inst getBBox]
      dict lappend changed_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set gap_spans [dict create]
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [cell_state $inst] ne $state} {
      lassign $state master_name x y
      set width [[[ord::get_db] findMaster $master_name] getWidth]
      dict lappend gap_spans $y [list $x [expr {$x + $width}]]
    }
  }
  set fill_kept 0
  foreach fill $fill_before {
    lassign $fill name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $changed_spans $y]} {
      foreach span [dict get $changed_spans $y] {
        if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      dict lappend gap_spans $y [list $x $x_end]
    } else {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr fill_kept
    }
  }
  puts "eco: [llength $fill_before] fill cells before, $fill_kept put back"

  proc fill_gaps {block gap_spans} {
    set db [ord::get_db]
    # Sites, rows and their orientation by row origin
    set row_orient [dict create]
    set site_width 0
    foreach row [$block getRows] {
      dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
      set site_width [[$row getSite] getWidth]
    }
    # Cells now standing in the rows with gaps, as site spans with their flavour
    set standing [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set y [$box yMin]
      if {[dict exists $gap_spans $y]} {
        set flavour L
        regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour
        dict lappend standing $y [list [$box xMin] [$box xMax] $flavour]
      }
    }
    set count 0
    dict for {y spans} $gap_spans {
      if {![dict exists $row_orient $y]} {
        error "eco: gap at y $y lies in no row"
      }
      set cells [expr {[dict exists $standing $y] ? [lsort -integer -index 0 [dict get $standing $y]] : {}}]
      foreach span [lsort -unique $spans] {
        lassign $span x0 x1
        for {set x $x0} {$x < $x1} {incr x $site_width} {
          set taken 0
          set flavour L
          foreach cell $cells {
            lassign $cell c0 c1 f
            if {$c0 <= $x && $c1 > $x} {
              set taken 1
              break
            }
            if {$c1 <= $x} {
              set flavour $f
            } else {
              break
            }
          }
          if {$taken} {
            continue
          }
          set master [$db findMaster FILLERxp5_ASAP7_75t_$flavour]
          set inst [odb::dbInst_create $block $master "eco_gap_fill_$count"]
          $inst setOrient [dict get $row_orient $y]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          lappend cells [list $x [expr {$x + $site_width}] $flavour]
          set cells [lsort -integer -index 0 $cells]
          incr count
        }
      }
    }
    return $count
  }
  puts "eco: [fill_gaps $block $gap_spans] one-site fillers in the gaps"
  global_connect
  check_placement -verbose
}

# CHECKPOINT
# Extraction drops the router's patches, so the database is written before
# the report's extraction (as in the final stage). T23's was written after
# it, and sign-off found 60,588 V1 enclosures on M2 and 9,578 corner spacings
# open that the patches had closed.
write_db $build_dir/eco.odb

# REPORTS
read_routed_parasitics $build_dir/tmp/eco.spef
report_stage eco
