# Erinite scan flop swap

source [file join [file dirname [info script]] load.tcl]
open_stage pdn
puts "Scan: swapping flops"
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the flops that shift
# Only flops that clk_scan reaches through a clock controller can shift. The controllers' own
# flops run on the raw clock ahead of their gates, so they stay plain and out of the chains.
# Flops with an asynchronous reset (the reset synchronizers) have no scan twin and stay as well.
set shifting {}
foreach inst [clock_registers clk_scan] {
  dict set shifting $inst 1
}
set swaps {}
set kept {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> suffix]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
      dict incr others $master_name
    }
  } elseif {[dict exists $shifting $inst]} {
    lappend swaps [list $inst SDFH$suffix]
  } else {
    lappend kept [$inst getName]
  }
}
puts "Scan: [llength $swaps] flops to swap, [llength $kept] kept plain"
dict for {master count} $others {
  puts "Scan: $count $master left as they are"
}

# Swap each flop for its scan twin
# The kit's scan flop has extra pins, so the database cannot swap the master in place: the flop is
# rebuilt under its own name with the same nets, and its scan enable joins scan_en.
set swapped {}
foreach swap $swaps {
  lassign $swap inst twin_name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  dict incr swapped $twin_name
}
dict for {master count} $swapped {
  puts "Scan: $count flops now $master"
}

# List the flops kept plain
foreach name $kept {
  puts "Scan: plain $name"
}

# Connect the new flops to the supplies
global_connect
save_stage scan
