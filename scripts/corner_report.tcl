# LIBRARIES
# One process corner a session, for the integration notes: clock insertion for the top's
# balancing, and leakage.
set process $::env(CORNER)
set corner [dict get {SS slow TT typical FF fast} $process]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN AND PARASITICS
read_db $::env(INPUT_ODB)
if {![file readable $::env(INPUT_SPEF)]} {
  error "Clock insertion: cannot read $::env(INPUT_SPEF)"
}
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(INPUT_SPEF)
set_propagated_clock [all_clocks]

# INSERTION DELAY
# Register clock pins only; the SRAM clock pins are listed against the register mean.
source [file dirname [info script]]/clock_report.tcl
clock_tree_report "at $process, [file tail $::env(INPUT_ODB)] with [file tail $::env(INPUT_SPEF)]" \
  $::env(REPORT)

# LEAKAGE
# Leakage needs no activity. The SRAMs have a typical view only, so their share is the same at
# every corner.
set scene [sta::find_scene $corner]
set cells 0.0
set srams 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set leakage [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2]
  if {[[$inst getMaster] isBlock]} {
    set srams [expr {$srams + $leakage}]
  } else {
    set cells [expr {$cells + $leakage}]
  }
}
set file [open $::env(REPORT) a]
puts $file [format "Leakage at %s: cells %.1f uW, SRAMs %.1f uW, total %.1f uW\n" $process \
  [expr {1e6 * $cells}] [expr {1e6 * $srams}] [expr {1e6 * ($cells + $srams)}]]
close $file
