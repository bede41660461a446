# Partition power grid

source [file dirname [info script]]/load.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, and the M6 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Straps every 2.7 um, because the front end dropped 0.6% at a 5.4 um pitch
# against its 0.5% share
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply stripes are on M4 under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
