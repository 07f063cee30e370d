source flow/setup.tcl
load_stage 1_synth

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# tie cells, abc buffers
set tie_lib [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout $tie_lib/sg13g2_tielo/L_LO
repair_tie_fanout $tie_lib/sg13g2_tiehi/L_HI
remove_buffers

# standard-cell area with every flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^sg13g2_(dfrbp\w*)$} [$master getName] -> flop]} {
    set master [$db findMaster sg13g2_s$flop]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# memories by role
set survivor [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set store [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set deinterleaver [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $survivor] != 3 || [llength $store] != 1 || [llength $deinterleaver] != 2} {
  error "expected 3 survivor banks, 1 symbol store and 2 deinterleaver banks"
}
foreach {name inst} [list survivor [lindex $survivor 0] store $store deinterleaver [lindex $deinterleaver 0]] {
  set master [$inst getMaster]
  set width($name) [expr {double([$master getWidth]) / $dbu}]
  set height($name) [expr {double([$master getHeight]) / $dbu}]
}

# Memories against the east edge. In each facing pair the lower macro is
# mirrored and the upper one upright, so their pin edges face across a channel.
proc memory_layout {x1 y0 y1} {
  global survivor store deinterleaver width height macro_halo channel_width
  set top [expr {$y1 - $height(store)}]
  set bottom [expr {$top - $channel_width - $height(survivor)}]
  set east_pair [expr {$x1 - $width(store)}]
  set west_pair [expr {$east_pair - 2 * $macro_halo - $width(survivor)}]
  set deinterleaver_x [expr {$x1 - $width(deinterleaver)}]
  set deinterleaver_upper [expr {$y0 + $height(deinterleaver) + $channel_width}]
  return [list \
    [lindex $survivor 0] MX $west_pair $bottom \
    [lindex $survivor 1] R0 $west_pair $top \
    [lindex $survivor 2] MX $east_pair $bottom \
    $store R0 $east_pair $top \
    [lindex $deinterleaver 0] MX $deinterleaver_x $y0 \
    [lindex $deinterleaver 1] R0 $deinterleaver_x $deinterleaver_upper]
}

proc blocked_area {layout x0 y0 x1 y1} {
  set area 0.0
  foreach {inst orient llx lly} $layout {
    set master [$inst getMaster]
    set left [expr {max($x0, $llx - $::macro_halo)}]
    set bottom [expr {max($y0, $lly - $::macro_halo)}]
    set right [expr {min($x1, $llx + double([$master getWidth]) / $::dbu + $::macro_halo)}]
    set top [expr {min($y1, $lly + double([$master getHeight]) / $::dbu + $::macro_halo)}]
    set area [expr {$area + ($right - $left) * ($top - $bottom)}]
  }
  return $area
}

# The outline is held from RTL freeze, so a later netlist must fit it at the
# target utilization. The macros are anchored to the core's corners, so the
# area that they and their halos take does not depend on the core's size.
set blocked [blocked_area [memory_layout 4000.0 0.0 4000.0] 0.0 0.0 4000.0 4000.0]
set needed [expr {$cell_area / $core_utilization + $blocked}]
if {$needed > $core_width * $core_height} {
  error [format "the netlist needs %.0f um2 of core, more than the frozen outline" $needed]
}

set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$x1 + $core_margin_x}] [expr {$y1 + $core_margin_y}]] \
  -core_area [list $x0 $y0 $x1 $y1]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# memories
foreach {inst orient llx lly} [memory_layout $x1 $y0 $y1] {
  place_macro -macro_name [$inst getName] -location [list $llx $lly] -orientation $orient -exact
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc group_box {instances} {
  set boxes {}
  foreach inst $instances {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set dbu $::dbu
  return [list \
    [expr {[tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]] / double($dbu)}]]
}
lassign [group_box [concat $survivor $store]] decoder_x0 decoder_y0 decoder_x1 decoder_y1
lassign [group_box $deinterleaver] deinterleaver_x0 deinterleaver_y0 deinterleaver_x1 deinterleaver_y1

# macro legality: inside the core, upright or mirrored, halos apart
set placed {}
foreach inst [concat $survivor $store $deinterleaver] {
  set box [$inst getBBox]
  if {[$box xMin] < round($x0 * $dbu) || [$box yMin] < round($y0 * $dbu) ||
      [$box xMax] > round($x1 * $dbu) || [$box yMax] > round($y1 * $dbu)} {
    error "[$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "[$inst getName] has orientation [$inst getOrient]"
  }
  foreach other $placed {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + 2 * $halo && [$near xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$near yMax] + 2 * $halo && [$near yMin] < [$box yMax] + 2 * $halo} {
      error "[$inst getName] and [$other getName] are closer than two halos"
    }
  }
  lappend placed $inst
  $inst setPlacementStatus FIRM
}

# pins by interface
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

set die_height [expr {$y1 + $core_margin_y}]
set north_split [expr {($decoder_x0 - $macro_halo) / 2}]
set adc_pins [concat [port_names adc_i*] clk_core rst_core_n [port_names adc_q*]]
set_io_pin_constraint -pin_names $adc_pins -region left:[expr {0.35 * $die_height}]-[expr {0.65 * $die_height}] -group -order
set_io_pin_constraint -pin_names [port_names eq_smp_*] -region top:[expr {2 * $core_margin_x}]-[expr {$north_split - $core_margin_x}] -group -order
set_io_pin_constraint -pin_names [concat [port_names eq_sym_*] [port_names eq_err_*]] \
  -region top:[expr {$north_split + $core_margin_x}]-[expr {$decoder_x0 - $macro_halo - $core_margin_x}] -group -order
set channel_y0 [expr {$deinterleaver_y0 + $height(deinterleaver) + $macro_halo}]
set channel_y1 [expr {$channel_y0 + $channel_width - 2 * $macro_halo}]
set_io_pin_constraint -pin_names [port_names rs_*] -region right:$channel_y0-$channel_y1 -group -order
set south_pins [concat [port_names scan_*] rst_axi_n clk_axi [port_names s_axi_*]]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {2 * $core_margin_x}]-[expr {$deinterleaver_x0 - $macro_halo - $core_margin_x}] -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2

# report
set free [expr {$core_width * $core_height - [blocked_area [memory_layout $x1 $y0 $y1] $x0 $y0 $x1 $y1]}]
set file [open $reports/2_floorplan.txt w]
puts $file [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height \
  [expr {$x1 + $core_margin_x}] [expr {$y1 + $core_margin_y}]]
puts $file [format "standard cells with scan flops %.0f um2, free core area %.0f um2, utilization %.1f%%" \
  $cell_area $free [expr {100 * $cell_area / $free}]]
puts $file [format "decoder memories %.2f %.2f %.2f %.2f, deinterleaver %.2f %.2f %.2f %.2f" \
  $decoder_x0 $decoder_y0 $decoder_x1 $decoder_y1 $deinterleaver_x0 $deinterleaver_y0 $deinterleaver_x1 $deinterleaver_y1]
close $file

save_stage 2_floorplan
