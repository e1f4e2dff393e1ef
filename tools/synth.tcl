# Gate synthesis with gatesyn

lassign $argv top netlist sdc file_list extra_libs report_dir
set_thread_count $::env(THREADS)
set kit_libs [file join $::env(PLATFORM_DIR) lib NLDM]

# Read the slow corner, LVT first
# The first flavour read gives the flip-flops and clock buffers, so LVT stays the base flavour.
foreach flavour {LVT RVT SLVT} {
  foreach lib [lsort [glob [file join $kit_libs asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]]] {
    if {[string match *FAKE* $lib]} continue
    puts "synth: reading $lib"
    read_liberty $lib
  }
}

# Read macro and partition views last
foreach lib $extra_libs {
  puts "synth: reading $lib"
  read_liberty $lib
}

# Bar cells without a scan twin or with poor pin access
# DFFHQx4 and DFFLQx4 have Q outputs and no scan flop replaces them, and the layout swaps
# DFFHQN to SDFH after the floorplan, so synthesis maps no scan flop itself. Flip-flops of
# the other flavours are barred because gatesyn otherwise prefers RVT registers.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
}

# Keep every register of the source under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_file
puts "synth: [llength $sources] source files for $top"
read_rtl -top $top {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high
report_results
file mkdir $report_dir
report_results > [file join $report_dir synth_results.rpt]
report_cell_usage > [file join $report_dir cell_usage.rpt]
report_checks -path_count 20 > [file join $report_dir synth_paths.rpt]
write_netlist $netlist
puts "synth: wrote $netlist"
