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
# All paths, paths from the inputs and paths to the outputs, with the credit
# for shared clock paths on, as sign-off takes it. Each port's slack is also
# kept with the credit off for the plain file below.
proc port_slacks {ports side} {
  set slacks {}
  foreach port $ports {
    set slack [get_property $port slack_$side]
    if {$slack ne "" && abs($slack) < 1e20} {
      dict set slacks [get_full_name $port] $slack
    }
  }
  return $slacks
}

proc worst {slacks} {
  if {![dict size $slacks]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[dict values $slacks]]]
}

set record [open $::env(SLACKS).part w]
puts $record "session $design $::env(MODE) $corner [file tail $sdc]"
foreach credit [expr {[info exists ::env(PLAIN_SDC)] ? {on off} : {on}}] {
  set ::sta_crpr_enabled [expr {$credit eq "on"}]
  foreach {check side} {setup max hold min} {
    dict set port_slack $credit $side [port_slacks [all_outputs] $side]
    if {$credit eq "on"} {
      puts $record [format "%s all on %.3f" $check [worst_slack -$side]]
      puts $record "$check inputs on [worst [port_slacks [all_inputs -no_clocks] $side]]"
      puts $record "$check outputs on [worst [dict get $port_slack on $side]]"
    }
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

# An output's path shares its clock with the reference register down to where
# their trees part, and sign-off takes that shared part's early-late
# difference off. A number at the port has no clock path to share, so each
# output's delay carries the credit of its worst path: what the port's slack
# gains with the credit on. The port is that path's endpoint, so its slack
# then equals the one under the mode's own constraints.
proc credit {objects side} {
  global port_slack
  if {![regexp {^\[get_ports \{([^\} ]+)\}\]$} $objects -> port]} {
    error "an output delay on more than one port: $objects"
  }
  if {![dict exists $port_slack on $side $port]} {
    return 0.0
  }
  set gained [expr {[dict get $port_slack on $side $port] - [dict get $port_slack off $side $port]}]
  if {$gained < -0.001} {
    error "$port reads $gained ps worse with the credit on"
  }
  return [expr {max($gained, 0.0)}]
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
    set side [string range $bound 1 end]
    set time [arrival $clock $pin [dict get $sides $kind,$side]]
    set number [expr {$value + [dict get $signs $kind] * $time}]
    if {$kind eq "output"} {
      set number [expr {$number + [dict get {max -1 min 1} $side] * [credit $objects $side]}]
    }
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
puts $handle "# An output's delay also carries the credit for the clock path that its worst path shares"
puts $handle "# with that register."
puts $handle [join $lines "\n"]
close $handle
