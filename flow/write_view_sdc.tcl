# Doha-VPE hand-off constraints

# Load the routed layout at the slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# Worst slack overall, from the inputs and to the outputs, at each corner and side
proc slack_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend figures "$corner $side all" [worst_slack -$side -corner $corner]
      set ends [find_timing_paths -from [all_inputs] -path_delay $side -corner $corner]
      lappend figures "$corner $side inputs" [get_property [lindex $ends 0] slack]
      set ends [find_timing_paths -to [all_outputs] -path_delay $side -corner $corner]
      lappend figures "$corner $side outputs" [get_property [lindex $ends 0] slack]
    }
  }
  return $figures
}

set mode $::env(MODE)
if {![info exists ::env(CHECK_SDC)]} {
  # Read the mode's constraints, whose port budgets follow the routed tree
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set slow_mean [format %.1f [mean_clock_arrival clk slow]]
  set fast_mean [format %.1f [mean_clock_arrival clk fast]]
  puts "$mode: mean clock arrival $slow_mean ps slow, $fast_mean ps fast"

  # Keep the slacks that the written file must reproduce
  set file [open $::env(SLACKS) w]
  foreach {key slack} [slack_figures] {
    puts $file "$key $slack"
  }
  close $file

  # Write the constraints, with each port delay tied to the chosen reference register
  write_sdc -digits 4 $::env(SDC_OUT)
  set file [open $::env(SDC_OUT)]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set start [lsearch -glob $lines "current_design *"]
  if {$start < 0} {
    error "$mode: no current_design in the written constraints"
  }

  # Replace the writer's banner with a title, and drop the library names from the port drivers
  # so that the file reads with the libraries of any corner
  set file [open $::env(SDC_OUT) w]
  puts $file "# Doha-VPE $mode mode hand-off constraints"
  puts $file "# Written by make views (flow/write_view_sdc.tcl) from [file tail $::env(MODE_SDC)] and the routed layout."
  puts $file "# Times are in ps and loads in fF. Port delays count from the clock at the reference register,"
  puts $file "# the one nearest the mean arrival of clk ($slow_mean ps slow, $fast_mean ps fast)."
  foreach line [lrange $lines $start end] {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $file $line
  }
  close $file
  puts "$mode: wrote $::env(SDC_OUT)"
} else {
  # Refuse a file that still needs the sign-off tool's procedures, which the integrator does not have
  set file [open $::env(CHECK_SDC)]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    error "$mode: $::env(CHECK_SDC) still sources a file or calls a sign-off procedure"
  }
  read_sdc $::env(CHECK_SDC)

  # Compare every slack with the one the project's constraints gave
  set file [open $::env(SLACKS)]
  set expected {}
  foreach line [split [read -nonewline $file] "\n"] {
    dict set expected [lrange $line 0 2] [lindex $line 3]
  }
  close $file
  set failed 0
  foreach {key slack} [slack_figures] {
    set reference [dict get $expected $key]
    set result pass
    if {abs($slack - $reference) > 0.01} {
      set result FAIL
      incr failed
    }
    puts [format "%s %-20s constraints %9.2f ps  hand-off %9.2f ps  %s" $mode $key $reference $slack $result]
  }
  if {$failed} {
    puts "$mode: hand-off constraints FAIL ($failed slacks differ)"
    exit 1
  }
  puts "$mode: hand-off constraints PASS"
}
