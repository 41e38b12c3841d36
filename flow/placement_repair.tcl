# Setup repair after placement

# Repair setup before legalization
# The stock flow repairs setup only after the clock tree. Repairing on the placed
# netlist as well lets the trial placement be judged against the period, and gives
# the tree stage fewer paths to mend.
repair_timing -setup -setup_margin 0 -repair_tns 100 \
  -sequence unbuffer,sizeup,swap,vt_swap,buffer

# Report what remains
report_worst_slack -max
report_tns
