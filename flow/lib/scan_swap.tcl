# Scan flop swap

# Replace every plain flop (DFFHQN*) by the LVT scan flop SDFHx1, which has the same D, CLK and
# QN pins. SE goes to the scan_en port. SI is tied low, a tie cell for every few flops in name
# order, until the chains are stitched. Flops with an asynchronous set or reset (the reset
# synchronizers) are other masters and stay as they are.
set scan_master_name SDFHx1_ASAP7_75t_L
set tie_master_name TIELOx1_ASAP7_75t_L
set tie_fanout 8

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_master_name]
set tie_master [$db findMaster $tie_master_name]
if {$scan_master eq "NULL" || $tie_master eq "NULL"} {
  error "scan_swap.tcl: $scan_master_name or $tie_master_name is not loaded"
}

# Find the scan enable
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan_swap.tcl: port scan_en is missing"
}
set scan_enable [$scan_port getNet]

# Collect plain flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flops [lsort -dictionary -index 0 $flops]

# Swap each flop, keeping its name and nets
set count 0
foreach entry $flops {
  lassign $entry name old
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$old findITerm $pin] getNet]
  }
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable

  # Tie SI low
  if {$count % $tie_fanout == 0} {
    set tie_name [format "scan_tie_low_%d" [expr {$count / $tie_fanout}]]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net [odb::dbNet_create $block $tie_name]
    [$tie findITerm L] connect $tie_net
  }
  [$new findITerm SI] connect $tie_net
  incr count
}

# Count what is left
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} { incr plain }
  if {[string match SDF* $master]} { incr scan }
}
puts "Scan swap: $count flops replaced by $scan_master_name, $scan scan flops, $plain plain flops left"
if {$plain != 0} {
  error "scan_swap.tcl: $plain plain flops left"
}
