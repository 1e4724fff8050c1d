# Setup repair at placement
# The stock flow repairs only slew and load here and leaves setup to the tree stage. We repair setup
# now, on ideal clocks, so the placed database is the one we judge. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
