set ::env(DESIGN) pca_top
source flow/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set result [open $::env(RESULT) w]

proc finish {verdict message} {
  puts $::result [format "%-13s %-3s %s %s" $::mode $::corner $verdict $message]
  close $::result
  puts "FLAT $verdict $::mode $::corner $message"
  exit [expr {$verdict ne "PASS"}]
}

# INPUTS
# The run folders are those of 'signoff run' for each level.
set top_run $::env(TOP_RUN)
set cluster_run $::env(CLUSTER_RUN)
# SDC is the top's standalone SDC of the mode from the hand-off views.
set sdc $::env(SDC)
set netlists [list $top_run/layout/final.v $cluster_run/layout/final.v]
set top_spef $top_run/parasitics/$corner.spef
set cluster_spef $cluster_run/parasitics/$corner.spef

set macros {}
foreach level {pca_cluster pca_top} {
  source flow/$level.tcl
  lappend macros {*}$macro_names
}
set libraries [kit_libraries $corner $flavours]
foreach name [lsort -unique $macros] {
  lappend libraries $lib_dir/$name.lib
}

set missing {}
foreach file [concat $netlists [list $top_spef $cluster_spef $sdc] $libraries] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  finish FAIL "missing [join $missing {, }]"
}

# LIBERTY
# A clock gate whose test enable is held high passes no rising edge in
# OpenSTA, because the condition of its falling arc disables the default
# one. Scan shift holds every gate so, so the kit's sequential views are read
# from copies without that condition.
suppress_msg 1212
set work [file rootname $::env(RESULT)]_liberty
file mkdir $work
foreach library $libraries {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
  if {$mended ne $text} {
    set library $work/[file tail $library]
    set handle [open $library w]
    puts -nonewline $handle $mended
    close $handle
  }
  read_liberty $library
}

# NETLISTS
# The top's netlist holds the clusters as instances of pca_cluster, which the
# cluster's own netlist defines, so the design links as one hierarchy.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design pca_top
set clusters [get_cells -filter "ref_name == pca_cluster" *]
if {![llength $clusters]} {
  finish FAIL "no pca_cluster instance in the top's netlist"
}
foreach cluster $clusters {
  if {![get_property $cluster is_hierarchical]} {
    finish FAIL "[get_full_name $cluster] is linked as a cell, not from the cluster's netlist"
  }
}

# PARASITICS
# The standalone SDC names its reference registers and times nothing, so the
# parasitics are read once, after it. Read twice with no timing update
# between, they add up: every wire counted twice (probe F8P, -355.9 ps).
proc read_parasitics {} {
  set sources [list "" $::top_spef]
  foreach cluster $::clusters {
    lappend sources [get_full_name $cluster] $::cluster_spef
  }
  foreach {path spef} $sources {
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
        break
      }
    }
    close $handle
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    sta::set_path_divider /
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  finish FAIL "$sdc: $message"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# ANNOTATION
# A driver without parasitics is timed as if it had no wire. Only drivers of
# nets with loads count: the tree builder leaves dummy loads with open outputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  puts "unannotated drivers: [lrange $unannotated 0 19]"
  finish FAIL "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# UNCONSTRAINED ENDPOINTS
# A cluster whose clock is held off (clusters_off) is not timed inside.
set stopped {}
foreach cluster $clusters {
  set clock_pin [get_pins [get_full_name $cluster]/clk]
  if {![llength [get_property $clock_pin clocks]]} {
    lappend stopped [get_full_name $cluster]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained {}
set excused 0
foreach line [split $unconstrained_report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[lsearch -exact $stopped [lindex [split $name /] 0]] >= 0} {
    incr excused
  } else {
    lappend unconstrained $name
  }
}

# SLACK
set report_file [file rootname $::env(RESULT)]_paths.txt
report_checks -path_delay max -group_path_count 5 -format end > $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew capacitance} -digits 1 >> $report_file
report_checks -path_delay min -fields {slew capacitance} -digits 1 >> $report_file
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set figures [format "setup %8.1f ps  hold %8.1f ps  unconstrained %d (%d in stopped clusters)" \
  $setup $hold [llength $unconstrained] $excused]
if {[llength $unconstrained]} {
  puts "unconstrained endpoints: [lrange $unconstrained 0 19]"
  finish FAIL $figures
}
if {$setup < 0 || $hold < 0} {
  finish FAIL $figures
}
finish PASS $figures
