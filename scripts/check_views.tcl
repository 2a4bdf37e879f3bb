source flow/settings.tcl

set folder $::env(FOLDER)
set name $::env(CHECK_NAME)
set failures 0

proc fail {message} {
  puts "CHECK FAIL $message"
  incr ::failures
}

# Messages of one command, or a failure naming the command
proc quiet {label script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  if {$status} {
    fail "$label: $error"
  }
  foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$label: $line"
    }
  }
}

# NETLIST
# Kit and SRAM views at the slow corner, and the handed-off views of the
# hardened blocks
set libraries [concat [kit_libraries SS $flavours] $macro_libraries]
foreach block $blocks {
  lappend libraries build/handoff/$block/${block}_slow.lib
}
foreach library $libraries {
  read_liberty $library
}
quiet "netlist" {
  read_verilog $folder/$design.v
  link_design $design
}
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
set ports [lsort $ports]
puts "netlist $folder/$design.v: [llength [get_cells *]] instances, [llength $ports] ports"

# LIBERTY VIEWS
# Each corner's view must hold the level alone, with a pin for every port of
# the netlist and no other but the supply ports of the level's UPF.
# write_timing_model gives the supplies as plain input pins.
set handle [open $folder/$design.upf]
set supplies [regexp -all -inline -line {^create_supply_port (\S+)} [read $handle]]
close $handle
set supplies [lmap {line supply} $supplies {set supply}]

# Mean of the delay tables, for the order of the corners
proc mean_delay {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set total 0.0
  set count 0
  foreach {group body} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{([^\}]*)\}} $text] {
    regexp {values\(([^;]*)\)} $body -> values
    foreach number [regexp -all -inline {[-0-9.eE]+} $values] {
      set total [expr {$total + $number}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

if {![info exists ::env(SDC)]} {
  foreach corner {slow fast typical} {
    set file $folder/${design}_$corner.lib
    set library ${design}_$corner
    quiet "$file" {
      read_liberty $file
    }
    set cells [get_lib_cells -quiet $library/*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
      fail "$file holds [llength $cells] cells, not $design alone"
      continue
    }
    set pins {}
    foreach pin [get_lib_pins -quiet $library/$design/*] {
      if {![$pin is_bus]} {
        lappend pins [get_name $pin]
      }
    }
    set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
    set extra [lmap pin $pins {expr {$pin in $ports || $pin in $supplies ? [continue] : $pin}}]
    if {[llength $missing] || [llength $extra]} {
      fail "$file: ports without a pin [lrange $missing 0 9], pins without a port [lrange $extra 0 9]"
    } else {
      puts "$file: $library, [llength $pins] pins, the netlist's [llength $ports] ports and the supplies $supplies"
    }
    # Every pin states the kit's slew limit (flow/abstract.tcl): a view without
    # one leaves the next level's slew at the block's pins unjudged.
    set handle [open $file]
    set text [read $handle]
    close $handle
    set groups [regexp -all {\m(?:pin|bus)\("[^"]+"\)\s*\{} $text]
    set limited [regexp -all {\m(?:pin|bus)\("[^"]+"\)\s*\{[^\{\}]*?\mmax_transition\s*:\s*[0-9.]+\s*;} $text]
    if {!$groups || $limited != $groups} {
      fail "$file: [expr {$groups - $limited}] of $groups pin and bus groups state no max_transition"
    } else {
      puts "$file: all $groups pin and bus groups state a max_transition"
    }
    dict set delays $corner [mean_delay $file]
  }

  # A fast view written with the slow corner also loaded takes the slow
  # clock-to-output and hides hold misses at the next level.
  set delays [dict map {corner delay} $delays {format %.1f $delay}]
  if {!([dict get $delays fast] < [dict get $delays typical] && [dict get $delays typical] < [dict get $delays slow])} {
    fail "mean table delays are not ordered fast, typical, slow: $delays"
  } else {
    puts "mean table delays (ps): $delays"
  }
}

# CONSTRAINTS
# The SDC must stand alone, with numbers only. A name that matches nothing is
# a warning in sta, and fails the check.
if {[info exists ::env(SDC)]} {
  set handle [open $::env(SDC)]
  set text [read $handle]
  close $handle
  foreach {pattern what} {
    {\msource\M} "a sourced file" {\$} "a variable" {\mexpr\M} "an expression"
    {\m(proc|foreach|set)\s} "Tcl code" {\s/(opt|home|tmp|usr|var)/} "an absolute path"
  } {
    if {[regexp -line -- "^(?!#).*$pattern" $text line]} {
      fail "$::env(SDC) holds $what: [string range $line 0 80]"
    }
  }

  quiet "$::env(SDC)" {
    read_sdc $::env(SDC)
  }
  puts "$::env(SDC): [llength [all_clocks]] clocks ([lmap clock [all_clocks] {get_name $clock}])"
  quiet "check_setup" {
    check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  }

  # Endpoints without a check are counted, not failed. OpenSTA passes no clock
  # edge through an ICG whose SE is held high, so in scan shift the registers
  # behind the clock gates, and the outputs they drive, are untimed here.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set endpoints [lmap line [regexp -all -inline -line {^  \S+$} [sta::redirect_string_end]] {string trim $line}]
  set counts {}
  foreach endpoint $endpoints {
    if {[string match */* $endpoint]} {
      dict incr counts "pin [lindex [split $endpoint /] end]"
    } else {
      dict incr counts port
    }
  }
  puts "unconstrained endpoints: [llength $endpoints] ($counts)"
}

if {$failures} {
  puts "CHECK FAIL $name: $failures failures"
  exit 1
}
puts "CHECK PASS $name"
