# Doha-VPE quad cluster power grid

# Connect every supply pin, the PEs' and the strip's cells alike
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the strip's grid as the PE's: rails on M1 and M2, straps on M5, M8 and M9. M8 takes one
# strap of each net along the strip. M9 repeats each net every 8 um with VSS first, so that over
# every PE its straps lie on the PE's own (VSS 3.16 um and VDD 7.16 um past the PE's edge)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 1.848 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.32 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 4.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
