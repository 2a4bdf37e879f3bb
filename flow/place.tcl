source flow/settings.tcl
source flow/checks.tcl

# LOAD
read_libraries SS
read_db $build_dir/pdn.odb
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $placement_dont_use *_SL]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# KEPT CELLS
# Clock gates and clamps from the RTL keep their masters. The resizer stops
# on dont_touch loads when it buffers a net in front of them (RSZ-3006,
# ODB-0370), and a clamp's shared enable has hundreds. So the kept cells are
# left free, and each repair is followed by giving back their masters.
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kept_cells} {
    lappend kept $inst [$inst getMaster]
  }
}

proc restore_kept {} {
  set restored 0
  foreach {inst master} $::kept {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "kept cells: [expr {[llength $::kept] / 2}], $restored given their master back"
}

# GLOBAL PLACEMENT
global_placement -density $place_density {*}$place_options
estimate_parasitics -placement

# SCAN CHAINS
# Chains are stitched by location: each clock domain's scan flops are walked
# in bands from south to north, west to east and back, and cut into equal
# chains. A chain never ends on the first stage of a synchronizer, so a flop
# whose D comes straight from another domain or an asynchronous input is not last.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::asynchronous_inputs} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      return [expr {[clock_source [$iterm getInst]] ne $domain}]
    }
  }
  return 0
}

# The chain's flop nearest a port, moved to the chain's start or end. A
# synchronizer's first stage never ends a chain.
proc nearest_to_port {members port domain side} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set last [expr {$side eq "end" ? [llength $members] - 1 : [llength $members] - 2}]
  set nearest ""
  for {set candidate 0} {$candidate <= $last} {incr candidate} {
    set inst [lindex $members $candidate]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {($nearest eq "" || $distance < $nearest) && ($side eq "start" || ![first_stage $inst $domain])} {
      set nearest $distance
      set index $candidate
    }
  }
  set moved [lindex $members $index]
  set members [lreplace $members $index $index]
  if {$side eq "end"} {
    return [concat $members [list $moved]]
  }
  return [concat [list $moved] $members]
}

set band [expr {round($chain_band * $dbu)}]
dict for {domain numbers} [scan_chains] {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [clock_source $inst] ne $domain} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $numbers]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    set number [lindex $numbers $chain]
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $flops $first $last] {
      lappend members [lindex $entry 2]
    }

    # Where the scan ports stand far from the chains, as at the top, the
    # paths from scan_in to the first flop and from the last flop to scan_out
    # are timed against the port budgets in functional mode too. Each chain
    # then starts and ends on its flops nearest its ports, and the long way
    # is a hop between two flops, which has the whole period.
    set end [expr {[llength $members] - 1}]
    if {[info exists chain_end_at_port] && $chain_end_at_port} {
      set members [nearest_to_port $members scan_out\[$number\] $domain end]
      set members [nearest_to_port $members scan_in\[$number\] $domain start]
    } else {
      for {set index $end} {$index > 0 && [first_stage [lindex $members $index] $domain]} {incr index -1} {}
      set moved [lindex $members $index]
      lset members $index [lindex $members $end]
      lset members $end $moved
    }

    set previous [[$block findBTerm scan_in\[$number\]] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low, so the port moves from the tie net onto the chain.
    set port [$block findBTerm scan_out\[$number\]]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tie getITerms]] <= 1 && ![llength [$tie getBTerms]]} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
}

# PORT BUFFERS AND REPAIR
# The functional constraints hold scan_en and test_mode constant, and the
# resizer leaves a constant net alone. They are freed for repair_design, so
# that the thousands of scan muxes on scan_en get a buffer tree.
# buffer_ports skips an output whose driver case analysis holds constant,
# so those get their buffer once scan_en and test_mode are free.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports {scan_en test_mode}]
puts "place: [buffer_bare_outputs BUFx4f_ASAP7_75t_L] output ports buffered beside their driver"
repair_design {*}$repair_design_options
restore_kept
read_constraints

# SLVT is kept for timing repair, up to 35% of the cells of each level. Pin
# swaps and cloning are left out, so that every clamp stays one AND2 cell
# with its enable on B.
unset_dont_use *_SL
set_dont_use $placement_dont_use
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning
restore_kept
global_connect

# LEGALIZATION
detailed_placement {*}$legalize_options
check_placement -verbose
estimate_parasitics -placement

# REPAIR ON THE LEGAL PLACEMENT
# Legalization moves some cells of the top by up to 92 um, and its worst
# slack fell by 30 ps there. Timing is repaired once more on the legal
# placement, and the few cells that change are legalized again.
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning
restore_kept
global_connect
detailed_placement {*}$legalize_options
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage place

# CHECKPOINT
write_db $build_dir/place.odb
