# HOLD TRIM
# After the patch round the flow read hold -1.8 ps at FF on 2 endpoints, from
# west_rst_n into u_repack, where the sign-off's wires read within about
# 0.5 ps of the flow's.
set trim_round 1
set trim_hold_margin_ps 3
set trim_setup_floor_ps 10
