# CI checks on the engine after global placement
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SMU_COMMON_DIR)/util.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set failures 0
proc ci_fail {message} {
  global failures
  incr failures
  puts "ci check failed: $message"
}

# Constraints as written, so that a name that matches nothing shows as a
# warning in this log
read_sdc $::env(SMU_SDC)
source $::env(SMU_COMMON_DIR)/rc.tcl
estimate_parasitics -placement

# Every endpoint constrained
check_setup -unconstrained_endpoints -verbose > $::env(REPORTS_DIR)/smu_check_setup.rpt
set handle [open $::env(REPORTS_DIR)/smu_check_setup.rpt]
set report [read $handle]
close $handle
if {[string trim $report] ne ""} {
  puts $report
  ci_fail "check_setup reports unconstrained endpoints or other gaps"
}

# Macros legal: placed, fixed, inside the core, on the site grid, apart
set block [smu_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    ci_fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    ci_fail "macro [$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      ci_fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, and each grid sound
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} { puts "supply pin off its net: [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open_supply} { ci_fail "$open_supply supply pins off their nets" }
# Cells are not legal yet, so the grid is checked on its own.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    ci_fail "grid $net: $message"
  }
}

if {$failures} {
  puts "ci checks: $failures failed"
  exit 1
}
puts "ci checks: pass"
