read_db $::env(STAGE_DIR)/$::env(STAGE_IN)
set stem $::env(HANDOFF_DIR)/$::env(LEVEL)

# the netlist for LVS carries the supply connections of every cell and macro;
# fill cells hold no devices and stay out of both netlists
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) ${stem}_power.v
write_verilog -remove_cells $::env(FILL_CELLS) $stem.v
