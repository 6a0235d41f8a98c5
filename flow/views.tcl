# Erinite hand-off views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 2
set corner $::env(VIEW_CORNER)
set folder [file normalize $::env(VIEW_DIR)]
file mkdir $folder

# Read the kit at one corner
# Each corner's timing view is written in a session of its own, because with several corners loaded
# the fast view takes the slow clock-to-output and hides hold misses at the top.
set process [dict get {slow SS fast FF} $corner]
read_lef $tech_lef
foreach flavor $threshold_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $ram_master.lef]
foreach flavor $threshold_flavors {
  set vt [string map {R RVT L LVT SL SLVT} $flavor]
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [file join $platform_dir lib NLDM asap7sc7p5t_[format $group $vt $process]]
  }
}
read_liberty [file join $platform_dir lib NLDM $ram_master.lib]

# Copy the constraints without the input drivers
# The SDC's driving cell would be counted into every arc of the view, the clock port's too, so the
# integrator's own drivers would be counted twice. The copies read the flow's own files, so they
# are kept out of the views folder.
set sdc_copy [file join $build_root views_constraints $corner]
file mkdir $sdc_copy
foreach path [glob [file join $sdc_dir *.sdc]] {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set file [open [file join $sdc_copy [file tail $path]] w]
  puts -nonewline $file $text
  close $file
}

# Time the final layout in functional mode
read_db [file join $build_root final $design.odb]
set ::clock_tree_built 1
read_sdc [file join $sdc_copy func.sdc]
source [file join $platform_dir setRC.tcl]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $folder ${design}_$corner.lib]
puts "Views: wrote ${design}_$corner.lib"

# Write the abstract and the parasitics once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
  puts "Views: wrote $design.lef"
  write_spef [file join $folder $design.spef]
  puts "Views: wrote $design.spef"
}
