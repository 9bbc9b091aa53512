# Port register clock tree

# Registers on port paths must see their clock near the mean arrival of all registers, since
# the port budgets count from that mean. The tree builder leaves those at the block's edges
# late. They are taken off the clock before the tree is built, get a tree of their own after
# it, and a chain of buffers ahead of that tree brings their mean to the others' mean.

proc port_tree_is_register {inst} {
  if {[$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[[$inst getMaster] getType] ne "BLOCK"}]
}

proc port_tree_skipped {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the registers that a port reaches through logic, in either direction
proc port_tree_registers {block skip} {
  set registers {}
  foreach direction {INPUT OUTPUT} {
    set queue {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [port_tree_skipped [$bterm getName] $skip]} continue
      if {[$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
    set visited {}
    while {[llength $queue] > 0} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        if {[port_tree_is_register $inst]} {
          dict set registers [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} continue
          if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend queue $next
          }
        }
      }
    }
  }
  return $registers
}

# Take the port registers off their clock net
proc port_tree_detach {} {
  set block [ord::get_db_block]
  set ::port_tree_registers {}
  set ::port_tree_root ""
  set skipped 0
  dict for {name inst} [port_tree_registers $block [env_var_or_empty FLOW_PORT_TREE_SKIP]] {
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      incr skipped
      continue
    }
    if {$::port_tree_root eq ""} {
      set ::port_tree_root [$net getName]
    } elseif {$::port_tree_root ne [$net getName]} {
      error "port_clock_tree.tcl: port registers on $::port_tree_root and [$net getName]"
    }
    $clock disconnect
    lappend ::port_tree_registers $name
  }
  if {[llength $::port_tree_registers] == 0} {
    error "port_clock_tree.tcl: no port register hangs on a clock port's net"
  }
  puts "port_clock_tree: [llength $::port_tree_registers] port registers taken off $::port_tree_root,\
    $skipped behind clock gates left on the tree"
}

proc port_tree_mean {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

# Build the port registers' own tree and delay it to the mean of the rest
proc port_tree_attach {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set root [$block findNet $::port_tree_root]

  # Group the registers by 30 um tiles, at most twelve to a leaf buffer at their centroid
  set tile [expr {30 * [$block getDbUnitsPerMicron]}]
  set tiles {}
  foreach name $::port_tree_registers {
    lassign [[$block findInst $name] getLocation] x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $name
  }
  set leaves {}
  dict for {key names} $tiles {
    for {set first 0} {$first < [llength $names]} {incr first 12} {
      lappend leaves [lrange $names $first [expr {$first + 11}]]
    }
  }

  # Place a leaf buffer at each group's centroid
  set placed {}
  set index 0
  foreach names $leaves {
    set leaf_x 0
    set leaf_y 0
    foreach name $names {
      lassign [[$block findInst $name] getLocation] x y
      incr leaf_x $x
      incr leaf_y $y
    }
    set leaf_x [expr {$leaf_x / [llength $names]}]
    set leaf_y [expr {$leaf_y / [llength $names]}]
    set leaf [odb::dbInst_create $block $master clkbuf_port_leaf_$index]
    $leaf setSourceType TIMING
    $leaf setLocation $leaf_x $leaf_y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_port_leaf_$index]
    [$leaf findITerm Y] connect $leaf_net
    foreach name $names {
      [[$block findInst $name] findITerm CLK] connect $leaf_net
    }
    dict lappend placed [list [expr {$leaf_x / (2 * $tile)}] [expr {$leaf_y / (2 * $tile)}]] [list $leaf $leaf_x $leaf_y]
    incr index
  }

  # Drive up to four nearby leaves from a branch buffer, and the branches from the trunk
  set trunk_net [odb::dbNet_create $block clk_port]
  set branches 0
  set sum_x 0
  set sum_y 0
  dict for {key entries} $placed {
    for {set first 0} {$first < [llength $entries]} {incr first 4} {
      set group [lrange $entries $first [expr {$first + 3}]]
      set branch_x 0
      set branch_y 0
      foreach entry $group {
        incr branch_x [lindex $entry 1]
        incr branch_y [lindex $entry 2]
      }
      set branch_x [expr {$branch_x / [llength $group]}]
      set branch_y [expr {$branch_y / [llength $group]}]
      set branch [odb::dbInst_create $block $master clkbuf_port_branch_$branches]
      $branch setSourceType TIMING
      $branch setLocation $branch_x $branch_y
      $branch setPlacementStatus PLACED
      set branch_net [odb::dbNet_create $block clknet_port_branch_$branches]
      [$branch findITerm Y] connect $branch_net
      [$branch findITerm A] connect $trunk_net
      foreach entry $group {
        [[lindex $entry 0] findITerm A] connect $branch_net
      }
      incr sum_x $branch_x
      incr sum_y $branch_y
      incr branches
    }
  }
  set x [expr {$sum_x / $branches}]
  set y [expr {$sum_y / $branches}]
  set trunk_master [[ord::get_db] findMaster $::env(FLOW_PORT_TREE_TRUNK)]
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_port_trunk]
  $buffer setSourceType TIMING
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $trunk_net
  [$buffer findITerm A] connect $root
  puts "port_clock_tree: [llength $::port_tree_registers] port registers on $index leaf buffers and $branches branches"

  # Measure the other registers' mean arrival
  estimate_parasitics -placement
  set port_set {}
  foreach name $::port_tree_registers {
    dict set port_set $name 1
  }
  set others {}
  foreach inst [$block getInsts] {
    if {![port_tree_is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    if {![dict exists $port_set [$inst getName]]} {
      lappend others [$inst getName]
    }
  }
  set target [port_tree_mean $others]

  # Add buffers ahead of the root until the port registers' mean reaches the target
  set stages 0
  set port_mean [port_tree_mean $::port_tree_registers]
  puts [format "port_clock_tree: others' mean %.1f ps, port registers' mean %.1f ps" $target $port_mean]
  while {$port_mean < $target} {
    set input [$buffer findITerm A]
    set delay [odb::dbInst_create $block $master clkbuf_port_delay_$stages]
    $delay setSourceType TIMING
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clk_port_delay_$stages]
    $delayed setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $root
    [$delay findITerm Y] connect $delayed
    $input connect $delayed
    set buffer $delay
    incr stages
    estimate_parasitics -placement
    set previous $port_mean
    set port_mean [port_tree_mean $::port_tree_registers]
    if {$port_mean - $target > $target - $previous} {
      # Undo the last stage when it overshoots further than the shortfall before it
      $input disconnect
      $input connect $root
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      incr stages -1
      estimate_parasitics -placement
      set port_mean [port_tree_mean $::port_tree_registers]
      break
    }
    if {$stages > 12} {
      error "port_clock_tree.tcl: twelve delay stages did not reach the mean"
    }
  }

  # Feed a branch that lags the target by more than 25 ps from ahead of the trunk buffer
  set trunk [$block findInst clkbuf_port_trunk]
  set feed [[$trunk findITerm A] getNet]
  set moved 0
  for {set index 0} {$index < $branches} {incr index} {
    set branch [$block findInst clkbuf_port_branch_$index]
    set names {}
    foreach leaf_term [[[$branch findITerm Y] getNet] getITerms] {
      if {![$leaf_term isInputSignal]} continue
      foreach sink [[[[$leaf_term getInst] findITerm Y] getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend names [[$sink getInst] getName]
        }
      }
    }
    if {[port_tree_mean $names] - $target > 25} {
      set input [$branch findITerm A]
      $input disconnect
      $input connect $feed
      incr moved
    }
  }
  if {$moved > 0} {
    estimate_parasitics -placement
  }
  puts "port_clock_tree: $moved late branches fed ahead of the trunk buffer"

  # Report the spread
  set early 1e9
  set late -1e9
  foreach name $::port_tree_registers {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set early [expr {min($early, $arrival - $target)}]
    set late [expr {max($late, $arrival - $target)}]
  }
  puts [format "port_clock_tree: %d delay stages; port registers %+.1f to %+.1f ps from the others' mean of %.1f ps" \
    $stages $early $late $target]
}
