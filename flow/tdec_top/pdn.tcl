# Engine top power grid

source [file dirname [info script]]/../load.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and sparse M7 straps in the channels, and the M8 and M9 mesh, whose M9
# straps are the supply pins under the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
# The stack's V6 arrays under the M7 straps stood 34 nm apart where the
# deck wants 45 (V6.S.1-2-3 at 13,146 places in run R9): space its cuts
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Space the M8 to M9 cuts to the deck's rule, which the default array breaks
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M7 straps over each partition, placed from its own corner so that every
# slice gets the same ones, in place of the top grid's. Each meets the
# partition's full-width M6 pins with 2 x 3 cuts, spaced because pdngen's
# default cuts stand 34 nm apart where the deck wants 45.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tdec_slice tdec_front} -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.08
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
