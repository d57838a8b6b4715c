# ============================================================================
# pdn.tcl
# Partition power grid, with its pins on M6
# ============================================================================

source [file join [file dirname [info script]] .. load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- standard cells
# M6 straps become the partition's pins. VDD and VSS alternate every 2.7 um,
# so that the top's M8 straps, on the same 5.4 um pitch over both rows of
# partitions, each lie over a pin of their own net.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 1.23  -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.206
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------- register files
# Their supply pins are M4 rails; the core M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $output.odb
write_def $output.def
