set report [open $::env(HANDOFF_REPORT) w]
puts $report "timing report: $design, mode $mode, corner $corner"
puts $report "netlist $design.v, parasitics [file tail $::env(HANDOFF_SPEF)], constraints [file tail $constraints]"
puts $report "paths through the SRAM macros rest on their typical-only timing views and are estimates"
puts $report ""

# summary by path group, which the timer forms for each capturing clock and
# for the set_max_delay bounds
puts $report "== summary"
puts $report [format "%-14s %10s %12s %6s %10s %12s %6s" group setup_wns setup_tns ends hold_worst hold_tns ends]
set totals {setup_worst INF setup_total 0.0 setup_ends 0 hold_worst INF hold_total 0.0 hold_ends 0}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set row {}
  foreach {side delay} {setup max hold min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay]
    if {[llength $worst] == 0} {
      lappend row - - -
      continue
    }
    set worst [get_property $worst slack]
    set total 0.0
    set ends 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr ends
      }
    }
    lappend row [format %.1f $worst] [format %.1f $total] $ends
    dict set totals ${side}_worst [expr {[dict get $totals ${side}_worst] eq "INF" ? $worst : min($worst, [dict get $totals ${side}_worst])}]
    dict set totals ${side}_total [expr {[dict get $totals ${side}_total] + $total}]
    dict set totals ${side}_ends [expr {[dict get $totals ${side}_ends] + $ends}]
  }
  if {[lsearch -exact -not $row -] < 0} {
    continue
  }
  puts $report [format "%-14s %10s %12s %6s %10s %12s %6s" [string map {" " _} $group] {*}$row]
}
puts $report [format "%-14s %10.1f %12.1f %6d %10.1f %12.1f %6d" all \
  [dict get $totals setup_worst] [dict get $totals setup_total] [dict get $totals setup_ends] \
  [dict get $totals hold_worst] [dict get $totals hold_total] [dict get $totals hold_ends]]
puts $report ""

close $report

# worst paths in full
# report_checks writes to the file itself, because its output does not pass
# through Tcl
set fields {-fields {slew capacitance fanout input_pin} -digits 1}
foreach {title options} [list \
  "setup paths" {-path_delay max -group_path_count 2} \
  "hold paths" {-path_delay min -group_path_count 2} \
  "input port paths" [list -from [all_inputs] -path_delay min_max] \
  "output port paths" [list -to [all_outputs] -path_delay min_max]] {
  set report [open $::env(HANDOFF_REPORT) a]
  puts $report "== $title"
  close $report
  report_checks {*}$options -format full_clock_expanded {*}$fields >> $::env(HANDOFF_REPORT)
}
puts "timing report $mode $corner: [file tail $::env(HANDOFF_REPORT)]"
