# PATCH ROUND
# The fourth pass's sign-off left hold -2.8 ps at FF on 7 endpoints, 40 pins
# over the 320 ps slew limit at SS and 3 clock pins at 63.2 ps at TT against
# 60 ps. Its flow read the same figures within 1 ps on the same wires, so the
# margins below are small.
set patch_round 1
set patch_hold_margin 10
# Slew and capacitance margin, in percent of the limits
set patch_slew_margin 10
# Clock pins above this slew at TT get a larger leaf buffer or clock gate.
set patch_clock_slew_ps 57
set patch_clock_sizes {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
# A pin without an access point stops the detailed router (DRT-1231): its
# net then loses its wire too and the router runs again.
set patch_route_attempts 3
set patch_clock_buffer BUFx4_ASAP7_75t_L
set patch_setup_margin 5
# The patched nets get new global routes, and every net is routed again in
# detail on its guides. A trial that routed only the patched nets (scope
# "changed", with every other net's guides cleared) had 294,808 markers a
# tenth of the way through the router's first pass, against 1,463 for a
# whole route, and was stopped.
set patch_route_scope all
# LONG NETS
# The fifth pass's sign-off left 12 pins over the 320 ps slew limit at SS:
# two scan wires of 200 um that the router took along the die's south edge
# on M2, and ten spine taps of 220 um to the lanes of the east column, which
# also read up to 922 ps at the partitions' pins. Such nets get a repeater
# every 100 um at most, kept clear of the partitions by their halo and half a
# micron.
set patch_slew_limit_ps 320
set patch_repeater_um 100
set patch_repeater_cell BUFx4_ASAP7_75t_R
set patch_repeater_halo 1.5
set patch_detour_ratio 1.25
# EDGE STRIPS
# The sixth pass's sign-off left 2 pins over the 320 ps slew limit at SS:
# two of the scan wires of 200 um from the first channel of the south row to
# the west block, which the router took along the die's south edge on M2,
# below the partitions. M6 has about a quarter of M2's resistance per micron
# in the kit's wire model.
set patch_strip_layer M6
# PORT REGISTER TAPS
# Top registers more than 45 ps from their group's mean get up to four
# BUFx2 delay buffers of their own, or move up to four levels up the tree.
set patch_tap_ports {clk}
set patch_tap_target_ps 45
set patch_tap_delay_cell BUFx2_ASAP7_75t_R
set patch_tap_steps 4
