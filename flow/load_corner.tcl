# Final layout at one corner

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LAYOUT_THREADS)]} {
  set thread_count $::env(LAYOUT_THREADS)
}
set_thread_count $thread_count
set corner $::env(LAYOUT_CORNER)
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  error "LAYOUT_CORNER is $corner, not one of slow, fast and typical"
}
set process [dict get {slow SS fast FF typical TT} $corner]

# Read the kit at this corner alone
# A session holds one corner, as at sign-off, because the port reference register is chosen
# nearest the mean clock arrival over every corner that the session holds.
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

# Read the final layout and extract its wires
# The wires are extracted ahead of the constraints, so the port reference is chosen on them.
read_db [file join $build_root final $design.odb]
source [file join $platform_dir setRC.tcl]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] -for_timing
puts "Layout: [file join $build_root final $design.odb] at the $corner corner ($process), wires extracted"
