# After global placement

# Stitch the scan chains, then join the supplies of the new cells
set hook_dir [file dirname [info script]]
source $hook_dir/scan_stitch.tcl
source $hook_dir/connect_supplies.tcl
