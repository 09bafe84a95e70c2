# LIBRARIES
# One corner a session, as sign-off times the design, since with two corners loaded the fast
# view takes the slow clock-to-output.
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}
foreach path [list $::env(INPUT_ODB) $::env(INPUT_SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
# The clock gates' falling CLK to GCLK arc carries the condition ENA + !ENA * SE. With scan_en
# held high the condition is constant true, and OpenSTA then disables the unconditional arc
# beside it too, so no rising edge passes a gate in scan shift. The sequential views are read
# from copies without that condition, one for each clock gate cell.
set liberty_dir [file dirname $::env(REPORT)]/liberty
file mkdir $liberty_dir
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz

  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set file [open $lib_dir/$name]
  set text [read $file]
  close $file
  set gates [regexp -all {cell \(ICG} $text]
  set removed [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$gates == 0 || $removed != $gates} {
    error "$name: $removed clock gate conditions removed for $gates clock gate cells"
  }
  set file [open $liberty_dir/$name.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $liberty_dir/$name.[pid] $liberty_dir/$name
  read_liberty $liberty_dir/$name
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(INPUT_ODB)

# PARASITICS AND CONSTRAINTS
# The port budgets count from the mean register arrival, so the SPEF is read before the SDC. It
# is read again after it, because the SDC's port loads are otherwise timed without it.
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(INPUT_SPEF)
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Top-level instance of a path's start or end, or "port".
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  set dot [string first . $name]
  return [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}
