set block [ord::get_db_block]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]

# followpins joined straight up to the TopMetal1 straps, which are the
# partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 50.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the whole partition, VDD and VSS five rows apart,
# each in the middle of a row. A via stack from a followpin to TopMetal1 is
# refused within about a micron of any Metal5 strap, and a followpin left
# without one stops pdngen (PDN-0179), so no strap may lie over a rail. This
# offset also puts a VDD strap inside the page buffers' periphery band, the
# only place their short VDD! pins can be reached.
set metal5_width 1.2
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width \
    -pitch [expr {10 * $row_height}] -spacing [expr {5 * $row_height - $metal5_width}] \
    -offset [expr {1.5 * $row_height - $metal5_width / 2}]
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# the page buffers' supply pins run upright on Metal4 under those straps
define_pdn_grid -name page -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid page -layers {Metal4 Metal5}
