# Picture of the placed or the routed design, without the supply mesh that would hide it

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(DEF)

set hidden {}
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  # Signal wires on M2 to M7 over the cells, without supplies, fillers, vias
  # and the M7 bands, smaller to keep the file small
  foreach option {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Blockages/Routing} {
    lappend hidden -display_option [list $option false]
  }
  set layers {M1 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8}
  set width 480
} else {
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8}
  set width 640
}
foreach layer $layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $width {*}$hidden $::env(PNG)
