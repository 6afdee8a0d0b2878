# HOLD TRIM
# The partition signs off without one: its routed database passes through.
set trim_round 0
