# PLATFORM
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir build/$design
set threads 8

# ABC reads no compressed Liberty, so make keeps plain copies in build/platform.
# ABC's sizing also fails when the buffer library comes first.
proc kit_libraries {corner flavours} {
  set files {}
  foreach flavour $flavours {
    foreach group {SIMPLE_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122
                   AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      lappend files build/platform/asap7sc7p5t_[format $group $flavour $corner].lib
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

# The first flavour gives flops and clock buffers. RVT is read only for the kit
# cells that the RTL instantiates (clock gates, clamps).
set flavours {LVT SLVT RVT}
set slow_libraries [kit_libraries SS $flavours]
set fast_libraries [kit_libraries FF $flavours]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# SYNTHESIS
set clock_period 888
set synthesis_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_R *_SL}
set kept_cells {ICGx1_ASAP7_75t_R AND2x2_ASAP7_75t_R}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set small_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN AND PLACEMENT
# DFFHQx4 has no scan twin, and the xp/x1p cells crowd the low metals.
set placement_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* *_R}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set hold_buffer BUFx2_ASAP7_75t_L

# LEVEL
source flow/$design.tcl

# Options that every repair_design of the level takes.
if {![info exists repair_design_options]} {
  set repair_design_options {}
}

# Hardened blocks come as the abstract of their own placed run, one view a corner.
set corner_libraries {slow SS fast FF typical TT}
set block_lefs {}
foreach block $blocks {
  lappend block_lefs build/$block/abstract.lef
}

proc read_libraries {corner} {
  source $::platform/liberty_suppressions.tcl
  foreach library [concat [kit_libraries $corner $::flavours] $::macro_libraries] {
    read_liberty $library
  }
  set view [lindex [dict keys [dict filter $::corner_libraries value $corner]] 0]
  foreach block $::blocks {
    read_liberty build/$block/abstract_$view.lib
  }
}

# A constraint that matches nothing stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::flow_sdc
  set messages [utl::teeStringEnd]
  if {[regexp {not found} $messages]} {
    error "$::flow_sdc names objects that do not exist"
  }
}

# The port at the root of a register's clock, through buffers, inverters and clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

# Chain numbers per clock domain, counted from the scan ports. The ports that
# no hardened block takes are this level's own chains. Every domain after the
# first gets one chain for each max_chain_length flops, and the first domain
# takes the rest, so a longer chain shows as a fault and not as a short count.
proc scan_chains {} {
  set block [ord::get_db_block]
  set own 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      incr own
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$mterm getName]]} {
        incr own -1
      }
    }
  }

  set flops {}
  foreach domain $::scan_domains {
    dict set flops $domain 0
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      set domain [clock_source $inst]
      if {[dict exists $flops $domain]} {
        dict incr flops $domain
      }
    }
  }

  set counts {}
  set rest $own
  foreach domain [lrange $::scan_domains 1 end] {
    set count [expr {([dict get $flops $domain] + $::max_chain_length - 1) / $::max_chain_length}]
    dict set counts $domain $count
    incr rest -$count
  }
  if {$rest < 1} {
    error "$own scan ports leave no chain for [lindex $::scan_domains 0]"
  }
  set counts [dict merge [list [lindex $::scan_domains 0] $rest] $counts]

  set chains {}
  set number 0
  dict for {domain count} $counts {
    set numbers {}
    for {set chain 0} {$chain < $count} {incr chain} {
      lappend numbers $number
      incr number
    }
    dict set chains $domain $numbers
    puts "scan domain $domain: [dict get $flops $domain] flops in $count chains ($numbers)"
  }
  return $chains
}

# Output ports that logic drives directly get a buffer beside their driver.
# buffer_ports leaves an output alone while case analysis holds its driver
# constant: the top's cluster scan chains leave through AND2 gates on scan_en,
# which the functional constraints hold at 0 (design review X20). Returns the
# number of buffers inserted.
proc buffer_bare_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set buffer_cells [lmap cell [get_lib_cells */BUF*] {get_property $cell name}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] in $buffer_cells} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -location [lmap dbu [$driver getLocation] {expr {double($dbu) / [$block getDbUnitsPerMicron]}}] \
      -buffer_name port_buffer
    incr count
  }
  return $count
}
