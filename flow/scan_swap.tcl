# ===========================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ===========================================================================

source flow/settings.tcl
set_thread_count $threads

read_libraries
read_db $build/floorplan/$design.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The twins have two more pins, which odb's swapMaster refuses, so each flop
# is built anew under its own name with the same connections. The scan pins
# stay open until the chains are stitched after the first placement.
array set twin $scan_twins
array set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} continue

  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster $twin($master)] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped($master)
}

set report [open $build/scan/scan_swap.rpt w]
foreach master [lsort [array names swapped]] {
  puts $report [format "%-18s -> %-18s %6d" $master $twin($master) $swapped($master)]
}
close $report

write_db  $build/scan/$design.odb
write_def $build/scan/$design.def
