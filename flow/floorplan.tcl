source [file dirname [info script]]/load_libs.tcl

# NETLIST
read_verilog $::env(NETLIST)
link_design dfs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The height is a whole number of 2.16 um steps (8 rows, 45 M4 tracks), so that macros flush with
# the north and south edges keep their M4 pins on track.
set util $::env(UTIL)
set aspect 1.4
set row_step 2.16
set column_step 0.432
set margin 2.16

if {[info exists ::env(CORE_SIZE)] && [llength $::env(CORE_SIZE)] == 2} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_target [expr {($cell_area + $macro_area) / ($util / 100.0)}]
  set core_height [expr {$row_step * round(sqrt($core_target / $aspect) / $row_step)}]
  set core_width [expr {$column_step * round($core_target / $core_height / $column_step)}]
}

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

set core_util [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $core_util]

# MACROS
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set history [macros_of fakeregfile_64x64]
set context [macros_of fakeregfile_32x46]
set records [macros_of fakeram_256x64]
if {[llength $history] != 4 || [llength $context] != 1 || [llength $records] != 2} {
  error "Floorplan: expected 4 history, 1 context and 2 records macros, found\
    [llength $history], [llength $context] and [llength $records]"
}

# A channel under 14 um of rows gets no taps, so each channel is 15.12 um between macros.
set channel 15.12
set track_y 0.048

# History pairs face each other across a channel and stand back to back in the middle.
lassign [macro_size fakeregfile_64x64] history_width history_height
set history_y [expr {$track_y * floor(($core_uy - $history_height) / $track_y + 1e-6)}]
set x $core_lx
foreach name $history orient {MY R0 MY R0} gap [list $channel 0 $channel 0] {
  place_macro -macro_name $name -location [list $x $history_y] -orientation $orient -exact
  set x [expr {$x + $history_width + $gap}]
}

# The context macro backs onto history macro 3, its pins toward the open core.
lassign [macro_size fakeregfile_32x46] context_width context_height
set context_y [expr {$track_y * floor(($core_uy - $context_height) / $track_y + 1e-6)}]
place_macro -macro_name [lindex $context 0] -location [list $x $context_y] -orientation MY -exact

# Records macros stand on the south edge at the east end, pins toward the west.
lassign [macro_size fakeram_256x64] records_width records_height
set x [expr {$core_ux - 2 * $records_width - $channel}]
foreach name $records {
  place_macro -macro_name $name -location [list $x $core_ly] -orientation R0 -exact
  set x [expr {$x + $records_width + $channel}]
}
set records_top [expr {$core_ly + $records_height}]

# KEEP-OUT
# The radio's process and thermal monitor sits in the northeast corner: no cells, and no wires
# or straps on M1 to M5. The routing obstruction runs on to the die's corner, so the monitor's
# wiring can reach the square from the north and east edges on those layers.
set keepout 20.0
set keepout_lx [expr {$core_ux - $keepout}]
set keepout_ly [expr {$core_uy - $keepout}]
create_blockage -region [list $keepout_lx $keepout_ly $core_ux $core_uy]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] [$die xMax] [$die yMax]
}

# The tap inserter cuts rows only at macros, so the rows that reach into the keep-out are
# shortened here, and take no taps or followpin rails inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($keepout_ly * $dbu) || [$box xMax] <= round($keepout_lx * $dbu)} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {(round($keepout_lx * $dbu) - $row_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}

# ROUTING LAYERS
# Signals and clocks stay on M7 and below, and M8 and M9 carry the grid only.
set_routing_layers -signal M2-M7 -clock M2-M7

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 \
  -halo_width_y 0.54

# PINS
# Pins sit on the M4 (east and west) and M5 (south) tracks, ten tracks apart where the span allows,
# and run from south to north or from west to east.
proc place_pin_row {names layer side low high} {
  set track 0.048
  set offset 0.012
  set count [llength $names]
  set step [expr {$track * min(10, floor(($high - $low) / $count / $track))}]
  if {$step < $track} {
    error "Pins: $count pins do not fit between $low and $high um on the $side edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position [expr {($low + $high - ($count - 1) * $step) / 2.0}]
  foreach name $names {
    set on_track [expr {$offset + $track * round(($position - $offset) / $track)}]
    switch $side {
      west  { set location [list 0.12 $on_track]; set size {0.24 0.024} }
      east  { set location [list [expr {double([$die xMax]) / $dbu - 0.12}] $on_track]; set size {0.24 0.024} }
      south { set location [list $on_track 0.12]; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set core_mid_y [expr {($core_ly + $core_uy) / 2.0}]
set core_mid_x [expr {($core_lx + $core_ux) / 2.0}]
set third [expr {$core_height / 3.0}]

# Scan inputs and outputs both count up from south to north, as the chains do.
set west_pins [concat [ports_matching scan_in*] [ports_matching scan_en] [ports_matching rx1_*] [ports_matching rx0_*]]
place_pin_row $west_pins M4 west [expr {$core_mid_y - $third / 2.0}] [expr {$core_mid_y + $third / 2.0}]

set east_pins [concat [ports_matching evt_*] [ports_matching irq] [ports_matching scan_out*]]
place_pin_row $east_pins M4 east [expr {$records_top + 1.0}] [expr {$keepout_ly - 1.0}]

place_pin_row {clk rst_n aclk aresetn} M5 south [expr {$core_mid_x - 4.0}] [expr {$core_mid_x + 4.0}]
place_pin_row [ports_matching s_axi_*] M5 south [expr {$core_lx + 2.0}] [expr {$core_mid_x - 4.0}]

# OUTPUT
write_db $::env(OUTPUT_ODB)
