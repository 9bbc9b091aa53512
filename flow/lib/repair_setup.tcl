# Setup repair after resizing

# Repair setup on the placed netlist before legalization, then join the new cells' supplies
repair_timing_helper -setup
global_connect
