# Before the clock tree
# The tree builder would put the SRAMs on a tree of their own and clock them
# well ahead of the registers, so their clock pins come off here and go on a
# leaf of the register tree afterwards. Hardened blocks named in
# SMU_EARLY_BLOCKS come off too: they get a branch of their own from the clock
# port after the tree, because the tree builder balanced the top's registers
# behind their whole insertion delay and made the top's tree about 1 ns deep.
source $::env(SMU_COMMON_DIR)/util.tcl
source $::env(SMU_COMMON_DIR)/rc.tcl

set ::smu_macro_clocks {}
foreach inst [[smu_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {![string match {fake*} [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {clk wclk rclk}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    # registers on the same net before the tree, to pick a leaf from later
    set peers {}
    foreach other [$net getITerms] {
      if {[string match {SDF*} [[[$other getInst] getMaster] getName]] ||
          [string match {DFF*} [[[$other getInst] getMaster] getName]]} {
        lappend peers [[$other getInst] getName]
      }
    }
    if {[llength $peers] == 0} { continue }
    lappend ::smu_macro_clocks [list [$inst getName] [$mterm getName] $peers]
    $iterm disconnect
  }
}
puts "pre cts: [llength $::smu_macro_clocks] macro clock pins held off the tree"

set ::smu_early_clocks {}
if {[info exists ::env(SMU_EARLY_BLOCKS)]} {
  foreach inst [[smu_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SMU_EARLY_BLOCKS)} { continue }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} { smu_fail "pre cts: [$inst getName]/clk is not connected" }
    lappend ::smu_early_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "pre cts: [llength $::smu_early_clocks] block clock pins held for an early branch"
}
