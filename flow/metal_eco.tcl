# Erinite metal-only ECO

source [file join [file dirname [info script]] load_modes.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set folder [stage_dir eco]
set rc_rules [file join $platform_dir rcx_patterns.rules]
set net_prefix eco13_

# Time the release 1.2 layout
if {[catch {extract_parasitics -ext_model_file $rc_rules -for_timing} message]} {
  error "ECO: extraction of the release 1.2 layout failed ($message)"
}
report_stage released

# Record each cell and each net's pins
proc cell_record {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_record {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {list PIN [$bterm getName]}]
  lsort $pins
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_record $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_record $net]
  }
}
puts "ECO: release 1.2 layout has [dict size $cells_before] cells and [dict size $nets_before] signal nets"

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: net [$net getName] has no cell driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

# Find a register by its RTL name
# Synthesis appends the flop's kind to each register's name, so the name is matched up to the '$'.
set registers_by_name {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict lappend registers_by_name [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  set found [expr {[dict exists $::registers_by_name $name] ? [dict get $::registers_by_name $name] : {}}]
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers named $name"
  }
  lindex $found 0
}

# Read the changed registers
# The list comes from the equivalence diagnosis of the release 1.3 RTL against the frozen netlist.
# This change must alter exactly the eight bits of the pitch in force, and nothing else.
set file [open $::env(ECO_REGISTERS)]
set changed [lsort [split [string trim [read $file]] \n]]
close $file
set pitch_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
  set inst [register "u_config_registers.scan_pitch\[$bit\]"]
  lappend pitch_registers $inst
}
if {[string map {\\ {}} $changed] ne [lsort [lmap inst $pitch_registers {string map {\\ {}} [$inst getName]}]]} {
  error "ECO: the diagnosis names [join $changed {, }], not the eight bits of scan_pitch"
}
puts "ECO: changed registers [join $changed {, }]"

# Read the release 1.2 spare list
set spares {}
set file [open $::env(ECO_SPARES)]
gets $file
while {[gets $file line] >= 0} {
  lassign $line name cell x y orient cluster clock
  dict set spares $name [list cell $cell cluster $cluster clock $clock]
}
close $file
puts "ECO: [dict size $spares] spare cells in [llength [lsort -unique [lmap {name entry} $spares {dict get $entry cluster}]]] clusters"

proc tie_net {net} {
  set driver [driver_of $net]
  string match TIE* [[[$driver getInst] getMaster] getName]
}

# Check that a spare is still free
proc spare_free {name} {
  set inst [instance $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" \
        && [[$iterm getMTerm] getName] ni {CLK} && ($net eq "NULL" || ![tie_net $net])} {
      return 0
    }
  }
  return 1
}

# Query the old next-state cone of each pitch bit
# Each bit's D pin is driven by an AND-OR gate (AO32 or AO22) with a write term and a hold term. The
# hold term holds the bit's own value through an inverter and the hold enable; the write term holds
# the write enable and the data bit. Both enables are shared by all eight bits and carry the core
# reset, so the write enable is the net that every write term has. The new logic reads the write
# enable, the hold enable and the data bits from these nets.
set data_terms {}
set hold_nets {}
set pitch_qn_nets {}
set old_d_nets {}
foreach inst $pitch_registers {
  set old_d [pin_net $inst D]
  set gate [[driver_of $old_d] getInst]
  set master [[$gate getMaster] getName]
  if {![regexp {^AO(32|22)x} $master]} {
    error "ECO: [$inst getName]/D is driven by $master, not an AO32 or AO22"
  }
  set terms {}
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [regexp {^([AB])[0-9]$} $pin -> term]} {
      dict lappend terms $term [$iterm getNet]
    }
  }
  set feedback ""
  dict for {term nets} $terms {
    foreach net $nets {
      set cell [[driver_of $net] getInst]
      if {[string match INV* [[$cell getMaster] getName]] && [pin_net $cell A] eq [pin_net $inst QN]} {
        set feedback $term
      }
    }
  }
  if {$feedback eq ""} {
    error "ECO: no term of [$gate getName] holds the inverted output of [$inst getName]"
  }
  set hold [lsort -unique [lmap net [dict get $terms $feedback] {
    set cell [[driver_of $net] getInst]
    if {[string match INV* [[$cell getMaster] getName]] && [pin_net $cell A] eq [pin_net $inst QN]} continue
    set net}]]
  set write_term [lsort -unique [dict get $terms [expr {$feedback eq "A" ? "B" : "A"}]]]
  if {[llength $hold] != 1 || [llength $write_term] != 2} {
    error "ECO: [$gate getName] is not a write term of two nets and a hold term of one net and the feedback"
  }
  lappend hold_nets [lindex $hold 0]
  lappend data_terms $write_term
  lappend pitch_qn_nets [pin_net $inst QN]
  lappend old_d_nets $old_d
}
set hold_net [lsort -unique $hold_nets]
if {[llength $hold_net] != 1} {
  error "ECO: the pitch bits have [llength $hold_net] hold enables"
}
set write_net [lindex $data_terms 0]
foreach term $data_terms {
  set write_net [lmap net $write_net {if {$net in $term} {set net} else continue}]
}
if {[llength $write_net] != 1} {
  error "ECO: the pitch bits share [llength $write_net] write-term nets, not one write enable"
}
set data_nets [lmap term $data_terms {lindex [lmap net $term {if {$net eq $write_net} continue; set net}] 0}]
puts "ECO: write enable [$write_net getName], hold enable [$hold_net getName], data\
  [join [lmap net $data_nets {$net getName}] { }]"

# Query the frame-start beat
# The beat's valid flag and header bits 15 and 14 stand in u_ingress_read.beat_valid and
# header_bits[9:8]; each flop gives its inverted value on QN.
set valid_qn [pin_net [register u_ingress_read.beat_valid] QN]
set frame_qn [pin_net [register "u_ingress_read.header_bits\[8\]"] QN]
set config_qn [pin_net [register "u_ingress_read.header_bits\[9\]"] QN]
set header_points [lmap name {u_ingress_read.beat_valid u_ingress_read.header_bits\[8\] u_ingress_read.header_bits\[9\]} {
  centre [register $name]}]

# Query the released core reset
# The synchronizer's second stage holds the inverse of the reset, so its QN is the reset itself. Every
# net of its buffer tree is walked, and a net behind an odd count of inverters carries the released
# reset (1 outside reset).
set sync [register u_reset_core_sync.stage_second]
set released_nets {}
set queue [list [list [pin_net $sync QN] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  if {$inverted} {
    lappend released_nets $net
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    set output [pin_net $cell Y]
    lappend queue [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
  }
}
puts "ECO: [llength $released_nets] nets of the core reset tree carry the released reset"

# Choose a cluster for each pitch bit
# A bit takes a cluster whose flop is on the clk_core tree and whose SDFHx1, INVx1, AO22x1 and
# OAI22x1 are free. Its target is the midpoint of the pitch register and the data bit's driver. The
# pair of bit and cluster nearest each other is taken first, then the next, until every bit has one.
set bit_clusters {}
set candidates {}
foreach {name entry} $spares {
  if {[dict get $entry clock] ne "clk_core"} {
    continue
  }
  set cluster [dict get $entry cluster]
  set cells [list ${cluster}_SDFHx1_0 ${cluster}_INVx1_0 ${cluster}_AO22x1_0 ${cluster}_OAI22x1_0]
  if {[llength [lmap cell $cells {if {[dict exists $spares $cell] && [spare_free $cell]} {set cell} else continue}]] == 4} {
    dict set candidates $cluster [centre [instance ${cluster}_SDFHx1_0]]
  }
}
set targets {}
for {set bit 0} {$bit < 8} {incr bit} {
  set driver [[driver_of [lindex $data_nets $bit]] getInst]
  dict set targets $bit [mean [list [centre [lindex $pitch_registers $bit]] [centre $driver]]]
}
while {[dict size $bit_clusters] < 8} {
  set best ""
  dict for {bit target} $targets {
    if {[dict exists $bit_clusters $bit]} {
      continue
    }
    dict for {cluster point} $candidates {
      set gap [distance $target $point]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $bit $cluster]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free clk_core cluster left for the pitch bits"
  }
  lassign $best gap bit cluster
  dict set bit_clusters $bit $cluster
  dict unset candidates $cluster
  puts [format "ECO: bit %d takes %s, %.1f um from its target" $bit $cluster $gap]
}

# Choose the cluster of the frame-start decode
# The decode reads the three header flops and feeds all eight bit clusters, so its target is the
# midpoint of the header flops' mean and the bit clusters' mean. It needs one NOR2x1, three NAND2x1
# and one INVx1; the INVx1 is its cluster's last, so that a bit cluster can give it too.
set bit_points [lmap {bit cluster} $bit_clusters {centre [instance ${cluster}_SDFHx1_0]}]
set decode_target [mean [list [mean $header_points] [mean $bit_points]]]
set decode_cells {NOR2x1_0 NAND2x1_0 NAND2x1_1 NAND2x1_2 INVx1_3}
set decode_cluster ""
foreach {name entry} $spares {
  set cluster [dict get $entry cluster]
  if {![string match *_SDFHx1_0 $name]} {
    continue
  }
  set free [lmap cell $decode_cells {if {[dict exists $spares ${cluster}_$cell] && [spare_free ${cluster}_$cell]} {
    set cell} else continue}]
  if {[llength $free] != [llength $decode_cells]} {
    continue
  }
  set gap [distance $decode_target [centre [instance $name]]]
  if {$decode_cluster eq "" || $gap < $decode_gap} {
    set decode_cluster $cluster
    set decode_gap $gap
  }
}
puts [format "ECO: the frame-start decode takes %s, %.1f um from its target" $decode_cluster $decode_gap]

# Take the released reset nearest the decode
set decode_point [centre [instance ${decode_cluster}_NAND2x1_0]]
set released_net ""
foreach net $released_nets {
  set gap [distance $decode_point [centre [[driver_of $net] getInst]]]
  if {$released_net eq "" || $gap < $released_gap} {
    set released_net $net
    set released_gap $gap
  }
}
puts [format "ECO: released reset from net %s, driven %.1f um from the decode" [$released_net getName] $released_gap]

# Stop here for a plan
if {[info exists ::env(ECO_PLAN_ONLY)]} {
  puts "ECO: plan only, nothing connected"
  exit
}

# Connect the spares
# An input is taken off its tie net onto the new logic's net; an output drives a new net named after
# its signal. Pins that the change does not use stay as they are. Spares and tie nets are dont_touch,
# which the database enforces on connections, so each is released for its edit and held again.
global_route -start_incremental
set used {}
set roles {}
set new_nets {}

proc take {name pin net role} {
  if {![spare_free $name] && ![dict exists $::used $name]} {
    error "ECO: spare $name is not free"
  }
  set inst [instance $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![tie_net $old]} {
    error "ECO: $name/$pin is not on a tie net"
  }
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old setDoNotTouch 1
  $inst setDoNotTouch 1
  dict lappend ::used $name $pin
  dict set ::roles $name $role
}

proc drive {name pin signal role} {
  if {![spare_free $name] && ![dict exists $::used $name]} {
    error "ECO: spare $name is not free"
  }
  set net [odb::dbNet_create $::block $::net_prefix$signal]
  if {$net eq "NULL"} {
    error "ECO: net $::net_prefix$signal exists"
  }
  set inst [instance $name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "ECO: $name/$pin already drives a net"
  }
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch 1
  dict lappend ::used $name $pin
  dict set ::roles $name $role
  dict set ::new_nets [$net getName] $net
  return $net
}

# Build the frame-start decode
# fs = valid & header[14] & ~header[15]; nf = ~(fs & ~reset) and ng = fs | reset, so that each bit
# loads the pending pitch at a frame start and keeps its value otherwise, and clears in reset.
set c $decode_cluster
set both [drive ${c}_NOR2x1_0 Y valid_frame "valid and header bit 14"]
take ${c}_NOR2x1_0 A $valid_qn "valid and header bit 14"
take ${c}_NOR2x1_0 B $frame_qn "valid and header bit 14"
set frame_n [drive ${c}_NAND2x1_0 Y frame_start_n "frame-start beat, inverted"]
take ${c}_NAND2x1_0 A $both "frame-start beat, inverted"
take ${c}_NAND2x1_0 B $config_qn "frame-start beat, inverted"
set frame [drive ${c}_INVx1_3 Y frame_start "frame-start beat"]
take ${c}_INVx1_3 A $frame_n "frame-start beat"
set hold_n [drive ${c}_NAND2x1_1 Y pitch_hold_n "pitch hold, inverted"]
take ${c}_NAND2x1_1 A $frame_n "pitch hold, inverted"
take ${c}_NAND2x1_1 B $released_net "pitch hold, inverted"
set load_n [drive ${c}_NAND2x1_2 Y pitch_load_n "pitch load, inverted"]
take ${c}_NAND2x1_2 A $frame "pitch load, inverted"
take ${c}_NAND2x1_2 B $released_net "pitch load, inverted"

# Build each bit
# The pending flop keeps the RTL's polarity (D is the next pending value), and its QN feeds both the
# in-force bit's OAI22 and an inverter back to its own AO22.
set relinked {}
dict for {bit c} $bit_clusters {
  set register [lindex $pitch_registers $bit]
  set role "u_config_registers.scan_pitch_pending\[$bit\]"
  set pending_n [drive ${c}_SDFHx1_0 QN "pending_n_$bit" $role]
  set pending [drive ${c}_INVx1_0 Y "pending_$bit" "pending pitch bit $bit"]
  take ${c}_INVx1_0 A $pending_n "pending pitch bit $bit"
  set pending_next [drive ${c}_AO22x1_0 Y "pending_next_$bit" "pending pitch next state, bit $bit"]
  take ${c}_AO22x1_0 A1 $write_net "pending pitch next state, bit $bit"
  take ${c}_AO22x1_0 A2 [lindex $data_nets $bit] "pending pitch next state, bit $bit"
  take ${c}_AO22x1_0 B1 $hold_net "pending pitch next state, bit $bit"
  take ${c}_AO22x1_0 B2 $pending "pending pitch next state, bit $bit"
  take ${c}_SDFHx1_0 D $pending_next $role
  set pitch_next [drive ${c}_OAI22x1_0 Y "pitch_next_$bit" "pitch in force next state, bit $bit"]
  take ${c}_OAI22x1_0 A1 $load_n "pitch in force next state, bit $bit"
  take ${c}_OAI22x1_0 A2 $pending_n "pitch in force next state, bit $bit"
  take ${c}_OAI22x1_0 B1 $hold_n "pitch in force next state, bit $bit"
  take ${c}_OAI22x1_0 B2 [lindex $pitch_qn_nets $bit] "pitch in force next state, bit $bit"

  # Move the in-force bit onto its new next state
  # The old AO32 keeps its inputs and drives nothing from here on.
  set iterm [$register findITerm D]
  $iterm disconnect
  $iterm connect $pitch_next
  lappend relinked [$register getName]
}

# Buffer the nets that fan out to every bit
# The decode's two NAND2x1 each drive the eight OAI22x1, and the existing write and hold enables gain
# the eight AO22x1; unbuffered, runs eco_13_03 and eco_13_04 gave 0.37 ns of slew at SS against 0.32 ns,
# and 25.6 fF against 23.0 fF on the hold enable's AOI21. Each such net's new loads move behind a spare
# BUFx4f, the free one nearest their centroid, whose input is the net itself.
proc spare_pins {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::used [[$iterm getInst] getName]]} {set iterm} else continue}
}

set buffers {}
foreach {net signal} [list $load_n pitch_load_n $hold_n pitch_hold_n $write_net write_enable $hold_net hold_enable] {
  set loads [spare_pins $net]
  set centroid [mean [lmap iterm $loads {centre [$iterm getInst]}]]
  set buffer ""
  foreach {name entry} $spares {
    if {[dict get $entry cell] ne "BUFx4f_ASAP7_75t_R" || [dict exists $used $name] || ![spare_free $name]} {
      continue
    }
    set gap [distance $centroid [centre [instance $name]]]
    if {$buffer eq "" || $gap < $buffer_gap} {
      set buffer $name
      set buffer_gap $gap
    }
  }
  if {$buffer eq ""} {
    error "ECO: no free BUFx4f left for $signal"
  }
  set role "$signal to the eight bits"
  set buffered [drive $buffer Y ${signal}_buffered $role]
  foreach iterm $loads {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $buffered
    $inst setDoNotTouch 1
  }
  take $buffer A $net $role
  lappend buffers $buffer
  puts [format "ECO: %s buffered by %s, %.1f um from its %d loads' centroid" $signal $buffer $buffer_gap \
    [llength $loads]]
}
puts "ECO: [dict size $used] spares connected, [dict size $new_nets] new nets, [llength $relinked] registers moved\
  to their new next state"

# Check that nothing but connections changed
set cells_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_record $inst]} {
    error "ECO: cell $name was added, moved or resized"
  }
  incr cells_after
}
if {$cells_after != [dict size $cells_before]} {
  error "ECO: the cell count changed from [dict size $cells_before] to $cells_after"
}

# Find the nets to route again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_record $net]} {
    dict set touched $name $net
  }
}
foreach name [lsort [dict keys $touched]] {
  if {[[dict get $touched $name] getSigType] eq "CLOCK"} {
    error "ECO: clock net $name would change"
  }
}
puts "ECO: [dict size $touched] nets to route again ([dict size $new_nets] new, [expr {[dict size $touched] -\
  [dict size $new_nets]}] with changed pins)"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the changed nets
global_route -end_incremental -congestion_report_file [file join $folder congestion.rpt]
set drc_report [file join $folder drc.rpt]
puts "ECO: detailed routing"
detailed_route -output_drc $drc_report -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "ECO: $markers router violations"
global_connect
save_stage eco
write_verilog [file join $folder $design.v]

# Write the used spares and the changed nets
set file [open [file join $folder used_spares.txt] w]
puts $file [format "%-24s %-22s %-18s %s" instance cell pins role]
foreach name [lsort [dict keys $used]] {
  puts $file [format "%-24s %-22s %-18s %s" $name [[[instance $name] getMaster] getName] \
    [join [lsort -unique [dict get $used $name]] ,] [dict get $roles $name]]
}
close $file
set file [open [file join $folder register_names.txt] w]
puts $file "# Spare flops that the release 1.3 ECO made into registers, with the RTL register of each"
foreach name [lsort [dict keys $used]] {
  if {[[[instance $name] getMaster] isSequential]} {
    puts $file "$name [dict get $roles $name]"
  }
}
close $file
set file [open [file join $folder changed_nets.txt] w]
puts $file "# Nets whose pins the release 1.3 ECO changed, routed again"
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
puts "ECO: wrote used_spares.txt ([dict size $used] spares) and changed_nets.txt ([dict size $touched] nets)"

# Time the result
if {[catch {extract_parasitics -ext_model_file $rc_rules -for_timing} message]} {
  error "ECO: extraction failed ($message)"
}
report_stage eco

# Report the new paths
# Every path that passes a new net, at each mode's slow scene for setup and fast scene for hold.
set through [get_nets [dict keys $new_nets]]
foreach mode $modes {
  foreach corner {slow fast} side {max min} {
    puts "ECO: new paths in $mode at $corner ($side)"
    report_checks -path_delay $side -scenes ${mode}_$corner -through $through -format end -group_path_count 40 \
      -endpoint_path_count 1
  }
}
report_checks -path_delay min -scenes func_fast -through $through -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay max -scenes func_slow -through $through -group_path_count 3 -fields {slew cap fanout}
