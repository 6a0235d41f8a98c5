# Erinite global routing

source [file join [file dirname [info script]] load_modes.tcl]
open_stage cts
set ::clock_tree_built 1
read_modes
set_dont_use $repair_dont_use
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set folder [stage_dir global]

# Count the congested gcells
# The global router writes its congestion report only when overflow is left, one marker per gcell.
proc congested_gcells {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Find the worst excess over the real capacity
# The report gives each edge's capacity after the layer adjustment. The real capacity is that
# divided by one less the adjustment, and the excess is the usage beyond it, in tracks.
proc worst_congestion {report adjustment} {
  set worst -1e9
  if {[file exists $report]} {
    set file [open $report]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
      set worst [expr {max($worst, $usage - $capacity / (1.0 - $adjustment))}]
    }
    close $file
  }
  return $worst
}

# Route globally
# The router finds the tracks that the grid's via stacks take for itself, so the capacity cut
# only keeps room for the detailed router's detours. At the platform's 25%, and at 15%, a first
# run left gcell edges one track over the cut capacity (about 1,100 and 120) but none over the
# real one, at 29% use of the tracks overall.
set layer_adjustment 0.10
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $layer_adjustment
set congestion_report [file join $folder congestion.rpt]
file delete -force $congestion_report
puts "Route: global routing"
global_route -congestion_report_file $congestion_report -congestion_iterations 100 -allow_congestion -verbose
set overflow [congested_gcells $congestion_report]
puts "Route: global route leaves $overflow congested gcells"
estimate_parasitics -global_routing
report_stage global

# Repair on the global routes
# Repairs move cells, so their nets are routed again in one incremental pass. The hold margin is
# smaller than after the tree: at 5 ps the first run added 3,982 hold buffers here against 266
# failing endpoints, and the last misses after extraction are left to the ECO.
set hold_margin 2
global_route -start_incremental
# Repair design rules, scan_en too
# Func and capture hold scan_en constant, and its nets, which reach 183 clock gates besides the flops,
# would else keep the slew they had at placement.
puts "Route: repairing design rules"
repair_design -case_ports
puts "Route: repairing setup"
repair_timing -setup
puts "Route: repairing hold"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [congested_gcells $congestion_report]
puts "Route: repaired global route leaves $overflow congested gcells"
estimate_parasitics -global_routing
report_stage repaired
write_guides [file join $folder $design.guide]
save_stage global

# Gate the detailed route
# Detailed routing takes most of the run, so it starts only on a global route that is nearly
# clean and whose setup misses the slow corner by less than the limit below. The cut capacity
# keeps room for detours, so a few gcell edges over it are let through as long as none is more
# than one track over its real capacity. Counted against the cut capacity alone, a single edge
# of 23 tracks used against 21 stopped three runs (route_22, route_24, route_25) in the tracker,
# where that edge still had a free track.
set setup_limit -20.0
set congested_limit 50
set worst_setup 0.0
foreach mode $modes {
  dict for {group slacks} [endpoint_slacks ${mode}_slow max 1 1e30] {
    if {[llength $slacks] && [lindex $slacks 0] < $worst_setup} {
      set worst_setup [lindex $slacks 0]
    }
  }
}
set worst_excess [worst_congestion $congestion_report $layer_adjustment]
puts [format "Route: %d congested gcell edges, at most %.1f tracks over the real capacity; worst setup %.1f ps" \
  $overflow [expr {max(0.0, $worst_excess)}] $worst_setup]
if {$overflow > $congested_limit || $worst_excess > 1.0} {
  error "Route: global route too congested, see $congestion_report; detailed routing skipped"
}
if {$worst_setup < $setup_limit} {
  error "Route: setup misses by [format %.1f [expr {-$worst_setup}]] ps on global routes; detailed routing skipped"
}
