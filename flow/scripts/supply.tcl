# TAPS
# Taps every 25 um in each row, checkerboarded, leave every cell within 12.5 um of one,
# against the kit's 30 um. Rows stop 1.08 um short of each macro.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails with M2 followpins under the cells. The M5 straps are the block's supply pins,
# which the top joins from M6; 0.12 um wide at 5.4 um (20 rows), as the platform's own grid.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The SRAMs' M4 supply stripes take vias where the M5 straps cross them.
if {[llength $macros]} {
  define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen

# EDGE STRAPS (flow/scripts/edge_straps.tcl), per level: EDGE_STRAPS in partition.mk.
source flow/scripts/edge_straps.tcl
if {$::env(EDGE_STRAPS)} {
  edge_straps
}
