# Before the clock tree
# The tree builder would put the SRAMs on a tree of their own and clock them
# well ahead of the registers, so their clock pins come off here and go on a
# leaf of the register tree afterwards. Hardened engines stay on the tree,
# which then allows for the insertion delay that their Liberty view gives.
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
