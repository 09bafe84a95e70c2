# An SS model of the final database written from the functional SDC as it stands, so that the
# BUFx4 driving cell on every input, the clocks included, is counted into its arcs.
read_db $::env(INPUT_ODB)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1

set file [open $::env(SDC)]
set constraints [read $file]
close $file
if {![regexp -line {^\s*set_driving_cell\M} $constraints]} {
  error "$::env(SDC) sets no driving cell"
}

read_spef $::env(INPUT_SPEF)
read_sdc $::env(SDC)
read_spef $::env(INPUT_SPEF)
write_timing_model -library_name dfs_slow -cell_name dfs $::env(OUTPUT_LIB)
