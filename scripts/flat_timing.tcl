# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_lef $::env(FLAT_PARTITION_LEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set partition_names $::env(FLAT_PARTITIONS)
set sdc_file $::env(FLAT_SDC)
set report_file $::env(FLAT_REPORT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set enable_name $::env(FLAT_SCAN_ENABLE)
set tag "flat timing $mode [string tolower $corner]"

proc stop {message} {
  puts "$::tag: FAIL: $message"
  exit 1
}

# Check the inputs
foreach path [list $top_netlist $top_spef $partition_lef $partition_netlist $partition_spef $sdc_file] {
  if {![file readable $path]} { stop "cannot read $path" }
}

# Read the cells, macros and both netlists
source flow/lib/kit.tcl
set macro_libs [list [kit_file lib NLDM fakeram_256x128.lib] [kit_file lib NLDM fakeregfile_128x64.lib]]
if {[info commands read_lef] ne ""} {
  read_cell_views
  read_lef [kit_file lef fakeram_256x128.lef]
  read_lef [kit_file lef fakeregfile_128x64.lef]
  read_lef $partition_lef
}
foreach lib [concat [corner_libraries $corner] $macro_libs] { read_liberty $lib }
read_verilog $partition_netlist
read_verilog $top_netlist

# Link with the hierarchy kept
# read_spef -path needs the partition instances, which the layout tool's linker drops unless told to keep them.
if {[llength [info commands read_lef]]} {
  link_design -hier $top
} else {
  link_design $top
}
puts "$tag: linked $top from $top_netlist and $partition_netlist"

# Annotate the parasitics of each level
read_spef $top_spef
foreach name $partition_names {
  if {[llength [get_cells -quiet $name/*]] == 0} { stop "$top holds no cells under $name" }
  read_spef -path $name $partition_spef
}
puts "$tag: read $top_spef, and $partition_spef for $partition_names"

# Apply the top's constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Derate the line banks inside the partitions
# The top's constraints derate only its own macros, so the partition's 10% on its typical-only banks is applied here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Find the clock pins of the macros from their Liberty
proc liberty_clock_pins {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {match name} [regexp -all -inline {pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?clock\s*:\s*true} $text] {
    lappend pins $name
  }
  return $pins
}

# Collect the register and macro clock pins of clk
set sinks [all_registers -rise_clock clk -clock_pins]
set register_count [llength $sinks]
set macro_count 0
foreach lib $macro_libs {
  set master [file rootname [file tail $lib]]
  foreach pin_name [liberty_clock_pins $lib] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
      lappend sinks [get_pins [get_full_name $cell]/$pin_name]
      incr macro_count
    }
  }
}
if {$register_count == 0 || $macro_count == 0} { stop "found $register_count register and $macro_count macro clock pins on clk" }
# Count registers without a clock
# Spare flops have their clock pin tied low until an ECO uses them, so they are counted apart.
set clocked [dict create]
foreach pin [all_registers -clock_pins -clock [all_clocks]] { dict set clocked [get_full_name $pin] 1 }
set spare_flops 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $clocked $name]} continue
  if {[string match {*spare_*} $name]} {
    incr spare_flops
  } else {
    incr unclocked
  }
}
puts "$tag: $register_count register and $macro_count macro clock pins on clk, $unclocked registers without a clock, $spare_flops unclocked spare flops set aside"

# Measure setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts [format "%s: worst setup slack %.1f ps (total %.1f), worst hold slack %.1f ps (total %.1f)" \
  $tag $setup $setup_total $hold $hold_total]

# Measure insertion delay and skew at every clock sink
# Insertion is the late arrival of the rising edge. Skew is the spread of the arrivals midway between early and
# late, so that the derates do not count as skew.
set latest {}
set earliest {}
set insertion 0.0
set middles {}
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  set middle [expr {($late + $early) / 2.0}]
  lappend middles [list $middle [get_full_name $pin]]
  if {$late > $insertion} {
    set insertion $late
    set latest [get_full_name $pin]
  }
}
set middles [lsort -real -index 0 $middles]
lassign [lindex $middles 0] first_arrival earliest
lassign [lindex $middles end] last_arrival last_pin
set skew [expr {$last_arrival - $first_arrival}]
puts [format "%s: insertion %.1f ps at %s, skew %.1f ps from %s (%.1f) to %s (%.1f)" \
  $tag $insertion $latest $skew $earliest $first_arrival $last_pin $last_arrival]

# Measure the scan enable against each clock
# The port is budgeted against every clock, and its paths to the other clock's registers fall under the bound
# between the clocks, so the worst setup and hold path is taken for each launching clock and each edge. The
# fall ends shift ahead of the capture edge, and the rise starts it again.
set scan_rows {}
set scan_missing {}
set scan_setup ""
set scan_hold ""
if {$enable_name ne ""} {
  set port [get_ports -quiet $enable_name]
  if {![llength $port]} { stop "$top has no port $enable_name" }
  set first_loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {![llength $first_loads]} { stop "$enable_name drives no pin" }
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach edge {fall rise} {
      foreach {min_max check} {max setup min hold} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_through $first_loads -path_delay $min_max \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          lappend scan_missing "$check on the $edge from $clock"
          continue
        }
        set end [lindex $ends 0]
        set slack [sta::time_sta_ui [$end slack]]
        set capture [expr {[$end target_clk] eq "NULL" ? "none" : [get_full_name [$end target_clk]]}]
        set bound [expr {[$end is_path_delay] ? "max_delay" : "period"}]
        lappend scan_rows [list $clock $edge $check $slack $capture $bound \
          [sta::time_sta_ui [$end data_arrival_time]] [get_full_name [$end pin]]]
        if {$check eq "setup" && ($scan_setup eq "" || $slack < $scan_setup)} { set scan_setup $slack }
        if {$check eq "hold" && ($scan_hold eq "" || $slack < $scan_hold)} { set scan_hold $slack }
      }
    }
  }
  foreach row $scan_rows {
    puts [format "%s: %s %s of %s from %s: slack %.1f ps at %s (%s, %s)" $tag $enable_name [lindex $row 2] \
      [lindex $row 1] [lindex $row 0] [lindex $row 3] [lindex $row 7] [lindex $row 4] [lindex $row 5]]
  }
}

# Write the paths and the clock sinks
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream "Flat timing of $top, mode $mode, corner $corner"
puts $stream "Netlists: $top_netlist, $partition_netlist"
puts $stream "Parasitics: $top_spef, and $partition_spef for $partition_names"
puts $stream [format "Setup: worst %.1f ps, total %.1f ps" $setup $setup_total]
puts $stream [format "Hold: worst %.1f ps, total %.1f ps" $hold $hold_total]
puts $stream [format "Insertion delay: %.1f ps at %s (limit %s)" $insertion $latest $insertion_limit]
puts $stream [format "Skew: %.1f ps (limit %s) over %d register and %d macro clock pins" \
  $skew $skew_limit $register_count $macro_count]
puts $stream "Registers without a clock: $unclocked"
if {$enable_name ne ""} {
  puts $stream "\nScan enable $enable_name: worst path for each launching clock, edge and check (ps)"
  puts $stream [format "  %-6s %-5s %-6s %9s  %-7s %-10s %9s  %s" launch edge check slack capture bound arrival endpoint]
  foreach row $scan_rows {
    puts $stream [format "  %-6s %-5s %-6s %9.1f  %-7s %-10s %9.1f  %s" {*}$row]
  }
  foreach missing $scan_missing { puts $stream "  no path: $missing" }
}
puts $stream "\nEarliest and latest clock sinks (arrival midway between early and late, ps)"
foreach entry [concat [lrange $middles 0 9] [lrange $middles end-9 end]] {
  puts $stream [format "  %9.1f  %s" {*}$entry]
}
close $stream
report_checks -path_delay max -group_path_count 10 -digits 1 -format end >> $report_file
report_checks -path_delay max -digits 1 -fields {slew cap} >> $report_file
report_checks -path_delay min -group_path_count 10 -digits 1 -format end >> $report_file
report_checks -path_delay min -digits 1 -fields {slew cap} >> $report_file
if {$enable_name ne ""} {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach edge {fall rise} {
      report_checks -from [get_clocks $clock] -${edge}_through $first_loads -path_delay max -digits 1 \
        -fields {slew cap fanout} >> $report_file
    }
    report_checks -from [get_clocks $clock] -through $first_loads -path_delay min -digits 1 >> $report_file
  }
}
puts "$tag: wrote $report_file"

# Judge the figures
puts [format "%s: FIGURE setup_ps %.1f hold_ps %.1f insertion_ps %.1f skew_ps %.1f" $tag $setup $hold $insertion $skew]
set misses {}
if {$scan_setup ne "" && $scan_hold ne ""} {
  puts [format "%s: FIGURE scan_enable_setup_ps %.1f scan_enable_hold_ps %.1f" $tag $scan_setup $scan_hold]
}
if {$scan_setup ne "" && $scan_setup < 0} { lappend misses [format "%s setup slack %.1f ps" $enable_name $scan_setup] }
if {$scan_hold ne "" && $scan_hold < 0} { lappend misses [format "%s hold slack %.1f ps" $enable_name $scan_hold] }
foreach missing $scan_missing { lappend misses "no $enable_name path for $missing" }
if {$setup < 0} { lappend misses [format "setup slack %.1f ps" $setup] }
if {$hold < 0} { lappend misses [format "hold slack %.1f ps" $hold] }
if {$insertion > $insertion_limit} { lappend misses [format "insertion delay %.1f ps over %s" $insertion $insertion_limit] }
if {$skew > $skew_limit} { lappend misses [format "skew %.1f ps over %s" $skew $skew_limit] }
if {$unclocked > 0} { lappend misses "$unclocked registers without a clock" }
if {[llength $misses]} { stop [join $misses ", "] }
puts "$tag: PASS"
