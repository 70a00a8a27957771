# The stock flow repairs setup before placement, where the unbuffered scan_en fanout holds the worst slack and no
# other path gets worked on, and then not again until after the tree. Setup is repaired here on placed wires
# instead, which is also where critical cells move to SLVT, since synthesis maps to LVT and RVT only.
estimate_parasitics -placement

# SETUP_SLACK_MARGIN is not passed to this stage
repair_timing_helper -setup -setup_margin 10
