# Before global routing: the clock nets' non-default rules come off
# FastRoute stopped in the repair after global routing with GRT-0228 (an edge
# usage of 65535 near the clock port) on run T9, whose clock nets near the
# port carry double-spacing rules. Without the rules it routes.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre global route: non-default rules taken off $cleared nets"
