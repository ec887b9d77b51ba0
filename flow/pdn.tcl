# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# The M9 straps are the block's supply pins, and the chip's bumps feed them.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5, M6 and M7 straps
# A VDD and VSS pair every 2.7 um puts three pairs over every register file
# (8.36 um wide), where the straps land on the macros' M4 supply pins. With
# one pair every 5.4 um, the 1.5 mW of a register file ran through one thin
# M5 strap to M6 straps 10.8 um apart, and the drop there alone broke the 3%
# limit. M5 to M7 carry few signals, so the denser straps cost little.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4

# M8 and M9 mesh
# Straps alternate every 5.4 um, so a 16 um bump pad always covers at least
# one strap of its own rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# vias
# Cut pitches keep the V6 and V7 cuts 45 nm apart and the V8 cuts 57 nm
# apart, which the generated arrays would otherwise break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
define_pdn_grid -name macros -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# supply checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
