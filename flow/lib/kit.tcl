# Kit and design loading

proc kit_file {args} {
  return [file join $::env(PLATFORM_DIR) {*}$args]
}

# Read the technology and the cells of all three flavours
proc read_cell_views {} {
  read_lef [kit_file lef asap7_tech_1x_201209.lef]
  foreach flavour {L R SL} {
    read_lef [kit_file lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
}

# List the cell Liberty files of one corner
# Where the kit has two releases of one family, the later one is taken.
proc corner_libraries {corner} {
  set files {}
  foreach flavour {LVT RVT SLVT} {
    set newest [dict create]
    foreach lib [lsort [glob [kit_file lib NLDM asap7sc7p5t_*_${flavour}_${corner}_nldm_*.lib*]]] {
      if {[string match *FAKE* $lib]} continue
      regexp {asap7sc7p5t_([A-Z]+)_} [file tail $lib] -> family
      dict set newest $family $lib
    }
    lappend files {*}[dict values $newest]
  }
  return $files
}

# Read cell and macro timing for one or more corners
# The kit's SRAM and register-file views are typical only, so each corner reads the same file.
proc read_timing_views {corners macro_libs} {
  if {[llength $corners] == 1} {
    foreach lib [concat [corner_libraries [lindex $corners 0]] [dict values $macro_libs]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner [string tolower $corner] $lib
    }
    foreach {name lib} $macro_libs {
      if {[file exists [string map [list _ss.lib _[string tolower $corner].lib] $lib]]} {
        set lib [string map [list _ss.lib _[string tolower $corner].lib] $lib]
      }
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

# Bar cells that the layout must not add
# LVT stays the flavour of every register, and the smallest drive strengths are left out for pin access.
proc set_layout_dont_use {} {
  set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
  }
}

# Set estimated wire values from the kit
proc set_kit_wire_rc {} {
  source [kit_file setRC.tcl]
}

# Write a stage database and report where it went
proc save_stage {path} {
  file mkdir [file dirname $path]
  write_db $path
  puts "flow: wrote $path"
}

# Repair hold, with the kit's hold buffers where the level allows them
# The hold buffers are barred with the other narrow cells, so that no other repair picks them. They
# give about one and a half times the delay of a buffer per unit of area, so hold repair alone may
# use them, from the level's list.
# Hold repair keeps the setup margin that setup repair left: without it, padding an input's path
# for hold at the fast corner took the slow corner's setup slack below the margin.
proc repair_hold {margin} {
  if {[llength $::hold_cells]} { unset_dont_use $::hold_cells }
  repair_timing -hold -hold_margin $margin -setup_margin $::setup_margin
  if {[llength $::hold_cells]} { set_dont_use $::hold_cells }
}
