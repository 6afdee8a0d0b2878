# ECO ROUNDS
# A round repairs setup and hold on the extracted wires and then routes the
# whole block again on its guides. A trial round on the second pass's routed
# top, with margins of 0 and 15 ps, took hold from -10.8 to -3.7 ps at FF and
# setup from -19.1 to -21.2 ps at SS (one path each), since routing again
# moves slacks by up to 20 ps, and it costs a detailed route of about 30
# minutes. No round runs in this pass; the margins below are those of the
# next trial. Each entry of eco_scripts is a script under eco/ that edits the
# routed database in a round.
set eco_round 0
set eco_setup_margin 20
set eco_hold_margin 20
set eco_scripts {}
