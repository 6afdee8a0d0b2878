# HOLD TRIM
# After the patch round the flow read hold -1.8 ps at FF on 2 endpoints, from
# west_rst_n into u_repack, where the sign-off's wires read within about
# 0.5 ps of the flow's.
set trim_round 1
set trim_hold_margin_ps 3
set trim_setup_floor_ps 10

# CLOCK BALANCE
# Each partition's port registers and the top's registers that meet them are
# held within 5% of the period or 30 ps of their common mean at SS and FF.
# The plan keeps 8 ps of the top's registers' limit for the difference
# between these wires and the sign-off's, and 10 ps of the partitions' for
# their own spread about their mean: the port registers that meet the top's
# lie within 9.5 ps of it at SS and 12.4 ps at FF in flat timing.
set trim_balance_ports {clk tck}
set trim_balance_floor_ps 30
set trim_balance_fraction 0.05
set trim_balance_margin_ps 8
set trim_balance_spread_ps 12
