source flow/checks/session.tcl

# PORT GROUPS
# The slice's own worst slack on paths from or to each group of its pins,
# which is its margin against the budgets of its constraints.
set groups {
  slave_in {in s_axi_*} slave_out {out s_axi_*} requests {out ar_req_* aw_req_*} w_bus {out w_out_*}
  spine_in {in r_in_* b_in_* ar_credit aw_credit w_release mbist_valid mbist_write mbist_addr* mbist_pattern* mbist_clear mbist_finish rst_n}
  scan_in {in scan_in*} scan_out {out scan_out*} ring_in {in cfg_in_* cfg_rst_n} ring_out {out cfg_out_*}
}
foreach {name spec} $groups {
  set direction [expr {[lindex $spec 0] eq "in" ? "input" : "output"}]
  set ports [get_ports [lrange $spec 1 end] -filter "direction == $direction"]
  foreach delay {max min} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no timed path $side $name" }
    set worst [lindex [lsort -real [lmap path $paths { get_property $path slack }]] 0]
    puts $report [format "group %s %s %.1f" $name $delay $worst]
  }
}
puts $report "end"
close $report
