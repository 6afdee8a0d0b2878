set block $::env(BLOCK)
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
read_db $build/6_final.odb

# Every cell, fill, taps and decaps included, for a netlist-to-layout
# comparison; the power-aware one with each cell's supply pins.
file mkdir $handoff
write_verilog $handoff/${block}_physical.v
write_verilog -include_pwr_gnd $handoff/${block}_pg.v
