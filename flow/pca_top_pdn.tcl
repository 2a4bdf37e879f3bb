# SUPPLIES
# The top runs on VDD. The clusters bring their own VDDS and VSS pins on M6,
# which the M7 straps over them cross. VSS is one net, joined in metal.
set supply_nets {VDD VDDS}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDDS -inst_pattern .* -pin_pattern {^VDDS$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# CORE GRID
# Rails and M5 to M7 straps feed the spine's cells. pdngen cuts them around
# the clusters, but not M8 and M9, which carry all three nets over the whole
# die. Their pitch is below the pad width less a strap, so every bump pad
# covers a strap of each net, and VDDS is one net in metal.
set mesh_pitch [expr {$bump_pitch / 4}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $mesh_pitch -offset 2.0 -nets {VDD VSS VDDS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $mesh_pitch -offset 2.0 -nets {VDD VSS VDDS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's vias between M6 and M7 stand 34 nm apart, under the deck's 45, and
# its M8 to M9 arrays break the wire rules, so both take a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# CLUSTER GRID
# M7 over each cluster crosses the block's M6 pins and meets the VDDS and VSS
# straps on M8.
define_pdn_grid -name clusters -voltage_domains CORE -macro -cells pca_cluster \
  -orient {R0 MX} -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid clusters -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0 -nets {VDDS VSS}
add_pdn_connect -grid clusters -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid clusters -layers {M7 M8}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
