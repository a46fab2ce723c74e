# After global route: slew of the repairs' last cells, then the guides again

# This stage's hold repair places its cells after its slew repair, and in a rebuild one HB1 that
# drove an SRAM data pin came out at 321.2 ps in sign-off against its own limit of 320 ps. Drivers
# within SLICE_SLEW_MARGIN percent of a limit are sized or buffered here on the global-route wires,
# the moved cells are legalized and their nets routed again, and the guides are written anew for
# the detailed router.
global_route -start_incremental
repair_design -slew_margin $::env(SLICE_SLEW_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -max
report_worst_slack -min
