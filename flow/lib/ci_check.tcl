# CI checks of a placed block in one mode

foreach name {FLOW_CHECK_ODB FLOW_CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ci_check: FAIL, $name is not set"
    exit 1
  }
}
set failures 0
proc report_check {name passed detail} {
  global failures
  if {$passed} {
    puts "ci_check: PASS $name $detail"
  } else {
    puts "ci_check: FAIL $name $detail"
    incr failures
  }
}

# Read the design and the mode's constraints, keeping every message
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_CHECK_ODB)
set sdc $::env(FLOW_CHECK_SDC)
utl::redirectStringBegin
set status [catch {read_sdc $sdc} message]
set sdc_text [utl::redirectStringEnd]
puts -nonewline $sdc_text
report_check "sdc-read" [expr {$status == 0}] "$sdc $message"

# Fail on every constraint that names nothing
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*} $sdc_text]
report_check "sdc-matches" [expr {$unmatched == 0}] "$unmatched warnings while reading $sdc"

# Fail on unconstrained endpoints, unclocked registers and the other setup checks
utl::redirectStringBegin
check_setup -verbose
set setup_text [utl::redirectStringEnd]
puts -nonewline $setup_text
set setup_warnings [regexp -all -line {^(Warning|\[WARNING).*} $setup_text]
report_check "check-setup" [expr {$setup_warnings == 0}] "$setup_warnings warnings from check_setup"

# Check that every supply pin is on its net
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
report_check "supply-pins" [expr {$floating == 0}] "$floating supply pins off their net"

# Check that each supply net reaches every instance through the grid. The cells of a global
# placement are off their rows, so they are legalized first, in this session only.
set status [catch {detailed_placement} message]
report_check "legalize" [expr {$status == 0}] $message
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set status [catch {check_power_grid -net [$net getName]} message]
  report_check "grid-[$net getName]" [expr {$status == 0}] $message
}

if {$failures > 0} {
  puts "ci_check: $failures checks failed"
  exit 1
}
puts "ci_check: all checks passed"
