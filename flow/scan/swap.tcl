# Scan flop swap
# Every plain flop becomes the SDFH or SDFL of the same drive and Vt, with SE
# on scan_en and SI left open for the stitch after global placement. Flops
# with an asynchronous set or reset (the reset synchronizers) have no scan
# twin in ASAP7 and stay as they are.
source $::env(SMU_COMMON_DIR)/util.tcl

# The scan twin has two more pins, which swapMaster refuses, so the flop is
# made again under its own name with its nets.
proc smu_scan_replace {inst twin enable} {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create [smu_block] $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable
  $flop setOrient $orient
  $flop setLocation {*}$location
  if {$status ne "NONE"} { $flop setPlacementStatus $status }
  return $flop
}

proc smu_scan_swap {} {
  set block [smu_block]
  set db [ord::get_db]

  set enable [$block findNet scan_en]
  if {$enable eq "NULL"} {
    smu_fail "scan swap: no scan_en net"
  }

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQx4_} $name] || [regexp {^DFFLQx4_} $name]} {
      smu_fail "scan swap: $name on [$inst getName] has Q and no scan twin, keep it in DONT_USE_CELLS"
    }
    if {[regexp {^DFFASRHQN} $name]} {
      lappend kept [$inst getName]
      continue
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      smu_fail "scan swap: no SDF${edge}x${drive} in Vt $vt"
    }
    smu_scan_replace $inst $twin $enable
    incr swapped
  }

  puts "scan swap: $swapped flops to SDFH/SDFL, [llength $kept] with asynchronous reset kept"
  foreach name $kept {
    puts "  kept $name"
  }
  return $swapped
}

smu_scan_swap
