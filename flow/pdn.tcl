source flow/settings.tcl

# LOAD
read_libraries SS
read_db $build_dir/floorplan.odb

# GRID
source flow/${design}_pdn.tcl

# CHECKS
foreach net [concat $supply_nets VSS] {
  check_power_grid -net $net
}

# CHECKPOINT
write_db $build_dir/pdn.odb
