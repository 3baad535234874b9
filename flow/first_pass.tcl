# FIRST PASS
# Settings for a pass that goes on past an overflowing global route (ALLOW_OVERFLOW=1),
# so that every later stage and check runs: no timing repair on the global route's
# parasitics, whose first round had not ended after 20 minutes, and the detailed route's
# first two rounds (the last round's index is 1), of 20 to 25 minutes each.
set groute_repair 0
set route_iterations_dirty 1
