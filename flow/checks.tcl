proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# STAGE REPORT
# A short record of the stage, then the checks that stop the flow: an
# unconstrained endpoint, an illegal macro or an unconnected supply.
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set block_area 0.0
  set flavours {L 0 SL 0 R 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] in $::blocks} {
      set block_area [expr {$block_area + $area}]
      continue
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }

  set report [open $::build_dir/reports/$stage.txt w]
  puts $report "stage $stage ($::design)"
  puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, block area %.0f um2, core %.0f um2" \
    $cells $cell_area $macro_area $block_area $core_area]
  puts $report [format "utilization %.1f%%, %.1f%% outside the blocks" \
    [expr {100 * ($cell_area + $macro_area + $block_area) / $core_area}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_area - $block_area)}]]
  puts $report [format "flavours LVT %d, SLVT %d (%.1f%%), RVT %d" [dict get $flavours L] \
    [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}] [dict get $flavours R]]
  puts $report "setup WNS [ps [sta::worst_slack_cmd max]] ps, TNS [ps [sta::total_negative_slack_cmd max]] ps (SS, $::flow_sdc)"
  close $report
  puts [exec cat $::build_dir/reports/$stage.txt]
  report_checks -path_delay max -group_path_count 5 -format end > $::build_dir/reports/${stage}_paths.txt
  report_checks -path_delay max -digits 1 >> $::build_dir/reports/${stage}_paths.txt

  set faults {}

  # Constraints
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    lappend faults "check_setup is not clean"
  }

  # Macros
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    set allowed {}
    dict for {pattern orientations} $::macro_orientations {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set allowed $orientations
      }
    }
    if {[$inst getOrient] ni $allowed} {
      lappend faults "macro $name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Supplies
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }

  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "FAULT: $fault"
    }
    error "$stage: [llength $faults] faults"
  }
}
