# Setup repair on the legal placement, then legalize again

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_vt_swap -skip_crit_vt_swap

detailed_placement
optimize_mirroring
estimate_parasitics -placement
