# PATCH ROUND
# The partition signs off without one: its routed database passes through.
set patch_round 0
