# Doha-VPE layout export

read_db $::env(DB)
write_def $::env(DEF)
if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
}
