# Common layout set-up

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
set_thread_count $thread_count

# Read the kit
read_lef $tech_lef
foreach flavor $threshold_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $ram_master.lef]

# Read the slow corner
foreach flavor $threshold_flavors {
  set vt [string map {R RVT L LVT SL SLVT} $flavor]
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty [file join $platform_dir lib NLDM asap7sc7p5t_[format $group $vt]]
  }
}
read_liberty [file join $platform_dir lib NLDM $ram_master.lib]

proc stage_dir {stage} {
  set folder [file join $::build_root $stage]
  file mkdir $folder
  return $folder
}

proc open_stage {stage} {
  read_db [file join $::build_root $stage $::design.odb]
}

proc save_stage {stage} {
  set folder [stage_dir $stage]
  write_db [file join $folder $::design.odb]
  write_def [file join $folder $::design.def]
  puts "Saved $stage to $folder"
}

# Find the registers that a clock port reaches
# The search runs forward through every cell that is not a register, so it passes clock
# controllers, clock gates and buffers, and stops at the clock pins of flops.
proc clock_registers {port} {
  set found {}
  set seen {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {[$iterm isClocked]} {
          lappend found [$iterm getInst]
        }
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc read_mode_constraints {mode} {
  read_sdc [file join $::sdc_dir $mode.sdc]
  source [file join $::platform_dir setRC.tcl]
}
