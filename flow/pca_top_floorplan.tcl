# OUTLINE
# Two cluster rows and the spine stack up to the core height, and the
# flanks and the channel between the pairs set the width.
set cluster [$db findMaster pca_cluster]
set cluster_width [expr {[$cluster getWidth] / double($dbu)}]
set cluster_height [expr {[$cluster getHeight] / double($dbu)}]
set spine [expr {round($spine_height / $row_height) * $row_height}]
set channel [expr {round($cluster_channel / $site_width) * $site_width}]
set flank [expr {round(($flank_width - $core_margin) / $site_width) * $site_width}]
set core_width [expr {2 * $flank + 2 * $cluster_width + $channel}]
set core_height [expr {2 * $cluster_height + $spine}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cluster %.2f x %.2f um, spine %.2f um, die %.2f x %.2f um" \
  $cluster_width $cluster_height $spine $die_width $die_height]

set m $core_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set spine_bottom [expr {$m + $cluster_height}]
set spine_top [expr {$spine_bottom + $spine}]

# CLUSTERS
# In name order: south-west, south-east, north-west, north-east.
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pca_cluster"} {
    lappend clusters [list [$inst getName] $inst]
  }
}
set clusters [lsort -dictionary -index 0 $clusters]
set west [expr {$m + $flank}]
set east [expr {$west + $cluster_width + $channel}]
foreach entry $clusters x [list $west $east $west $east] y [list $m $m $spine_top $spine_top] \
    orientation {R0 R0 MX MX} {
  if {$entry eq ""} {
    continue
  }
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $orientation
}

# SPINE SRAMS
# West to east after the first stream stage: the coordinate SRAMs, then the
# minimum-distance SRAMs, in MY and R0 columns that face a pin channel. A
# column holds as many SRAMs as fit the spine, centred in it. The
# centroid-index SRAM stands at the east end with its pins to the west.
proc spine_column {insts x orientation spine_bottom spine} {
  set height [expr {[[[lindex $insts 0] getMaster] getHeight] / double($::dbu)}]
  set gap [expr {2 * $::macro_halo}]
  set stack [expr {[llength $insts] * $height + ([llength $insts] - 1) * $gap}]
  set y [expr {$spine_bottom + round(($spine - $stack) / 2 / $::row_height) * $::row_height}]
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + round(($height + $gap) / $::row_height) * $::row_height}]
  }
  return [expr {$stack}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

set x [expr {$m + round($stream_width / $site_width) * $site_width}]
foreach master {fakeram_256x128 fakeram_256x64} {
  set insts [macros_of $master]
  if {![llength $insts]} {
    continue
  }
  set width [expr {[[[lindex $insts 0] getMaster] getWidth] / double($dbu)}]
  set height [expr {[[[lindex $insts 0] getMaster] getHeight] / double($dbu)}]
  set per_column [expr {max(1, int(($spine - 2 * $macro_channel) / ($height + 2 * $macro_halo)))}]
  for {set first 0} {$first < [llength $insts]} {incr first [expr {2 * $per_column}]} {
    set left [lrange $insts $first [expr {$first + $per_column - 1}]]
    set right [lrange $insts [expr {$first + $per_column}] [expr {$first + 2 * $per_column - 1}]]
    set stack [spine_column $left $x MY $spine_bottom $spine]
    set channel_left [expr {$x + $width}]
    set channel_right [expr {$m + ceil(($channel_left + $macro_channel - $m) / $site_width) * $site_width}]
    if {[llength $right]} {
      spine_column $right $channel_right R0 $spine_bottom $spine
    }

    # Global placement keeps logic out of the pin channel, which is left
    # for the hold buffers on the SRAM inputs.
    set bottom [expr {$spine_bottom + ($spine - $stack) / 2}]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($channel_left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($channel_right * $dbu)}] [expr {round(($bottom + $stack) * $dbu)}]]
    $blockage setSoft
    set x [expr {$m + ceil(($channel_right + $width + $pair_gap - $m) / $site_width) * $site_width}]
  }
}

foreach inst [macros_of fakeram7_256x32] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$m + $core_width - round(($stream_width + $flank_width + $width) / $site_width) * $site_width}]
  spine_column [list $inst] $x R0 $spine_bottom $spine
}

# PINS
# Pins stand on tracks of their layer, spread evenly over their stretch of
# edge, in name order within each interface.
proc place_group {names edge layers from to} {
  set count [llength $names]
  if {!$count} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set width [expr {[$layer getWidth] / double($::dbu)}]
    set along [expr {$from + ($index + 0.5) * $step}]
    # A pin reaches 0.4 um into the die along its layer's direction.
    switch $edge {
      north {set location [list $along [expr {[$die yMax] / double($::dbu)}]]}
      south {set location [list $along [expr {[$die yMin] / double($::dbu)}]]}
      west {set location [list [expr {[$die xMin] / double($::dbu)}] $along]}
      east {set location [list [expr {[$die xMax] / double($::dbu)}] $along]}
    }
    set size [expr {$edge in {north south} ? [list $width 0.4] : [list 0.4 $width]}]
    place_pin -pin_name $name -layer [$layer getName] -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

place_group [ports_like {m_axi_ar* m_axi_r*}] north {M5 M7} $m [expr {$m + $flank}]
place_group [ports_like {m_axi_aw* m_axi_w* m_axi_b*}] north {M5 M7} [expr {$die_width - $m - $flank}] \
  [expr {$die_width - $m}]
place_group [ports_like stream_in_*] west {M4 M6} $spine_bottom $spine_top
place_group [ports_like stream_out_*] east {M4 M6} $spine_bottom $spine_top
place_group [ports_like {scan_* test_mode}] west {M4 M6} [expr {$spine_bottom - $test_pin_stretch}] $spine_bottom
place_group [ports_like {clk rst_n}] south {M5 M7} [expr {$west + $cluster_width}] $east
place_group [ports_like {pclk presetn apb_* vdds_* irq}] south {M5 M7} \
  [expr {$east + $cluster_width}] [expr {$die_width - $m}]

# TIE CELLS
# The new tie cells stand at their loads' pins, some of them on an SRAM, so
# they are left unplaced for global placement.
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$cell/$port] 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      $inst setPlacementStatus NONE
    }
  }
}
