# LIBRARIES
# One process corner a session, for the integrator's clock balancing at SS, TT and FF.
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
