# Cell delay of every hold buffer

set level $::env(HOLD_LEVEL)
set database $::env(HOLD_DATABASE)
set spef $::env(HOLD_SPEF)
set sdc_file $::env(HOLD_SDC)
set delay_file $::env(HOLD_DELAYS)
set tag "hold delays $level"

proc stop {message} {
  puts "$::tag: FAIL: $message"
  exit 1
}

# Check the inputs
# A stage before routing has no SPEF, and is timed on estimated wires when HOLD_SPEF is "estimate".
set inputs [list $database $sdc_file]
if {$spef ne "estimate"} { lappend inputs $spef }
foreach path $::env(HOLD_LIBS) { lappend inputs $path }
foreach path $inputs {
  if {![file readable $path]} { stop "cannot read $path" }
}

# Read the cells and macros at FF, then the routed level
source flow/lib/kit.tcl
foreach lib [concat [corner_libraries FF] $::env(HOLD_LIBS)] { read_liberty $lib }
read_db $database
if {$spef eq "estimate"} {
  set_kit_wire_rc
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# Read the layout's own constraints for the input slews
# Their driving cells name the SS library, which is not read here, so the library is left to the timer.
set stream [open $sdc_file]
set constraints [read $stream]
close $stream
regsub -all -- {-library \S+ } $constraints {} constraints
file mkdir [file dirname $delay_file]
set held_sdc [file rootname $delay_file].sdc
set stream [open $held_sdc w]
puts $stream $constraints
close $stream
read_sdc $held_sdc
puts "$tag: read $database with $spef and $sdc_file"

# Write the min delay of each buffer's arcs
set stream [open $delay_file w]
puts $stream "instance\tmaster\trise_ps\tfall_ps"
set count 0
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set input [get_pins -quiet $name/A]
  set output [get_pins -quiet $name/Y]
  if {[llength $input] != 1 || [llength $output] != 1} { stop "$name has no A and Y pins" }
  set edges [get_timing_edges -from $input -to $output]
  if {[llength $edges] != 1} { stop "$name has [llength $edges] arcs from A to Y" }
  set rise [get_property $edges delay_min_rise]
  set fall [get_property $edges delay_min_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} { stop "$name has no delay" }
  puts $stream [format "%s\t%s\t%.3f\t%.3f" $name [get_property $cell ref_name] $rise $fall]
  incr count
}
close $stream
if {$count == 0} { stop "no hold buffer in $database" }
puts "$tag: wrote $count hold buffers to $delay_file"
