# Erinite stage timing report

source [file join [file dirname [info script]] load.tcl]
set stage $::env(LAYOUT_STAGE)
set mode $::env(LAYOUT_MODE)
open_stage $stage
read_mode_constraints $mode
puts "Timing: $stage in $mode mode at the slow corner"

estimate_parasitics -placement

# Report each clock
set folder [stage_dir $stage]
set report [file join $folder timing_$mode.rpt]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $report
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set endpoints [file join $folder endpoints_${mode}_$clock.rpt]
  report_checks -path_delay max -path_group $clock -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 4 > $endpoints
  set worst ""
  set total 0.0
  set failing 0
  set file [open $endpoints]
  foreach line [split [read $file] "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $file
  if {$worst eq ""} {
    puts "Timing: $mode $clock has no constrained endpoint"
    continue
  }
  puts [format "Timing: %-8s %-9s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" $mode $clock $worst $total $failing]
}
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
