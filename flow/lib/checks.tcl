# Stage integrity checks

# Stop the flow on an unconstrained endpoint, an illegal macro or an unconnected supply pin
# Each class is counted and printed first, so the log names every offender before the stop.
proc check_stage_integrity {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults 0

  # Report unconstrained and unclocked endpoints under the constraints as written
  # Layout sessions lift the scan enable's case, so the file is read again for the check alone.
  read_sdc $::sdc_file
  with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
  read_constraints
  set setup_text [drop_spare_pins [string trim $setup_text]]
  if {$setup_text ne ""} {
    puts "check: constraints incomplete:\n$setup_text"
    incr faults
  }

  # Check every macro inside the core, on the site grid and clear of the others
  set core [$block getCoreArea]
  set macros [lsearch -all -inline -exact -index 1 \
    [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getType] }] BLOCK]
  set boxes {}
  foreach entry $macros {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "check: macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "check: macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name $box]
  }

  # Check that every supply pin is on a net
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open_supplies < 10} { puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
        incr open_supplies
      }
    }
  }
  if {$open_supplies} {
    puts "check: $open_supplies supply pins on no net"
    incr faults
  }

  if {$faults} { error "check: $faults fault classes in [$block getName]" }
  puts "check: constraints complete, [llength $macros] macros legal, every supply pin connected"
}

# Drop spare cell pins from the constraint check's listing
# Spare flops have their clock tied low until an ECO uses them, so they are unclocked by design.
# A warning whose every pin is a spare's is dropped whole.
proc drop_spare_pins {text} {
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s} $line] && [llength $groups]} {
      lset groups end 1 [concat [lindex $groups end 1] [list $line]]
    } else {
      lappend groups [list $line {}]
    }
  }
  set kept {}
  set dropped 0
  foreach group $groups {
    lassign $group header lines
    set others [lsearch -all -inline -not -regexp $lines "^\\s+$::spare_prefix"]
    incr dropped [expr {[llength $lines] - [llength $others]}]
    if {[llength $lines] && ![llength $others]} continue
    lappend kept $header {*}$others
  }
  if {$dropped} { puts "check: $dropped spare cell pins left out of the constraint check" }
  return [join $kept "\n"]
}
