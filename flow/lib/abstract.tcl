# Abstract of a block for one corner

# Write each corner in a session of its own: with several corners loaded, every view got the
# slow corner's clock-to-output. The SDC is read without set_driving_cell, which
# write_timing_model would otherwise count into every arc.
foreach name {FLOW_ABSTRACT_CORNER FLOW_ABSTRACT_ODB FLOW_ABSTRACT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "abstract.tcl: $name is not set"
  }
}
set corner $::env(FLOW_ABSTRACT_CORNER)
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $libraries $corner]} {
  error "abstract.tcl: corner $corner is not one of [dict keys $libraries]"
}

# Read the corner's libraries and the block
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach library [concat $::env([dict get $libraries $corner]) [env_var_or_empty ADDITIONAL_LIBS]] {
  read_liberty $library
}
read_db $::env(FLOW_ABSTRACT_ODB)

# Time a routed block with its built tree and its extracted parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [env_var_or_empty FLOW_ABSTRACT_SPEF]
  if {$spef eq "" || ![file exists $spef]} {
    error "abstract.tcl: $::env(FLOW_ABSTRACT_ODB) is routed, but FLOW_ABSTRACT_SPEF ($spef) is missing"
  }
  read_spef $spef
  set ::clock_tree_built 1
}
puts "abstract: $::env(FLOW_ABSTRACT_ODB), [expr {$routed ? "routed, parasitics from $spef" : "placed, estimated parasitics"}]"

# Read constraints without driving cells
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
foreach sdc $::env(FLOW_ABSTRACT_SDC) {
  read_sdc $sdc
}
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

if {!$routed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the views
set design $::env(DESIGN_NAME)
set suffix [string tolower $corner]
write_timing_model -library_name ${design}_$suffix -cell_name $design $::env(RESULTS_DIR)/${design}_$suffix.lib
puts "Liberty: $::env(RESULTS_DIR)/${design}_$suffix.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
  puts "LEF: $::env(RESULTS_DIR)/$design.lef"
}
