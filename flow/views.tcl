# Doha-VPE hand-off views

# Title a written view, in place of the writer's stamp on its first line
proc retitle {path prefix suffix title} {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  if {[string match "$prefix*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set file [open $path w]
  puts $file "$prefix $title, written by make views (flow/views.tcl)$suffix"
  puts $file [join $lines "\n"]
  close $file
}

# Load the final layout at one corner
read_db $::env(DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)

# Write the timing model of this corner
set corner $::env(CORNER)
write_timing_model -library_name $::env(VIEW_LIBRARY)_$corner $::env(LIB_OUT)
retitle $::env(LIB_OUT) "/*" " */" "$::env(VIEW_TITLE) timing model at [string toupper $corner]"
puts "views: wrote $::env(LIB_OUT)"

# Write the abstract in the session that asks for it
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
  retitle $::env(LEF_OUT) "#" "" "$::env(VIEW_TITLE) abstract"
  puts "views: wrote $::env(LEF_OUT)"
}
