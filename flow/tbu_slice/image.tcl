# Picture of the slice at one stage (3_place by default, 6_final once routed)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
set stage 3_place
if {[info exists ::env(SLICE_STAGE)]} {
  set stage $::env(SLICE_STAGE)
}
read_def $::env(SLICE_DIR)/$stage.def

# Cells and SRAMs over the M5 straps, without the rails and the lower wires
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1400 {*}$options $::env(SLICE_DIR)/$stage.png
