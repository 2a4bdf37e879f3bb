source flow/settings.tcl
source flow/settings_finish.tcl
source flow/checks.tcl

# Vt swap on the routed database (SOURCE: route or eco): the cells of the data paths that miss
# setup take the SLVT twin of their master. The twins share footprint and
# pins, so no wire moves and the route stays as it was; only the GDS
# changes. The stage runs in two sessions, since extraction drops the
# router's patches from the database in memory: PHASE=extract writes the
# routed wires' SPEF, PHASE=swap reads it and writes the database.

# LOAD
read_corners
read_db $build_dir/$::env(SOURCE).odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set spef $build_dir/tmp/swap.spef

if {$::env(PHASE) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The port budgets' reference register is chosen from the clock arrivals
# when the constraints are read, so they are read again on the routed wires.
# Chosen before them, R10's reference stood about 80 ps after the registers'
# mean, and an output path that read +115 ps here missed sign-off by 6.9 ps.
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_stage swap_before

# SWAP
# A path's cells are taken from its startpoint's output to its endpoint, so
# that the launch clock's buffers keep their masters. Kept cells (clock
# gates, clamps) are left as they are.
set swap_margin $setup_margin
set kept_masters $kept_cells
proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return [[ord::get_db] findMaster $twin]
}
proc path_cells {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} {
      set start [expr {$i + 1}]
    }
  }
  set cells {}
  foreach pin [lrange $pins $start end] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend cells [sta::sta_to_db_inst $cell]
    }
  }
  return $cells
}
set swapped 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $swap_margin -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  set pass_swaps 0
  foreach path_end $ends {
    foreach inst [path_cells $path_end] {
      set master_name [[$inst getMaster] getName]
      if {$master_name in $kept_masters} {
        continue
      }
      set twin [slvt_twin $master_name]
      if {$twin ne "" && $twin ne "NULL"} {
        $inst swapMaster $twin
        incr pass_swaps
      }
    }
  }
  puts "swap: pass $pass, [llength $ends] endpoints under $swap_margin ps, $pass_swaps cells to SLVT"
  incr swapped $pass_swaps
  if {$pass_swaps == 0} {
    break
  }
}
puts "swap: $swapped cells to SLVT"

# CAPTURE SIDE
# What still misses then mostly starts at an input port and ends on a
# register that the tree clocks well before the port budgets' reference
# (R10: m_axi_arready into the AR slice, clocked about 97 ps before it at
# SS). Each such register takes its SLVT twin for the shorter setup time,
# and where the path starts at an input port its leaf buffer takes the RVT
# twin, which clocks the leaf's registers some 8 ps later. Both are undone
# if the worst setup slack does not rise or hold falls below zero.
proc twin_of {master_name flavour} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master_name _ASAP7_75t_$flavour twin] || $twin eq $master_name} {
    return ""
  }
  set master [[ord::get_db] findMaster $twin]
  return [expr {$master eq "NULL" ? "" : $master}]
}
proc clock_leaf {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  if {[llength $pin] != 1} {
    return ""
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set setup_before [sta::worst_slack_cmd max]
set changes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $swap_margin -sort_by_slack] {
  set pins [[$path_end path] pins]
  set end_cell [get_cells -quiet -of_objects [lindex $pins 0]]
  if {$end_cell eq ""} {
    continue
  }
  set register [sta::sta_to_db_inst $end_cell]
  set targets [list $register SL]
  if {[llength [get_ports -quiet [get_full_name [lindex $pins end]]]]} {
    set leaf [clock_leaf $end_cell]
    if {$leaf ne ""} {
      lappend targets $leaf R
    }
  }
  foreach {inst flavour} $targets {
    set twin [twin_of [[$inst getMaster] getName] $flavour]
    if {$twin ne "" && [[$inst getMaster] getName] ni $kept_masters} {
      lappend changes [list $inst [$inst getMaster]]
      $inst swapMaster $twin
    }
  }
}
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
puts [format "swap: capture side, %d cells, setup %.1f ps to %.1f ps, hold %.1f ps" [llength $changes] \
  [ps $setup_before] [ps $setup_after] [ps $hold_after]]
if {$setup_after <= $setup_before || $hold_after < 0} {
  foreach change [lreverse $changes] {
    lassign $change inst master
    $inst swapMaster $master
  }
  puts "swap: capture side undone"
}
report_stage swap
puts "swap: hold WNS [ps [sta::worst_slack_cmd min]] ps over both corners"

# CHECKPOINT
write_db $build_dir/swap.odb
