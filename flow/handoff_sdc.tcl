# Erinite hand-off constraints

source [file join [file dirname [info script]] load_corner.tcl]
set mode $::env(HANDOFF_MODE)
set folder [file normalize $::env(HANDOFF_DIR)]
file mkdir $folder
set layout_name $::env(LAYOUT_BUILD)
set ::clock_tree_built 1

set output {}
set pending {}
set variables {}
set measured {}
set arrivals [open [file join $folder ${mode}_${corner}_arrivals.tsv] w]
puts $arrivals "clock\trole\tpin\tcell\tarrival_ps\tearly_ps\tlate_ps"

# Split constraint text into commands
# Each entry holds the comment and blank lines above a command, the command, and its first line.
proc split_commands {text first_line} {
  set entries {}
  set comments {}
  set command ""
  set number [expr {$first_line - 1}]
  foreach line [split $text "\n"] {
    incr number
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        lappend comments $trimmed
        continue
      }
      set start $number
      set command $trimmed
    } else {
      append command "\n" [string trim $line]
    }
    if {[info complete $command] && ![regexp {(^|[^\\])(\\\\)*\\$} $command]} {
      lappend entries [list $comments $command $start]
      set comments {}
      set command ""
    }
  }
  if {$command ne ""} {
    error "a command from line $start has no end"
  }
  lappend entries [list $comments "" $number]
  return $entries
}

# Write design objects as the query that finds them
proc objects_text {values} {
  set types {}
  set names {}
  foreach value $values {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $value -> type]} {
      error "$value is not a design object"
    }
    dict set types $type 1
    lappend names [expr {$type eq "Clock" ? [get_name $value] : [get_full_name $value]}]
  }
  if {[dict size $types] != 1} {
    error "expected objects of one type, got [dict keys $types]"
  }
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      error "the name '$name' can't be written in braces"
    }
  }
  set query [dict get {Pin get_pins Port get_ports Instance get_cells Net get_nets Clock get_clocks} [dict keys $types]]
  return "\[$query {[join [lsort $names] { }]}\]"
}

proc is_object {value} {
  regexp {^_[0-9a-f]+_p_\w+$} $value
}

# Replace each hierarchical search by the objects it finds on this layout
proc resolve_queries {text} {
  set result ""
  while {[regexp -indices {\[get_\w+ [^\]]*-hierarchical} $text match]} {
    set start [lindex $match 0]
    set end [expr {$start + 1}]
    while {![info complete [string range $text $start $end]]} {
      incr end
      if {$end >= [string length $text]} {
        error "no end to the query at '[string range $text $start end]'"
      }
    }
    set query [string range $text [expr {$start + 1}] [expr {$end - 1}]]
    set found [uplevel #0 $query]
    if {![llength $found]} {
      error "'$query' finds nothing on this layout"
    }
    append result [string range $text 0 [expr {$start - 1}]] [objects_text $found]
    puts "Hand-off SDC: '$query' resolved to [llength $found] objects"
    set text [string range $text [expr {$end + 1}] end]
  }
  return $result$text
}

# Brace every name pattern
# A bare bus pattern such as scan_in[*] reads as a command substitution in a plain Tcl reader.
proc brace_patterns {text} {
  set result ""
  while {[regexp -indices {\[get_\w+ } $text match]} {
    set start [lindex $match 0]
    set end [expr {[lindex $match 1] + 1}]
    while {![info complete [string range $text $start $end]]} {
      incr end
      if {$end >= [string length $text]} {
        error "no end to the query at '[string range $text $start end]'"
      }
    }
    set query [string range $text [expr {$start + 1}] [expr {$end - 1}]]
    if {[string first "\$" $query] < 0 && ![regexp {(^|\s)\[} $query]} {
      set words [lmap word $query {
        expr {[regexp {[][\s]} $word] ? "{$word}" : $word}
      }]
      set query [join $words]
    }
    append result [string range $text 0 [expr {$start - 1}]] "\[$query\]"
    set text [string range $text [expr {$end + 1}] end]
  }
  return $result$text
}

# Put the text of each variable in its place
proc substitute {command} {
  set result ""
  while {[regexp -indices {(\{\*\})?\$\{?(\w+)\}?} $command match expand name]} {
    set name [string range $command {*}$name]
    if {![dict exists $::variables $name]} {
      error "the constraints use \$$name, which holds no constraint object"
    }
    lassign [dict get $::variables $name] kind text
    if {[lindex $expand 0] >= 0 && $kind ne "words"} {
      error "\$$name is expanded but holds no option words"
    }
    if {[lindex $expand 0] < 0 && $kind ne "query"} {
      error "\$$name is not expanded but holds option words"
    }
    append result [string range $command 0 [expr {[lindex $match 0] - 1}]] $text
    set command [string range $command [expr {[lindex $match 1] + 1}] end]
  }
  return $result$command
}

# Sort a register of the clock tree
# Only standard-cell flops of the domain may become the reference pin. RAM clock pins, clock gates
# and the controllers' own flops count in the mean as the helper takes them, but are never chosen.
proc register_role {pin} {
  set name [get_full_name [$pin instance]]
  set instance [[ord::get_db_block] findInst $name]
  if {$instance eq "NULL"} {
    error "no instance $name in the database"
  }
  set master [$instance getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate"
  }
  if {![$master isSequential]} {
    return "no flop"
  }
  if {[string match u_clock_*_controller.* $name]} {
    return controller
  }
  return candidate
}

# Measure the early and the late clock arrival at one register pin
proc early_late {pin clock rise} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  list [expr {$early - $rise}] [expr {$late - $rise}]
}

# Write the clock arrival at every register of the clock and the mean of the working constraints
# The registers and their mean come from the sign-off helper, so the table averages exactly
# the pins that at_mean_arrival averages at this corner. Early and late are written too, because
# each budget counts from one of them, not from their midpoint.
proc measure_arrivals {clock working} {
  if {[dict exists $::measured $clock]} {
    error "at_mean_arrival $clock comes twice in $::mode mode, and a hand-off file holds one reference per clock"
  }
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] != 1} {
    error "expected the registers of $clock at one corner, got [dict size $found]"
  }
  set pins [lindex $found 1]
  if {![dict exists $pins $working]} {
    error "the working reference [get_full_name $working] of $clock is none of its registers"
  }
  set mean [::clock_arrival::mean $pins]
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  puts $::arrivals [format "%s\tmean\t-\t-\t%.6f\t-\t-" $clock $mean]
  set roles {}
  dict for {pin time} $pins {
    set role [register_role $pin]
    dict incr roles $role
    puts $::arrivals [format "%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f" $clock $role [get_full_name $pin] \
      [get_property [$pin instance] ref_name] $time {*}[early_late $pin $clock $rise]]
  }
  puts $::arrivals [format "%s\tworking\t%s\t%s\t%.6f\t%.6f\t%.6f" $clock [get_full_name $working] \
    [get_property [$working instance] ref_name] [dict get $pins $working] {*}[early_late $working $clock $rise]]
  dict set ::measured $clock $mean
  set counts [join [lmap {role count} $roles {expr {"$count $role"}}] ", "]
  puts [format "Hand-off SDC: %s mean arrival %.3f ps at the %s corner over %d registers (%s)" \
    $clock $mean $::corner [dict size $pins] $counts]
  puts [format "Hand-off SDC: %s working reference %s at %+.3f ps from the mean" \
    $clock [get_full_name $working] [expr {[dict get $pins $working] - $mean}]]
}

# Add a command to the file below the comments that stand above it
proc emit {text} {
  foreach line $::pending {
    if {$line ne "" || ([llength $::output] && [lindex $::output end] ne "")} {
      lappend ::output $line
    }
  }
  set ::pending {}
  lappend ::output $text
}

# Transcribe constraint text, running each command as the working flow does
proc transcribe {text path first_line} {
  foreach entry [split_commands $text $first_line] {
    lassign $entry comments command line
    lappend ::pending {*}$comments
    if {$command eq ""} {
      continue
    }
    set saved_script [info script]
    info script $path
    regexp {^(\S+)} $command -> verb
    switch -- $verb {
      source {
        set target [file normalize [uplevel #0 [list subst [string trim [string range $command 6 end]]]]]
        if {[file dirname $target] eq [file normalize $::sdc_dir]} {
          puts "Hand-off SDC: taking in [file tail $target]"
          transcribe_file $target
        } else {
          # Helpers outside the constraints are run for their procs and left out.
          uplevel #0 [list source $target]
          puts "Hand-off SDC: ran $target, which is left out"
        }
      }
      set {
        if {![regexp {^set\s+(\w+)\s+(.+)$} $command -> name value]} {
          error "[file tail $path]:$line: unexpected form of set"
        }
        set result [uplevel #0 $command]
        if {[regexp {^\[(get_\w+|all_\w+)\M.*\]$} $value] && [info complete [string range $value 1 end-1]]} {
          dict set ::variables $name [list query [brace_patterns [resolve_queries [substitute $value]]]]
        } else {
          set words [lmap word $result {expr {[is_object $word] ? [objects_text [list $word]] : $word}}]
          dict set ::variables $name [list words [join $words]]
        }

        # Leave a mark for the reference pin
        # The reference is chosen over both corners once both sessions have measured, so the
        # file holds the mark <<CLOCK reference pin>> in its place until then.
        if {[regexp {^\[at_mean_arrival (\w+)\]$} $value -> clock]} {
          set option [lsearch -exact $result -reference_pin]
          if {$option < 0} {
            lappend ::pending "# $clock reaches no register in $::mode mode, so these budgets count from its edge at the pin."
            puts "Hand-off SDC: $clock reaches no register, no reference pin"
          } else {
            measure_arrivals $clock [lindex $result $option+1]
            set words [lreplace $result $option+1 $option+1 "<<$clock reference pin>>"]
            dict set ::variables $name [list words [join $words]]
          }
        }
      }
      if {
        if {[catch {llength $command} size] || $size != 3} {
          error "[file tail $path]:$line: only 'if {condition} {body}' can be transcribed"
        }
        set condition [lindex $command 1]
        if {[uplevel #0 [list expr $condition]]} {
          puts "Hand-off SDC: kept the lines under 'if {$condition}', true on this layout"
          transcribe [string trim [lindex $command 2]] $path $line
        } else {
          puts "Hand-off SDC: left out the lines under 'if {$condition}', false on this layout"
        }
      }
      default {
        if {$verb in {proc namespace rename eval uplevel global upvar foreach while for}} {
          error "[file tail $path]:$line: '$verb' has no place in a hand-off SDC"
        }
        uplevel #0 $command
        set text [brace_patterns [resolve_queries [substitute $command]]]
        foreach {match call} [regexp -all -inline {\[(\w+)} [regsub -all {\{[^{}]*\}} $text {}]] {
          if {![regexp {^(get|all)_\w+$} $call]} {
            error "[file tail $path]:$line: '$call' has no place in a hand-off SDC"
          }
        }
        emit $text
      }
    }
    info script $saved_script
  }
}

proc transcribe_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  transcribe $text $path 1
}

# Transcribe the working constraints of the mode
set source [file join $sdc_dir $mode.sdc]
puts "Hand-off SDC: $mode mode at the $corner corner from $source"
transcribe_file $source
lappend output {*}$pending
while {[lindex $output end] eq ""} {
  set output [lrange $output 0 end-1]
}

# Write the file of this corner
# The header leaves a mark for the lines on the reference pins, which the merge of both corners fills in.
close $arrivals
set path [file join $folder ${mode}_$corner.sdc]
set file [open $path w]
set source_name [string map [list $project_root/ ""] [file normalize $source]]
puts $file "# Written by flow/handoff_sdc.tcl and flow/handoff_sdc_reference.py from $source_name and the final layout in $layout_name. Do not edit."
puts $file "# Erinite-MRC $mode mode"
puts $file "# <<reference pins>>"
puts $file ""
puts $file "# Units"
puts $file "set_units -time ps -capacitance fF"
puts $file ""
puts $file [join $output "\n"]
close $file
puts "Hand-off SDC: wrote $path and [file join $folder ${mode}_${corner}_arrivals.tsv]"
