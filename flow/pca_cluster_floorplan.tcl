# OUTLINE
# Solve (a*h - 2m)(h - 2m) = core area for the die height h at aspect a.
set core_area [expr {(($cell_area + $scan_area) * (1 + $repair_growth) + $macro_area) / $target_utilization}]
set m $core_margin
set a $aspect_ratio
set height [expr {(2*$m*($a + 1) + sqrt(4*$m*$m*($a + 1)**2 - 4*$a*(4*$m*$m - $core_area))) / (2*$a)}]
set grain [expr {4 * $row_height}]
set die_height [expr {ceil($height / $grain) * $grain}]
set die_width [expr {$a * $die_height}]
puts [format "outline: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.0f um2, die %.2f x %.2f um" \
  $cell_area $scan_area $macro_area $core_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# MACROS
# The SRAMs stand in a row on the south edge, away from the pins. Each pair
# faces a shared channel (MY then R0), as the macro pins are all on one side.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getMaster] getHeight] [$inst getName] $inst]
  }
}
set macros [lsort -index 1 $macros]
set macros [lsort -integer -decreasing -index 0 $macros]
set pair_count [expr {([llength $macros] + 1) / 2}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

for {set pair 0} {$pair < $pair_count} {incr pair} {
  set first [lindex $macros [expr {2 * $pair}] 2]
  set second [lindex $macros [expr {2 * $pair + 1}] 2]
  set first_width [expr {[[$first getMaster] getWidth] / double($dbu)}]
  set centre [expr {$core_x0 + ($pair + 0.5) * $core_width / $pair_count}]
  set left [expr {$core_x0 + [snap [expr {$centre - $first_width - $macro_channel / 2 - $core_x0}] $site_width]}]
  place_macro -macro_name [$first getName] -location [list $left $core_y0] -orientation MY
  set channel_left [expr {$left + $first_width}]
  set channel_right [expr {$core_x0 + ceil(($channel_left + $macro_channel - $core_x0) / $site_width) * $site_width}]
  set channel_top [expr {[[$first getMaster] getHeight] / double($dbu)}]
  if {$second ne ""} {
    place_macro -macro_name [$second getName] -location [list $channel_right $core_y0] -orientation R0
  }

  # Global placement keeps logic out of the channel, which is left for the
  # hold buffers on the SRAM inputs.
  set channel [odb::dbBlockage_create $block \
    [expr {round($channel_left * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($channel_right * $dbu)}] [expr {round(($core_y0 + $channel_top) * $dbu)}]]
  $channel setSoft
}

# PINS
set names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set groups {}
set total 0
foreach pattern $pin_order {
  set group [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  set names [lsearch -all -inline -not -glob $names $pattern]
  lappend groups $group
  incr total [llength $group]
}
if {[llength $names]} {
  error "pins missing from the pin order: $names"
}

set die_width_dbu [expr {round($die_width * $dbu)}]
set start 0.0
foreach group $groups {
  set end [expr {$start + $die_width * [llength $group] / $total}]
  set_io_pin_constraint -pin_names $group -region top:[format %.3f $start]-[format %.3f $end] -group -order
  set start $end
}
place_pins -hor_layers M4 -ver_layers [lindex $pin_sides 0 2] -corner_avoidance 2 -min_distance 0.096
