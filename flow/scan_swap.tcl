# Doha-VPE scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and threshold, under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Fail on any flop that has no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan_swap: [$inst getName] ([$master getName]) is not a scan flop"
  }
}
puts "scan_swap: $swapped flops now scan flops"
