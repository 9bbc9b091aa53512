# Core clock trunk, H-tree and column taps

# Estimate clock wires on M6, where the trunk and the H-tree run
set_wire_rc -clock -layer M6

set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set branch_cell BUFx10_ASAP7_75t_L
set trunk_step 70.0

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find an instance by its flat or hierarchical name
proc top_find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock_tree.tcl: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc top_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc top_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc top_is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc top_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect the registers that drive a partition input or take a partition output through
# repeaters alone
proc top_boundary_registers {partition} {
  set found {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isInputSignal]} {
      while {1} {
        set driver [top_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[top_is_register $inst]} {
          lappend found $inst
          break
        }
        if {![top_is_repeater $inst]} break
        set net [[$inst findITerm A] getNet]
      }
    } else {
      set queue [list $net]
      while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[top_is_repeater $inst]} {
            lappend queue [[$inst findITerm Y] getNet]
          } elseif {[top_is_register $inst] && [[$load getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Find the core clock at the mux output
set mux [top_find_inst {^u_core_clk_mux[./]u_clock_select$}]
set core_net [[$mux findITerm Y] getNet]
lassign [[$mux findITerm Y] getAvgXY] found mux_x mux_y
set mux_x [expr {double($mux_x) / $micron}]
puts "clock_tree: core clock [$core_net getName] from [$mux getName], [llength [$core_net getITerms]] pins"

# Derive the band centre line and one tap per column under the partitions' clk pins
set partition_height [expr {double([[[$block findInst u_stream0] getMaster] getHeight]) / $micron}]
lassign [[odb::dbStringProperty_find $block flow_partition_rows] getValue] north_y south_y
set band_y [expr {($south_y + $partition_height + $north_y) / 2}]
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
  set sum 0
  foreach index [list $column [expr {$column + 4}]] {
    lassign [[[$block findInst u_stream$index] findITerm clk] getAvgXY] found x y
    set sum [expr {$sum + double($x) / $micron}]
  }
  lappend tap_x [expr {$sum / 2}]
}
set root_x [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2}]
set half_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]

# Sort the sinks: partition clk pins and boundary registers by column, the rest to the centre
set column_of [dict create]
set shared 0
for {set index 0} {$index < 8} {incr index} {
  foreach inst [top_boundary_registers [$block findInst u_stream$index]] {
    set column [expr {$index % 4}]
    if {[dict exists $column_of [$inst getName]] && [dict get $column_of [$inst getName]] != $column} {
      dict set column_of [$inst getName] centre
      incr shared
    } else {
      dict set column_of [$inst getName] $column
    }
  }
}
for {set column 0} {$column < 4} {incr column} {
  set partition_pins($column) {}
  set band_pins($column) {}
}
set centre_pins {}

foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "fte_stream"} {
    regexp {([0-7])$} $name -> index
    lappend partition_pins([expr {$index % 4}]) [top_pin_name $iterm]
  } elseif {[dict exists $column_of $name] && [dict get $column_of $name] ne "centre"} {
    lappend band_pins([dict get $column_of $name]) [top_pin_name $iterm]
  } else {
    lappend centre_pins [top_pin_name $iterm]
  }
}
for {set column 0} {$column < 4} {incr column} {
  puts [format "clock_tree: column %d tap at x %.2f um: %d partition pins, %d band registers" $column \
    [lindex $tap_x $column] [llength $partition_pins($column)] [llength $band_pins($column)]]
  if {[llength $partition_pins($column)] != 2 || [llength $band_pins($column)] == 0} {
    error "clock_tree.tcl: column $column needs two partition clk pins and its band registers"
  }
}
puts "clock_tree: [llength $centre_pins] centre registers, $shared boundary registers shared by columns"

# Lay the trunk along the band centre line from the mux to the root at the band centre.
# Every insert_buffer without load pins takes all loads of the net, so each stage hands the
# whole tree on to the next one.
set stages [expr {max(1, int(ceil(($root_x - $mux_x) / $trunk_step)))}]
set net $core_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  if {$stage == 0} {
    set x [expr {$mux_x + 3.0}]
  } else {
    set x [expr {$mux_x + ($root_x - $mux_x) * $stage / $stages}]
  }
  set name core_clk_trunk${stage}_
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell -net [$net getName] \
    -location [list $x $band_y] -buffer_name $name -net_name $name]]
  set net [[$buffer findITerm Y] getNet]
}
set root_net $net
puts "clock_tree: trunk of [expr {$stages + 1}] $trunk_cell to x $root_x um, root net [$root_net getName]"

# Hang the other registers on the tap of the nearest column too, one centre branch a column:
# a single tree over the whole band spread its registers by 100 ps and more
for {set column 0} {$column < 4} {incr column} {
  set centre_group($column) {}
}
foreach pin $centre_pins {
  lassign [[[sta::sta_to_db_pin [sta::find_pin $pin]] getInst] getLocation] x y
  set x [expr {double($x) / $micron}]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} {
      set nearest $column
    }
  }
  lappend centre_group($nearest) $pin
}

# Split the root into the two halves of the H-tree
proc top_branch {net cell name x y pins} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] \
    -load_pins [lmap pin $pins {sta::find_pin $pin}] -location [list $x $y] -buffer_name $name -net_name $name]]
  set ::top_last_buffer $buffer
  return [[$buffer findITerm Y] getNet]
}
set half_nets [list \
  [top_branch $root_net $tap_cell core_clk_west_ [lindex $half_x 0] $band_y \
    [concat $partition_pins(0) $band_pins(0) $centre_group(0) $partition_pins(1) $band_pins(1) $centre_group(1)]] \
  [top_branch $root_net $tap_cell core_clk_east_ [lindex $half_x 1] $band_y \
    [concat $partition_pins(2) $band_pins(2) $centre_group(2) $partition_pins(3) $band_pins(3) $centre_group(3)]]]

# Give each column its tap, which drives both partitions' clk pins and the band branch
set ::top_branch_nets {}
set ::top_band_buffers {}
set ::top_centre_buffers {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $tap_x $column]
  set tap_net [top_branch [lindex $half_nets [expr {$column / 2}]] $tap_cell core_clk_tap${column}_ $x $band_y \
    [concat $partition_pins($column) $band_pins($column) $centre_group($column)]]
  lappend ::top_branch_nets [top_branch $tap_net $branch_cell core_clk_band${column}_ $x [expr {$band_y - 2.0}] \
    $band_pins($column)]
  lappend ::top_band_buffers $::top_last_buffer
  lappend ::top_branch_nets [top_branch $tap_net $branch_cell core_clk_centre${column}_ $x [expr {$band_y + 2.0}] \
    $centre_group($column)]
  lappend ::top_centre_buffers $::top_last_buffer
  puts "clock_tree: column $column centre branch [llength $centre_group($column)] registers"
}

# Keep the sinks of each branch for the balance after the tree is built
array set ::top_band_pins [array get band_pins]
array set ::top_centre_pins [array get centre_group]

# Buffer scan_clk from its west pin to the fabric clock mux along the band centre line, from
# the mux end back towards the pin
set fabric_mux [top_find_inst {^u_fabric_clk_mux[./]u_clock_select$}]
set fabric_net [[$fabric_mux findITerm Y] getNet]
set scan_pin [$fabric_mux findITerm B1]
lassign [$scan_pin getAvgXY] found fabric_x fabric_y
set fabric_x [expr {double($fabric_x) / $micron}]
set scan_net [$scan_pin getNet]
set scan_stages [expr {int(floor(($fabric_x - $mux_x) / $trunk_step))}]
for {set stage 1} {$stage <= $scan_stages} {incr stage} {
  set x [expr {$mux_x + ($fabric_x - $mux_x) * ($scan_stages + 1 - $stage) / ($scan_stages + 1)}]
  set name scan_clk_trunk${stage}_
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $tap_cell -net [$scan_net getName] \
    -load_pins [sta::find_pin [top_pin_name $scan_pin]] -location [list $x [expr {$band_y + 2.0}]] \
    -buffer_name $name -net_name $name]]
  set scan_pin [$buffer findITerm A]
}
puts "clock_tree: scan_clk to [$fabric_mux getName] at x $fabric_x um through $scan_stages buffers"

# Let the tree builder add only the leaf trees: the band and centre branches and the
# fabric clock. Nets it is not given keep the buffers placed above. The branch buffers must
# not be of a type in its list, or it takes their nets as built and skips them (CTS-0105).
# Its long-wire repair stays off: it cloned a branch buffer onto the tap, ahead of the delay
# chain that the balance adds.
set clock_nets [concat [lmap net $::top_branch_nets {$net getName}] [$fabric_net getName]]
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -sink_clustering_enable \
  -buf_list [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L]]
puts "clock_tree: leaf trees on $clock_nets"
