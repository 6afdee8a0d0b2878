# ECO ROUNDS
# A round repairs setup and hold on the extracted wires and then routes the
# whole block again on its guides. A trial round on the second pass's routed
# top, with margins of 0 and 15 ps, took hold from -10.8 to -3.7 ps at FF and
# setup from -19.1 to -21.2 ps at SS (one path each), since routing again
# moves slacks by up to 20 ps. This round keeps 20 ps of setup and 15 ps of
# hold: with 20 ps, 3,120 endpoints took 3,058 new or resized cells on the
# fourth pass's routed top. Each entry
# of eco_scripts is a script under eco/ that edits the routed database in a
# round.
set eco_round 1
set eco_setup_margin 20
set eco_hold_margin 15
set eco_scripts {}

# Buffer removal crashed repair_timing (signal 11 in UnbufferMove) on the
# routed top of the build with the views' pin slew limit, so the round only
# resizes, swaps and adds cells.
set eco_repair_options {-skip_buffer_removal}

# Clock pins above 70 ps at SS get a larger leaf buffer or clock gate: the
# limit is 60 ps at TT, where the third pass missed it on three pins.
set eco_clock_slew_ps 70
set eco_clock_sizes {
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
