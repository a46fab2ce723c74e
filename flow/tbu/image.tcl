# Picture of the top at one stage (3_place by default, 6_final once routed)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(SLICE_VIEWS)/tbu_slice.lef
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_def $::env(TOP_DIR)/$stage.def

# Cells and slices, with the M6 and M7 wires once routed, without the lower layers and the mesh
set options {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 3000 {*}$options $::env(TOP_DIR)/$stage.png
