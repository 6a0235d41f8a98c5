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

# Measure the clock arrival at one register pin, midway between early and late
proc pin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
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

        # Say where the port budgets count from
        if {[regexp {^\[at_mean_arrival (\w+)\]$} $value -> clock]} {
          set option [lsearch -exact $result -reference_pin]
          if {$option < 0} {
            lappend ::pending "# $clock reaches no register in $::mode mode, so these budgets count from its edge at the pin."
            puts "Hand-off SDC: $clock reaches no register, no reference pin"
          } else {
            set reference [lindex $result $option+1]
            set mean [mean_clock_arrival $clock]
            set at [pin_arrival $reference $clock]
            lappend ::pending [format "# At the %s corner %s reaches its registers at %.1f ps on average and the reference pin at %.1f ps." \
              $::corner $clock $mean $at]
            puts [format "Hand-off SDC: %s reference pin %s at %.3f ps, mean %.3f ps" $clock [get_full_name $reference] $at $mean]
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

# Write the file
set path [file join $folder ${mode}_$corner.sdc]
set file [open $path w]
set source_name [string map [list $project_root/ ""] [file normalize $source]]
puts $file "# Written by flow/handoff_sdc.tcl from $source_name and the final layout in $layout_name. Do not edit."
puts $file "# Erinite-MRC $mode mode at the $corner corner ($process)"
puts $file ""
puts $file "# Units"
puts $file "set_units -time ps -capacitance fF"
puts $file ""
puts $file [join $output "\n"]
close $file
puts "Hand-off SDC: wrote $path"
