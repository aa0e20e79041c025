# followpins joined straight up to the TopMetal1 straps, which are the
# partition's supply pins. Metal5 straps in the core grid stopped pdngen
# (PDN-0179), because no via stack from Metal1 fits within 10 um of them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 50.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the page buffers' supply pins run upright on Metal4, so Metal5 straps cross
# them, close enough that both the periphery and the array band are hit
define_pdn_grid -name page -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid page -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid page -layers {Metal4 Metal5}
add_pdn_connect -grid page -layers {Metal5 TopMetal1}
