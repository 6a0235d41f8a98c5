# Erinite layout picture

source [file join [file dirname [info script]] settings.tcl]
set stage $::env(LAYOUT_STAGE)

# Read the kit and the stage
read_lef $tech_lef
foreach flavor $threshold_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $ram_master.lef]
read_def [file join $build_root $stage $design.def]

# Draw the stage
save_image -resolution 0.15 [file join $build_root $stage $design.png]
puts "Picture: [file join $build_root $stage $design.png]"
