# ECO ROUNDS
# The partition meets hold at sign-off with the route stage's margin, so no
# round runs. Each entry of eco_scripts is a script under eco/ that edits the
# routed database in a round.
set eco_round 0
set eco_setup_margin 0
set eco_hold_margin 10
set eco_scripts {}
