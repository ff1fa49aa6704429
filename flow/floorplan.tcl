# Die, macro row, checkpoint macro, rows and taps

source [file join [file dirname [info script]] setup.tcl]
read_stage netlist

set block [ord::get_db_block]
set dbu [$block getDefUnits]

lassign [placed_areas] cell_area macro_area

# Outline
# The die is the level's fixed outline. The ten-table grade keeps the 850 MHz grade's, so that it
# drops into its place with the same pins, M7 bands and bump alignment, and the derivative's was
# derived from its first scan-inserted netlist. The starting utilization is then a result.
set site_width 0.054
set row_height 0.27
set margin 1.08
if {[llength $::env(DIE_SIZE)] != 2} {
  error "floorplan: DIE_SIZE '$::env(DIE_SIZE)' is not a width and a height"
}
lassign $::env(DIE_SIZE) die_ux die_uy
set core_lx $margin
set core_ly $margin
set core_ux [expr {$die_ux - $margin}]
set core_uy [expr {$die_uy - $margin}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_ux $die_uy]
puts [format "floorplan: starting utilization %.1f%% against 53%%" [expr {100.0 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Macros by table
proc table_of {inst} {
  if {[regexp {(u_tage_t\d+|u_bimodal|u_sc_w\d|u_ckpt)} [$inst getName] -> table]} {
    return $table
  }
  return ""
}

set two_port {}
set checkpoint ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeregfile_128x64"} {
    dict set two_port [table_of $inst] $inst
  } elseif {$master_name eq "fakeram7_64x256"} {
    set checkpoint $inst
  }
}
if {[dict exists $two_port ""] || $checkpoint eq ""} {
  error "floorplan: a macro could not be matched to its table"
}

# Row order from west to east. The bimodal table is in the middle with one
# corrector table on each side, and the tagged tables run outward from them,
# shortest history nearest the middle, even indexes west and odd ones east.
set tagged [lsort -dictionary [lsearch -all -inline [dict keys $two_port] u_tage_t*]]
set west {}
set east {}
foreach table $tagged {
  regexp {(\d+)$} $table -> index
  if {$index % 2 == 0} {
    set west [linsert $west 0 $table]
  } else {
    lappend east $table
  }
}
set row_order [concat $west u_sc_w0 u_bimodal u_sc_w1 $east]
if {[llength $row_order] != [dict size $two_port]} {
  error "floorplan: row order $row_order does not cover [dict keys $two_port]"
}

# Adjacent pairs are mirrored so that their pins face one shared channel: the
# west macro of a pair is flipped (MY, pins east) and the east one is not (R0,
# pins west). Pairs stand back to back. An odd macro stands alone at one end
# and faces a channel of its own, half as wide. It goes to the end that keeps
# the bimodal table the west macro of its pair, so that the pairs around the
# middle are the same at every table count.
set macro_master [[lindex [dict values $two_port] 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set count [llength $row_order]
set pairs [expr {$count / 2}]
set lone [expr {$count % 2}]
set lone_west [expr {$lone && [lsearch $row_order u_bimodal] % 2 == 1}]
set macro_step [expr {$site_width * ceil($macro_width / $site_width)}]
set free_width [expr {$core_width - $count * $macro_step}]

# Every pin edge stands at one phase of the vertical M3 and M5 tracks, whose
# pitches repeat with the site width every 0.432 um. At other phases the
# router put vias on the pins themselves, next to the macros' M4 supply
# stripes, and left hundreds of spacing faults along some pin edges. Snapping
# an edge moves it by up to one period, which the channels give up.
set track_period 0.432
set edge_phase(R0) 0.378
set edge_phase(MY) 0.044
proc on_phase {edge phase direction} {
  global track_period
  set periods [expr {($edge - $phase) / $track_period}]
  set periods [expr {$direction > 0 ? ceil($periods - 1e-6) : floor($periods + 1e-6)}]
  return [expr {$phase + $periods * $track_period}]
}
set channel [expr {$site_width * floor(($free_width / ($pairs + 0.5 * $lone) - $track_period) / $site_width)}]

# Channel widths in front of each flipped macro, west to east. The free width is shared evenly
# unless the level sets the widths, and the lone macro's channel at the east end takes the rest.
if {[info exists ::env(CHANNEL_WIDTHS)] && $::env(CHANNEL_WIDTHS) ne ""} {
  set channels $::env(CHANNEL_WIDTHS)
} else {
  set channels [lrepeat $pairs $channel]
  if {$lone_west} {
    set channels [linsert $channels 0 [expr {$site_width * floor($channel / 2 / $site_width)}]]
  }
}
if {[llength $channels] != $pairs + $lone_west} {
  error "floorplan: [llength $channels] channel widths for [expr {$pairs + $lone_west}] flipped macros"
}

# Macro pins sit on M4 tracks when the macro's y is a multiple of the M4 pitch.
set m4_pitch 0.048
set row_y [expr {$m4_pitch * ceil($core_ly / $m4_pitch - 1e-6)}]

set x $core_lx
set position 0
set flipped 0
foreach table $row_order {
  set inst [dict get $two_port $table]
  set pair_position [expr {$position - $lone_west}]
  if {$pair_position % 2 == 0 && $pair_position < 2 * $pairs || $pair_position < 0} {
    set orientation MY
    set x [expr {[on_phase [expr {$x + $macro_width}] $edge_phase(MY) 1] - $macro_width}]
  } elseif {$lone && !$lone_west && $position == $count - 1} {
    set orientation R0
    set x [on_phase [expr {$core_ux - $macro_width}] $edge_phase(R0) -1]
  } else {
    set orientation R0
    set x [on_phase $x $edge_phase(R0) 1]
  }
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-10s %-3s x %8.3f" $table $orientation $x]
  if {$orientation eq "MY"} {
    set x [expr {$x + $macro_width + [lindex $channels $flipped]}]
    incr flipped
  } else {
    set x [expr {$x + $macro_width}]
  }
  incr position
}
if {$x > $core_ux + 1e-6} {
  error "floorplan: the macro row overruns the core by [expr {$x - $core_ux}] um"
}
puts "floorplan: channels [join $channels { }] um in front of the flipped macros, up to $track_period um more on phase"

# Checkpoint macro at the east edge, pins west, with a strip of rows between it
# and the row so that the channels under it stay open to the north.
set ckpt_width [expr {double([[$checkpoint getMaster] getWidth]) / $dbu}]
set strip 5.4
set row_top [expr {$row_y + $macro_height}]
set ckpt_x [expr {$site_width * floor(($core_ux - $ckpt_width) / $site_width)}]
set ckpt_y [expr {$m4_pitch * ceil(($row_top + $strip) / $m4_pitch)}]
place_macro -macro_name [$checkpoint getName] -location [list $ckpt_x $ckpt_y] -orientation R0 -exact
$checkpoint setPlacementStatus FIRM

# Keep-outs around macros, then taps. Every row piece gets a tap at each end,
# so the short rows in the channels are covered too.
set halo_x 0.54
set halo_y 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

save_stage floorplan
