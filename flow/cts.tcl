source flow/settings.tcl
source flow/settings_finish.tcl
source flow/checks.tcl

# LOAD
read_corners
read_db $build_dir/place.odb
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $placement_dont_use

set block [ord::get_db_block]
collect_kept

# CLAMP ENABLES
# Synthesis merges the clamp enables of all clusters into one gate, whose
# buffer chain crosses the die and set the worst path of the top's placement.
# The gate is copied once for each clamp group, at the middle of its clamps,
# and the chain's buffers that are left without loads are removed.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set groups {}
set originals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_R" &&
      [regexp {^(.*)\.u_clamp\.} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
dict for {group clamps} $groups {
  set gate [driver_of [[[lindex $clamps 0] findITerm B] getNet]]
  while {[string match BUF* [[$gate getMaster] getName]]} {
    set gate [driver_of [[$gate findITerm A] getNet]]
  }
  set copy [odb::dbInst_create $block [$gate getMaster] "${group}.clamp_enable"]
  set enable [odb::dbNet_create $block "${group}.clamp_pass"]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $enable
    }
  }
  set x 0
  set y 0
  foreach clamp $clamps {
    set pin [$clamp findITerm B]
    $pin disconnect
    $pin connect $enable
    lassign [$clamp getLocation] clamp_x clamp_y
    incr x $clamp_x
    incr y $clamp_y
  }
  $copy setLocation [expr {$x / [llength $clamps]}] [expr {$y / [llength $clamps]}]
  $copy setPlacementStatus PLACED
  puts "[llength $clamps] clamps of $group enabled by a copy of [$gate getName]"
  lappend originals $gate
}

set removed [dict size $groups]
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}
foreach gate [lsort -unique $originals] {
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
  }
}
if {[dict size $groups]} {
  estimate_parasitics -placement
  repair_design {*}$::repair_design_options
  restore_kept
}

# HELD CLOCK PINS
# The tree builder puts SRAMs and hardened blocks on a macro tree of their
# own, which clocks them ahead of the flops around them. Their clock pins are
# held off the tree and connected again once the register tree stands.
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend held $inst [$iterm getNet]
  $iterm disconnect
}

# CLOCK LEAVES
# A leaf of the flow's own: a buffer fed from source that drives the given
# clock pins, at their centre unless placed elsewhere. Its net takes a name of
# its own, since a Verilog scope cannot hold a cell and a net of one name
# (the scan shift of T19's tree stopped on that).
proc new_leaf {source iterms master name {location {}}} {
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
  if {![llength $location]} {
    set location [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Clock pins moved one buffer earlier than their leaf. A leaf buffer that is
# the only load of its input net sits behind a long-wire buffer, whose net
# takes the pins directly. Any other leaf hangs on a tree node, whose net
# broke the clock slew limit when it took the pins (K3), so the pins get a
# leaf of their own beside them, fed from the node's input net.
proc hang_earlier {leaf_driver iterms name} {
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
  set source [[$node findITerm A] getNet]
  new_leaf $source $iterms $::leaf_buffer $name
  return "a leaf of its own on [$source getName]"
}

# Registers of a sparse clock are gathered by location, at most leaf_size of
# them within leaf_diameter, each group on a leaf of its own, so that the
# tree builder can no longer join far groups into one leaf.
set dbu [$block getDbUnitsPerMicron]
foreach clock $leaf_clocks {
  set root [[$block findBTerm $clock] getNet]
  set buckets {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set key [expr {int($x / ($leaf_diameter * $dbu))}],[expr {int($y / ($leaf_diameter * $dbu))}]
    dict lappend buckets $key [list $x $iterm]
  }
  set count 0
  dict for {key members} $buckets {
    set iterms {}
    foreach member [lsort -integer -index 0 $members] {
      lappend iterms [lindex $member 1]
    }
    for {set first 0} {$first < [llength $iterms]} {incr first $leaf_size} {
      new_leaf $root [lrange $iterms $first [expr {$first + $leaf_size - 1}]] $leaf_buffer ${clock}_leaf_$count
      incr count
    }
  }
  puts "$clock: registers gathered on $count leaves"
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$tree_options
set_propagated_clock [all_clocks]

# SRAM CLOCKS
# Each SRAM takes the leaf net whose buffer stands nearest its clock pin, or,
# with sram_clock_leaf set to earlier, is hung one buffer earlier than it.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
                && [is_register [$iterm getInst]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [[$driver getMaster] getName] in $::clock_buffers} {
      lappend leaves $net $driver
    }
  }
  return $leaves
}

set leaves [leaf_nets]
puts "register leaf nets: [expr {[llength $leaves] / 2}]"
set gated {}
foreach {inst net} $held {
  if {[[$inst getMaster] getName] in $blocks} {
    lappend gated $inst $net
    continue
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach {leaf driver} $leaves {
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$sram_clock_leaf eq "earlier"} {
    set source [hang_earlier [dict get $leaves $best] [list [$inst findITerm clk]] [$inst getName]_clock]
    puts "[$inst getName] clocked from $source"
  } else {
    [$inst findITerm clk] connect $best
    puts "[$inst getName] clocked from [$best getName]"
  }
}

# BLOCK CLOCKS
# A hardened block's registers sit behind its own tree, so its clock pin must
# be reached earlier than the top's registers by that tree's insertion delay.
# Each block's clock gate is taken off its leaf and fed from the root net.
foreach {inst net} $gated {
  [$inst findITerm clk] connect $net
  set gate [driver_of $net]
  while {$gate ne "" && [string match BUF* [[$gate getMaster] getName]]} {
    set gate [driver_of [[$gate findITerm A] getNet]]
  }
  if {$gate eq "" || [[$gate getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    error "no clock gate drives [$inst getName]/clk"
  }
  set gate_clock [$gate findITerm CLK]
  set root [$gate_clock getNet]
  for {set driver [driver_of $root]} {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} \
      {set driver [driver_of $root]} {
    set root [[$driver findITerm A] getNet]
  }
  $gate_clock disconnect
  $gate_clock connect $root
  puts "[$inst getName] gated by [$gate getName], fed from [$root getName]"
}
if {[llength $gated]} {
  repair_clock_nets
}

# BLOCK CLOCK BALANCE
# The tree builder reads a block's insertion delay from the clock-tree paths
# of its view, but only for sinks of a net it builds, and a block's pin stands
# alone behind its clock gate (CTS-0041, zero sinks). Each pin gets a driver
# of its own beside it, and clock buffers go in ahead of that driver, one a
# round, until the pin's late arrival at the slow corner is within
# block_clock_tolerance of the registers' mean less the block's insertion.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {[llength $gated]} {
  set drivers {}
  foreach {inst net} $gated {
    set pin [$inst findITerm clk]
    set bbox [$inst getBBox]
    lassign [$pin getAvgXY] found x y
    if {$y > ([$bbox yMin] + [$bbox yMax]) / 2} {
      set y [$bbox yMax]
    } else {
      set y [expr {[$bbox yMin] - [[[ord::get_db] findMaster $block_pin_buffer] getHeight]}]
    }
    set driver [new_leaf [$pin getNet] [list $pin] $block_pin_buffer [$inst getName]_clock_driver [list $x $y]]
    lappend drivers $inst $driver [block_insertion [[$inst getMaster] getName] slow]
  }
  set clock [get_name [lindex [get_property [get_pins [[lindex $gated 0] getName]/clk] clocks] 0]]
  set registers [register_clock_pins $clock]
  for {set round 1} {$round <= 12} {incr round} {
    estimate_parasitics -placement
    set mean [mean_arrival $registers]
    set short {}
    foreach {inst driver insertion} $drivers {
      set target [expr {$mean - $insertion}]
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      puts [format "block clock round %d: %s/clk at %.1f ps, target %.1f ps" $round [$inst getName] $arrival $target]
      if {$target - $arrival > $block_clock_tolerance} {
        lappend short $inst $driver
      }
    }
    if {![llength $short]} {
      break
    }
    foreach {inst driver} $short {
      set input [$driver findITerm A]
      new_leaf [$input getNet] [list $input] $block_delay_buffer [$inst getName]_clock_delay$round [$driver getLocation]
    }
  }
}

# PORT REGISTERS
# Port budgets count from the registers' mean arrival, and a port register at
# the die's edge can trail it by more than the limit. Port registers later
# than their clock's target are hung one tree node earlier, by leaf, in up
# to port_skew_rounds rounds. Long-wire buffers (wire*) that the tree's
# repair put in, and the step's own branch buffers, count as wire, not as
# nodes. All leaves that a round moves onto one net share one branch buffer
# at their registers' centre: in R8 each took a leaf of its own on the net,
# twelve leaves of the R channel's slice on a level-7 net about 150 um away
# came out 33 to 35 ps later at SS, and 30 leaves on one level-5 net made
# every one of them later (K13). Each move is timed once all of a round's
# are made, and one that left its registers no earlier is undone and not
# tried again. The R slice stands about 90 um above the tree's highest node
# in the die's north-west corner, and one node earlier left it 32 to 66 ps
# late at SS in R7; the next rounds take it further up the tree. Leaves and
# branches that the moves leave without loads are removed at the end.
proc port_register_pins {clock} {
  set cells [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat]]
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $pin] == 1 && [get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

proc latest_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# The input net of the first tree node above a leaf.
proc node_source {leaf_driver} {
  set node [driver_of [[$leaf_driver findITerm A] getNet]]
  while {$node ne "" && [string match BUF* [[$node getMaster] getName]] &&
         ([string match wire* [$node getName]] || [string match *_port_branch_* [$node getName]])} {
    set node [driver_of [[$node findITerm A] getNet]]
  }
  if {$node eq "" || ![string match BUF* [[$node getMaster] getName]]} {
    error "no tree node drives [$leaf_driver getName]"
  }
  return [[$node findITerm A] getNet]
}

if {![info exists port_skew_rounds]} {
  set port_skew_rounds 3
}
set count 0
set branches 0
set touched {}
dict for {clock limit} $port_skew_targets {
  set stuck {}
  for {set round 1} {$round <= $port_skew_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_arrival [register_clock_pins $clock]]
    set late {}
    set late_pins {}
    foreach pin [port_register_pins $clock] {
      set delay [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {$delay <= $limit || [get_full_name $pin] in $stuck} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set leaf_driver [driver_of [$iterm getNet]]
      if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
        puts [format "round %d: %s: %.1f ps after the mean, not on a leaf buffer" $round [get_full_name $pin] $delay]
        lappend stuck [get_full_name $pin]
        continue
      }
      puts [format "round %d: %s: %.1f ps after the mean" $round [get_full_name $pin] $delay]
      dict lappend late $leaf_driver $iterm
      dict lappend late_pins $leaf_driver $pin
    }
    if {![dict size $late]} {
      break
    }
    set by_source {}
    dict for {leaf_driver iterms} $late {
      dict lappend by_source [node_source $leaf_driver] $leaf_driver
    }
    set moves {}
    dict for {source leaf_drivers} $by_source {
      set all {}
      foreach leaf_driver $leaf_drivers {
        lappend all {*}[dict get $late $leaf_driver]
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $all {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set branch_name ${clock}_port_branch_$branches
      incr branches
      set branch [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $branch_name]
      set branch_net [odb::dbNet_create $block ${branch_name}_net]
      $branch_net setSigType CLOCK
      [$branch findITerm A] connect $source
      [$branch findITerm Y] connect $branch_net
      $branch setLocation [expr {$sum_x / [llength $all]}] [expr {$sum_y / [llength $all]}]
      $branch setPlacementStatus PLACED
      lappend touched $branch_name
      puts "round $round: branch $branch_name on [$source getName] for [llength $leaf_drivers] leaves"
      foreach leaf_driver $leaf_drivers {
        set iterms [dict get $late $leaf_driver]
        set pins [dict get $late_pins $leaf_driver]
        set before [latest_arrival $pins]
        set leaf_net [[lindex $iterms 0] getNet]
        set name ${clock}_port_leaf_$count
        incr count
        new_leaf $branch_net $iterms $leaf_buffer $name
        puts "round $round: [llength $iterms] port registers of [$leaf_driver getName] moved to $name on $branch_name"
        lappend moves [list $iterms $pins $leaf_net $before $name]
        lappend touched [$leaf_driver getName]
      }
    }
    estimate_parasitics -placement
    foreach move $moves {
      lassign $move iterms pins leaf_net before name
      set after [latest_arrival $pins]
      if {$after < $before} {
        puts [format "round %d: %s: %.1f ps earlier" $round $name [expr {$before - $after}]]
        continue
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      set buffer [$block findInst $name]
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      lappend stuck {*}[lmap pin $pins {get_full_name $pin}]
      puts [format "round %d: %s: %.1f ps later, undone" $round $name [expr {$after - $before}]]
    }
  }
}
set removed 1
while {$removed} {
  set removed 0
  foreach name [lsort -unique $touched] {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      puts "$name left without loads, removed"
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}

# REPAIR
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning
restore_kept

# LEGALIZATION
# Tree buffers can land over a block, and on the top they must move off it
# by up to a block's height, as the port buffers do in placement. At levels
# with hardened blocks that move changes the tree's skew, so they are
# legalized ahead of hold repair and again after it.
if {[llength $blocks]} {
  detailed_placement {*}$legalize_options
  estimate_parasitics -placement
}

# Hold is repaired with scan_en and test_mode free, so that shift paths,
# which are only a wire from one flop to the next, get their buffers too.
# Both pins are static in every mode, so their own paths are not repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_hold
read_constraints
set_propagated_clock [all_clocks]
global_connect

detailed_placement {*}$legalize_options
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage cts
report_clock_skew > $build_dir/reports/cts_skew.txt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/reports/cts_hold.txt
report_checks -path_delay min -digits 1 >> $build_dir/reports/cts_hold.txt

# CHECKPOINT
write_db $build_dir/cts.odb
