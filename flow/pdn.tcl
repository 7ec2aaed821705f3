# Doha-VPE power grid

# Connect every supply pin, standard cells and macros alike
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2, straps on M5, a mesh on M8 and M9 with pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 1.848 -pitch 4.32 -offset 1.08

# Repeat each net every 10 um on M8, and every 8 um on M9, so that feed points 40 um apart for each net,
# with VDD and VSS 20 um apart, all land on their own M9 straps. The offset places each strap's
# centre, so a wider strap keeps the centre and the feed points stay on it
set m8_width $::env(PDN_M8_WIDTH)
set m9_width $::env(PDN_M9_WIDTH)
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {5.0 - $m8_width}] -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {4.0 - $m9_width}] -pitch 8.0 -offset 2.0

# Join the rails to the M5 straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Step from M5 to M8 by vias alone, since M6 and M7 carry signals; the cut pitch keeps V6 and V7 apart.
# Two rows of cuts keep each M6 and M7 pad about 0.14 um tall, so that the stacks under an M8
# strap take few east-west tracks; the 0.312 um M5 straps give each row four cuts
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2

# Space the M8 to M9 cuts as the deck needs
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Find the SRAM masters
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

# Cross each SRAM's M4 supply pins with M5 straps tied up to the M8 mesh, every 3.84 um for each
# net; the grid has no halo, so the core straps run up to each macro and reach the rails beside it
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 1.608 -pitch 3.84 -offset 0.96
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2
