# Doha-VPE quad cluster static drop, with each PE drawing its own run's power at its pins

# Stand in for the sign-off's drop check at the cluster, which cannot run there: read the final
# layout, take the strip's cells at the slow corner's computed power and each PE at the power of
# its own sign-off run, feed each net at the package feed points on M9, and write each net's
# voltage at every supply pin, as the sign-off's own drop results are written
read_db $::env(DB)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Give every layer the kit's resistance, M8 and M9 the extraction rules' figures
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
foreach {name watts} $::env(PE_POWER_W) {
  if {[$block findInst $name] eq "NULL"} { error "quad_drop: no instance $name" }
  set_pdnsim_inst_power -inst $name -power $watts
}
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(OUT)/$net.sources -voltage_file $::env(OUT)/$net.voltage.csv
}
puts "quad_drop: wrote $::env(OUT)/VDD.voltage.csv and $::env(OUT)/VSS.voltage.csv"
