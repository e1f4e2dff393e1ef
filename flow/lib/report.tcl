# Stage reports

# Count standard cells by threshold flavour
proc report_flavour_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr cells
    }
  }
  puts [format "cells: %d logic and register cells, LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]]
}

# Count placed cells, taps and macros, and the utilization over the core
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [dict create CORE 0.0 WELLTAP 0.0 BLOCK 0.0]
  set count [dict create CORE 0 WELLTAP 0 BLOCK 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getType]
    if {$kind eq "CORE_WELLTAP" || $kind eq "ENDCAP" || [string match ENDCAP* $kind]} { set kind WELLTAP }
    if {![dict exists $area $kind]} continue
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $kind
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used [expr {[dict get $area CORE] + [dict get $area WELLTAP] + [dict get $area BLOCK]}]
  puts [format "utilization: %.1f%% of %.0f um2 (cells %d, %.0f um2; taps %d, %.0f um2; macros %d, %.0f um2)" \
    [expr {100.0 * $used / $core_area}] $core_area \
    [dict get $count CORE] [dict get $area CORE] [dict get $count WELLTAP] [dict get $area WELLTAP] \
    [dict get $count BLOCK] [dict get $area BLOCK]]
}

# Write timing and size reports of a stage
proc report_stage {name} {
  set folder [file join $::block_dir reports]
  file mkdir $folder
  report_utilization
  report_flavour_mix
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  if {[llength $::corners] > 1} {
    foreach corner [string tolower $::corners] {
      puts "timing at $corner"
      report_check_types -scenes $corner -max_delay -min_delay -digits 1
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > [file join $folder $name.paths.rpt]
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 \
    > [file join $folder $name.ends.rpt]
  puts "flow: reports in $folder/$name.*.rpt"
}
