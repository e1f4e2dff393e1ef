# Time one setup path of the top in one of four readings, to split a slack difference by cause
#
# SPLIT_PARTITION  view: the partitions as their Liberty view of the corner (as the top's sign-off reads them)
#                  flat: the partitions' routed netlist with its SPEF (as the flat-timing check reads them)
# SPLIT_TOP_SPEF   the top's parasitics: the layout's extraction or sign-off's
# SPLIT_FROM, SPLIT_TO  the path's launching and capturing register pins
# The script prints the slack, the data arrival and the clock arrivals at both ends, and writes the path
# with slews and loads to SPLIT_REPORT. It fails when a file is missing or the path is not found.

set reading $::env(SPLIT_PARTITION)
set corner $::env(SPLIT_CORNER)
set top_netlist $::env(SPLIT_TOP_NETLIST)
set top_spef $::env(SPLIT_TOP_SPEF)
set partition_view $::env(SPLIT_PARTITION_VIEW)
set partition_lef $::env(SPLIT_PARTITION_LEF)
set partition_netlist $::env(SPLIT_PARTITION_NETLIST)
set partition_spef $::env(SPLIT_PARTITION_SPEF)
set partition_names $::env(SPLIT_PARTITIONS)
set sdc_file $::env(SPLIT_SDC)
set from_pin $::env(SPLIT_FROM)
set to_pin $::env(SPLIT_TO)
set report_file $::env(SPLIT_REPORT)
set tag "path split $reading [file tail $top_spef]"

proc stop {message} {
  puts "$::tag: FAIL: $message"
  exit 1
}

if {$reading ni {view flat}} { stop "SPLIT_PARTITION is $reading, not view or flat" }
foreach path [list $top_netlist $top_spef $partition_view $partition_lef $partition_netlist $partition_spef $sdc_file] {
  if {![file readable $path]} { stop "cannot read $path" }
}

# Read the cells and macros
source flow/lib/kit.tcl
set libs [corner_libraries $corner]
lappend libs [kit_file lib NLDM fakeram_256x128.lib] [kit_file lib NLDM fakeregfile_128x64.lib]
read_cell_views
read_lef [kit_file lef fakeram_256x128.lef]
read_lef [kit_file lef fakeregfile_128x64.lef]
read_lef $partition_lef
foreach lib $libs { read_liberty $lib }

# Read the netlists in the chosen reading
if {$reading eq "view"} {
  read_liberty $partition_view
  read_verilog $top_netlist
  link_design compositor
  read_spef $top_spef
} else {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design -hier compositor
  read_spef $top_spef
  foreach name $partition_names {
    if {[llength [get_cells -quiet $name/*]] == 0} { stop "compositor holds no cells under $name" }
    read_spef -path $name $partition_spef
  }
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the path
set from [get_pins -quiet $from_pin]
set to [get_pins -quiet $to_pin]
if {[llength $from] != 1 || [llength $to] != 1} { stop "cannot find $from_pin or $to_pin" }
set paths [find_timing_paths -path_delay max -from $from -to $to]
if {[llength $paths] == 0} { stop "no setup path from $from_pin to $to_pin" }
set path [lindex $paths 0]
set slack [get_property $path slack]
set arrival [get_property $path arrival]
set required [get_property $path required]
set launch_clock [get_property $from arrival_max_rise]
set capture_clock [get_property [get_pins [file dirname $to_pin]/CLK] arrival_min_rise]
puts [format "%s: FIGURE slack_ps %.1f arrival_ps %.1f required_ps %.1f launch_clock_ps %.1f capture_clock_early_ps %.1f" \
  $tag $slack $arrival $required $launch_clock $capture_clock]
puts [format "%s: worst setup slack of the whole design %.1f ps" $tag [worst_slack -max]]

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream "Path split, partitions as $reading, corner $corner"
puts $stream "Top parasitics: $top_spef"
puts $stream [format "Slack %.1f ps, data arrival %.1f ps, required %.1f ps" $slack $arrival $required]
close $stream
report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 >> $report_file
puts "$tag: wrote $report_file"
