# Functional patch of a routed database, sourced by flow/eco.tcl when the
# stage is given a cone file (ECO_PATCH_LEVEL in the Makefile).
#
# No tool computes a functional patch, so the registers whose next state
# the RTL changed are named by hand, and scripts/eco_cone.py writes the
# fan-in cone of each one's D pin from the level's synthesized netlist of the
# current RTL. Here each cone cell is copied into the database under a new
# name, wired to the nets that the cone's sources drive in the layout, and
# put on the register's D pin; the old cone's cells that no longer drive
# anything are removed. The cells go to the middle of what they connect,
# and the ECO stage legalizes, repairs and routes them with the rest.
# Sign-off's equivalence check then compares the patched netlist with the
# synthesized one.

source $::env(ECO_CONE)

proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "eco patch: no instance $name in the database"
  }
  return $inst
}

proc eco_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The layout net that carries a cone source. An input port's own net meets
# only its port buffer, so the cone takes that buffer's output.
proc eco_source_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  if {$kind eq "pin"} {
    set iterm [[eco_find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco patch: $name/$pin drives no net in the database"
    }
    return [$iterm getNet]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco patch: no port $name in the database"
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [eco_is_buffer [$iterm getInst]]} {
      lappend buffers [list [[$iterm getInst] getName] [$iterm getInst]]
    }
  }
  if {![llength $buffers]} {
    error "eco patch: port $name meets no buffer"
  }
  set buffer [lindex [lsort -index 0 $buffers] 0 1]
  return [[$buffer findITerm Y] getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_position {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$object getLocation]
}

set block [ord::get_db_block]
set db [ord::get_db]

# SOURCES
set eco_layout_net [dict create]
set eco_source_nets [dict create]
foreach source $eco_cone_sources {
  set net [eco_source_net [lrange $source 1 end]]
  dict set eco_layout_net [lindex $source 0] $net
  dict set eco_source_nets [$net getName] 1
}

# CELLS AND INNER NETS
set eco_new_cells [dict create]
set count 0
foreach cell $eco_cone_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco patch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_patch_$count]
  dict set eco_new_cells $name $inst
  incr count
}
set net_count 0
foreach cell $eco_cone_cells {
  lassign $cell name master_name pins
  set inst [dict get $eco_new_cells $name]
  foreach {pin net_name} $pins {
    if {![dict exists $eco_layout_net $net_name]} {
      dict set eco_layout_net $net_name [odb::dbNet_create $block eco_patch_net_$net_count]
      incr net_count
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco patch: $master_name has no pin $pin"
    }
    $iterm connect [dict get $eco_layout_net $net_name]
  }
}
global_connect

# REGISTERS
set eco_old_nets {}
foreach target $eco_cone_targets {
  lassign $target register net_name
  set iterm [[eco_find_inst $register] findITerm D]
  set old [$iterm getNet]
  if {![dict exists $eco_layout_net $net_name]} {
    error "eco patch: the D net $net_name of $register comes from no cone cell or source"
  }
  $iterm disconnect
  $iterm connect [dict get $eco_layout_net $net_name]
  if {$old ne "NULL"} {
    lappend eco_old_nets $old
  }
}

# DEAD CELLS
# A combinational kit cell of the old cone whose outputs now drive nothing
# is removed, back to the registers, ports and cells that still drive others.
set removed 0
set removed_nets 0
# Nets are held by name, since one can come up twice and a destroyed net's
# handle is stale.
set pending {}
foreach net $eco_old_nets {
  lappend pending [$net getName]
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master isSequential] || $master_name in $::kept_cells
        || ![string match *_ASAP7_75t_* $master_name] || [string match TIE* $master_name]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    lappend pending {*}$inputs
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# PLACES
# Each new cell starts at the registers' middle and moves ten times to the
# middle of the cells, registers and ports on its nets.
set sum_x 0
set sum_y 0
foreach target $eco_cone_targets {
  lassign [[eco_find_inst [lindex $target 0]] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set start_x [expr {$sum_x / [llength $eco_cone_targets]}]
set start_y [expr {$sum_y / [llength $eco_cone_targets]}]
dict for {name inst} $eco_new_cells {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 10} {incr round} {
  dict for {name inst} $eco_new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      # A source net counts only at its driver, since its other loads lie
      # anywhere; the nets that the patch made count at every pin.
      if {[dict exists $eco_source_nets [$net getName]]} {
        set driver [eco_driver $net]
        set objects [expr {$driver ne "" ? [list [$driver getInst]] : [$net getBTerms]}]
      } else {
        set objects {}
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend objects [$other getInst]
          }
        }
      }
      foreach object $objects {
        lassign [eco_position $object] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}
puts "eco patch: $count cells and $net_count nets added for [llength $eco_cone_targets] registers,\
  $removed cells and $removed_nets nets of the old cones removed"
