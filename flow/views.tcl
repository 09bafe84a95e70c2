read_db $::env(INPUT_ODB)
set view $::env(VIEW)
set output $::env(OUTPUT_DIR)
set block [ord::get_db_block]
set design [$block getName]

# LIBRARIES
# One corner a session, since with several loaded the fast model takes the slow clock-to-output.
# The abstract session reads SS only to resolve the SDC.
set process [dict get {slow SS typical TT fast FF abstract SS} $view]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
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
set ::clock_tree_built 1

if {$view eq "abstract"} {
  # LAYOUT ABSTRACT AND NETLIST
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $output/$design.v

  # CONSTRAINTS
  # The port budgets are resolved against the slow extraction, as the timing sign-off does.
  read_spef $output/${design}_slow.spef
  read_sdc $::env(SDC)
  read_spef $output/${design}_slow.spef
  write_sdc -no_timestamp $output/$design.sdc
} else {
  # PARASITICS
  # ASAP7 has one RC set, so every corner writes the same extraction under its own name.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $output/${design}_$view.spef

  # TIMING MODEL
  # write_timing_model would count the clock port's driving cell into every arc, so the model is
  # written from a copy of the SDC without set_driving_cell.
  set source_file [open $::env(SDC)]
  set constraints {}
  foreach line [split [read $source_file] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend constraints $line
    }
  }
  close $source_file
  set model_sdc $output/${design}_model.sdc
  set model_file [open $model_sdc w]
  puts $model_file [join $constraints \n]
  close $model_file

  read_spef $output/${design}_$view.spef
  read_sdc $model_sdc
  read_spef $output/${design}_$view.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $output/${design}_$view.lib
}
