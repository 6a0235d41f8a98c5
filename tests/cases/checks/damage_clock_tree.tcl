# Clock tree with one late sink

source [file join [file dirname [info script]] .. .. .. flow load.tcl]

# Read the stage
set stage cts
if {[info exists ::env(CLOCK_TREE_STAGE)]} {
  set stage $::env(CLOCK_TREE_STAGE)
}
open_stage $stage
set db [ord::get_db]
set block [ord::get_db_block]

# Pick the first flop of the core domain's merger
set sink ""
foreach inst [$block getInsts] {
  if {[string match u_merger* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set sink $inst
    break
  }
}
if {$sink eq ""} {
  error "Damage: no merger flop found"
}
set clock_pin [$sink findITerm CLK]
set clock_net [$clock_pin getNet]

# Put eight buffers in front of its clock pin
# Eight slow-corner buffers add well over the 60 ps skew limit to this one sink.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
lassign [$sink getLocation] x y
set previous $clock_net
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $buffer_master clock_delay_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_delay_net_$i]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  set previous $net
}
$clock_pin disconnect
$clock_pin connect $previous
global_connect
puts "Damage: [$sink getName] now sits eight buffers behind [$clock_net getName]"

# Save the damaged copy
set ::build_root [file normalize $::env(DAMAGED_BUILD)]
save_stage $stage
