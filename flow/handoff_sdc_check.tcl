# Erinite hand-off constraint check

source [file join [file dirname [info script]] load_corner.tcl]
set mode $::env(CHECK_MODE)
set constraints $::env(CHECK_CONSTRAINTS)
set table_path $::env(CHECK_TABLE)

# Report every query that finds nothing
# The hand-off constraints are read with each query wrapped, because a query under -quiet, or
# one that a reader does not warn about, would otherwise drop its constraint unseen.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
             all_inputs all_outputs all_clocks all_registers}
namespace eval ::query_watch {}
proc ::query_watch::wrap {} {
  foreach query $::queries {
    rename ::$query ::query_watch::$query
    proc ::$query {args} [format {
      set found [uplevel 1 [list ::query_watch::%1$s {*}$args]]
      if {![llength $found]} {
        puts "Check: '%1$s $args' found nothing"
      }
      return $found
    } $query]
  }
}
proc ::query_watch::unwrap {} {
  foreach query $::queries {
    rename ::$query {}
    rename ::query_watch::$query ::$query
  }
}

# Read one set of constraints
if {$constraints eq "working"} {
  set ::clock_tree_built 1
  set sdc_file [file join $sdc_dir $mode.sdc]
} elseif {$constraints eq "handoff"} {
  set sdc_file [file normalize $::env(CHECK_SDC)]
  ::query_watch::wrap
} else {
  error "CHECK_CONSTRAINTS is $constraints, not working or handoff"
}
puts "Check: reading the $constraints constraints $sdc_file"
read_sdc $sdc_file
puts "Check: read the $constraints constraints"
if {$constraints eq "handoff"} {
  ::query_watch::unwrap
}

# Group the ports
# The groups come from flow/port_groups.tsv, which the guard band writer reads too. scan_en's
# feed-through to scan_out forms a group of its own, so that the multicycle pair of shift mode is
# compared on exactly those paths.
set port_groups {}
set groups_file [open [file join [file dirname [info script]] port_groups.tsv]]
foreach line [split [read $groups_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] group direction patterns
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "port group $group finds no port"
  }
  dict set port_groups $group [list [dict get {input -from output -to} $direction] $ports]
}
close $groups_file
dict set port_groups "scan_en to scan_out" [list -from [get_ports scan_en] -to [get_ports scan_out[*]]]

# See that every port but the clocks is in a group
set grouped {}
dict for {group query} $port_groups {
  foreach port [lindex $query 1] {
    dict set grouped [get_full_name $port] $group
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni {clk_in clk_core clk_scan} && ![dict exists $grouped $name]} {
    error "port $name is in no group of the check"
  }
}

# Find the clock gates
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  dict set gates [get_full_name $cell] 1
}
puts "Check: [dict size $gates] clock gates"

# Keep the worst path of each endpoint in a group
set table {}
proc record {group side endpoint slack} {
  set key [list $group $side]
  if {![dict exists $::table $key]} {
    dict set ::table $key [dict create ends {} worst $slack at $endpoint]
  }
  if {![dict exists $::table $key ends $endpoint] || $slack < [dict get $::table $key ends $endpoint]} {
    dict set ::table $key ends $endpoint $slack
  }
  if {$slack < [dict get $::table $key worst]} {
    dict set ::table $key worst $slack
    dict set ::table $key at $endpoint
  }
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}
}

# Time the paths that start or end at ports
foreach side {max min} check {setup hold} {
  dict for {group query} $port_groups {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$query] {
      record $group $check [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
  }
}

# Time the paths between registers, by launching and capturing clock
# Ends at clock gate enables form a group of their own, since they gate a clock.
set launch_pins [all_registers -clock_pins]
foreach side {max min} check {setup hold} {
  foreach end [find_timing_paths -path_delay $side -from $launch_pins -group_path_count 100000000 \
                 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[$end is_gated_clock] || [dict exists $gates $instance]} {
      set group "clock gating"
    } else {
      set launch [clock_name [get_property $end startpoint_clock]]
      set capture [clock_name [get_property $end endpoint_clock]]
      set group [expr {$launch eq $capture ? "$launch registers" : "$launch to $capture"}]
    }
    record $group $check $name [get_property $end slack]
  }
}

# Write the groups and the slack of every endpoint
set file [open $table_path w]
set ends_path [file rootname $table_path]_ends.tsv.gz
set ends_file [open $ends_path wb]
zlib push gzip $ends_file
puts $file "group\tcheck\tendpoints\tworst_ps\tworst_endpoint"
puts $ends_file "group\tcheck\tendpoint\tslack_ps"
foreach key [lsort [dict keys $table]] {
  lassign $key group check
  set entry [dict get $table $key]
  set count [dict size [dict get $entry ends]]
  puts $file [format "%s\t%s\t%d\t%.4f\t%s" $group $check $count [dict get $entry worst] [dict get $entry at]]
  dict for {endpoint slack} [dict get $entry ends] {
    puts $ends_file [format "%s\t%s\t%s\t%.4f" $group $check $endpoint $slack]
  }
  puts [format "Check: %-8s %-7s %-20s %-5s %6d endpoints, worst %9.3f ps" $mode $corner $group $check $count \
    [dict get $entry worst]]
}
close $file
close $ends_file
puts "Check: wrote $table_path and $ends_path"
