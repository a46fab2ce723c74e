# Slice abstract and timing view for one corner, from the slice's placed database

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(SLICE_VIEWS)
set corner $::env(VIEW_CORNER)
file mkdir $views

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# One corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DB)

# The constraints come without set_driving_cell, which would otherwise count the port driver
# into every arc of the model.
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name tbu_slice_$corner -cell_name tbu_slice $views/tbu_slice_$corner.lib
source flow/tbu_slice/clock_mean.tcl
write_clock_mean $views/tbu_slice_$corner.clock $corner

# Abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tbu_slice.lef
}
