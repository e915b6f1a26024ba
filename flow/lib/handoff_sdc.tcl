set ::clock_tree_built 1
set stage_in 9_final

# A plain file, read back in place of the mode's own constraints.
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_override $::env(CHECK_SDC)
}
source flow/lib/session.tcl
set_thread_count $::env(THREADS)
set corner [lindex $corners 0]

# SLICE VIEWS AND WIRES
if {[info exists slice_views]} {
  read_liberty -corner $corner [dict get $slice_views $corner]
}
read_spef $build/9_final.spef
set_propagated_clock [all_clocks]

# The mode's own constraints are read again with the wires in, as sign-off
# reads them, so that the mean arrival and its register are the ones it finds.
if {![info exists ::env(CHECK_SDC)]} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# WORST SLACKS
# All paths, paths from the inputs and paths to the outputs. A port delay
# that counts from a register's clock pin earns credit for the clock path it
# shares with the launching register, which a plain number at the port
# cannot carry, so each is also taken with that credit off.
proc worst {ports side} {
  set found ""
  foreach port $ports {
    set slack [get_property $port slack_$side]
    if {$slack ne "" && abs($slack) < 1e20 && ($found eq "" || $slack < $found)} {
      set found $slack
    }
  }
  return [expr {$found eq "" ? "none" : [format %.3f $found]}]
}
set record [open $::env(SLACKS).part w]
puts $record "session $design $::env(MODE) $corner [file tail $sdc]"
foreach credit {on off} {
  set ::sta_crpr_enabled [expr {$credit eq "on"}]
  foreach {check side} {setup max hold min} {
    puts $record [format "%s all %s %.3f" $check $credit [worst_slack -$side]]
    puts $record "$check inputs $credit [worst [all_inputs -no_clocks] $side]"
    puts $record "$check outputs $credit [worst [all_outputs] $side]"
  }
}
set ::sta_crpr_enabled 1
puts $record end
close $record
file rename -force $::env(SLACKS).part $::env(SLACKS)

# A read-back session ends here.
if {![info exists ::env(PLAIN_SDC)]} {
  exit
}

# PLAIN SDC
# A port delay with a reference pin counts from the clock's arrival at that
# register. An input launches there, late for -max and early for -min, and an
# output is captured there, early for -max and late for -min. A number at the
# port, which counts from the clock edge itself, takes that arrival in.
proc arrival {clock pin side} {
  global corner
  with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin at $corner"
  }
  return [expr {$side eq "early" ? $early : $late}]
}
set written $::env(PLAIN_SDC).written
write_sdc -digits 4 $written
set sides {input,max late input,min early output,max early output,min late}
set signs {input 1 output -1}
set references {}
set lines {}
set handle [open $written]
while {[gets $handle line] >= 0} {
  # The driving cell is found by name in whatever library is loaded.
  regsub {^(set_driving_cell .*)-library \S+ } $line {\1} line
  if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> kind value options pin objects]} {
    lappend lines $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock] || [string match *-clock_fall* $options]} {
    error "a reference this script does not resolve: $line"
  }
  set bounds [regexp -all -inline {\-(?:max|min)\M} $options]
  regsub -all {\-(?:max|min)\M ?} $options {} options
  if {![llength $bounds]} {
    set bounds {-max -min}
  }
  foreach bound $bounds {
    set time [arrival $clock $pin [dict get $sides $kind,[string range $bound 1 end]]]
    set number [expr {$value + [dict get $signs $kind] * $time}]
    lappend lines [format "set_%s_delay %.4f %s %s %s" $kind $number [string trim $options] $bound $objects]
  }
  dict set references $clock $pin
}
close $handle
file delete $written

set handle [open $::env(PLAIN_SDC) w]
puts $handle "# $design, mode $::env(MODE), at $corner. Each port delay counts from the clock edge at the port"
puts $handle "# and takes in the clock's arrival at the register nearest the mean of its tree:"
dict for {clock pin} $references {
  puts $handle [format "#   %s at %s, early %.3f and late %.3f" $clock $pin [arrival $clock $pin early] [arrival $clock $pin late]]
}
puts $handle [join $lines "\n"]
close $handle
