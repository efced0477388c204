source [file join [file dirname [info script]] settings.tcl]

foreach lef $lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap {value step {direction up}} {
  set grid [dbu $step]
  if {$direction eq "up"} {
    return [expr {(($value + $grid - 1) / $grid) * $grid}]
  }
  return [expr {($value / $grid) * $grid}]
}

# outline
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# notch: rows end at the core margin of its inner edges
set row_limit_x [dbu [expr {$notch_x - $core_margin_x}]]
set row_limit_y [dbu [expr {$notch_y - $core_margin_y}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit_y || [$box xMax] <= $row_limit_x} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($row_limit_x - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

# the block owns nothing past its L: the obstructions start on the notch edges themselves
odb::dbBlockage_create $block $row_limit_x $row_limit_y [dbu $die_width] [dbu $die_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
  }
}

# macros
set banks [dict create]
set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master && [regexp $lane_pattern [$inst getName] -> lane]} {
    dict set banks $lane $inst
  } elseif {$master eq $store_master} {
    lappend stores $inst
  }
}
if {[dict size $banks] != $bank_count || [llength $stores] != 1} {
  error "expected $bank_count banks and one hit store, found [dict size $banks] and [llength $stores]"
}

set bank_width [[[dict get $banks 0] getMaster] getWidth]
set bank_height [[[dict get $banks 0] getMaster] getHeight]
set store [lindex $stores 0]
set store_width [[$store getMaster] getWidth]
set store_height [[$store getMaster] getHeight]

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# all pairs but the last along the south edge, the lower bank of each flipped to face the channel
set south_pairs [expr {$bank_count / 2 - 1}]
set columns {}
set x [dbu $core_left]
for {set column 0} {$column < $south_pairs} {incr column} {
  set x [snap [expr {$x + [dbu $corridor]}] $track_x_pitch]
  lappend columns $x
  set x [expr {$x + $bank_width}]
}
set lower_y [dbu $core_bottom]
set upper_y [snap [expr {$lower_y + $bank_height + [dbu $channel]}] $track_y_pitch]
for {set pair 0} {$pair < $south_pairs} {incr pair} {
  set x [lindex $columns $pair]
  put_macro [dict get $banks [expr {2 * $pair}]] $x $lower_y MX
  put_macro [dict get $banks [expr {2 * $pair + 1}]] $x $upper_y R0
}
set south_top [expr {$upper_y + $bank_height}]

# last pair against the north edge of the northwest arm
set x [lindex $columns 0]
set arm_upper_y [snap [expr {[dbu $core_top] - $bank_height}] $track_y_pitch down]
set arm_lower_y [snap [expr {$arm_upper_y - [dbu $channel] - $bank_height}] $track_y_pitch down]
put_macro [dict get $banks [expr {2 * $south_pairs}]] $x $arm_lower_y MX
put_macro [dict get $banks [expr {2 * $south_pairs + 1}]] $x $arm_upper_y R0

# hit store under the notch, pins facing the band below it
set x [snap [expr {[dbu $core_right] - [dbu $corridor] - $store_width}] $track_x_pitch down]
set y [snap [expr {$row_limit_y - $store_height}] $track_y_pitch down]
put_macro $store $x $y R0

# row pieces narrower than a corridor are dropped, so the corridors beside the banks hold wires only
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $corridor

# keep the corridors beside each pair free for the channels' vertical wiring
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  $blockage setSoft
}

set halo [dbu $macro_halo]
set last [expr {[lindex $columns end] + $bank_width}]
set corridors [list [list $last [expr {min($last + [dbu $corridor], [dbu $core_right])}]]]
foreach x $columns {
  lappend corridors [list [expr {$x - [dbu $corridor]}] $x]
}
foreach span $corridors {
  soft_blockage [lindex $span 0] [dbu $core_bottom] [lindex $span 1] [expr {$south_top + $halo}]
}
set x [lindex $columns 0]
soft_blockage [dbu $core_left] [expr {$arm_lower_y - $halo}] $x [dbu $core_top]
soft_blockage [expr {$x + $bank_width}] [expr {$arm_lower_y - $halo}] \
  [expr {$x + $bank_width + [dbu $corridor]}] [dbu $core_top]

# fitter region: an L round the notch's inner corner, under the hit store's pins and up the
# notch's vertical edge beside the cand_ pins, with whitespace for the final revision
set region_bottom [expr {$south_top + $halo}]
set region_split [expr {[[$store getBBox] yMin] - $halo}]
set region_left [snap [expr {$row_limit_x - [dbu $region_width]}] $site_width down]
set region [odb::dbRegion_create $block $region_name]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $region_left $region_bottom [dbu $core_right] $region_split
odb::dbBox_create $region $region_left $region_split $row_limit_x [dbu $core_top]
set group [odb::dbGroup_create $region $region_name]

# pins
proc place_row {names layer edge first step} {
  set length $::pin_length
  set position $first
  foreach name $names {
    switch $edge {
      west {
        set center [list [expr {$length / 2}] $position]
        set size [list $length $::pin_width]
      }
      notch {
        set center [list [expr {$::notch_x - $length / 2}] $position]
        set size [list $length $::pin_width]
      }
      south {
        set center [list $position [expr {$length / 2}]]
        set size [list $::pin_width $length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc on_track {microns pitch} {
  return [expr {round($microns / $pitch) * $pitch}]
}

# hit input on the west edge, level with the band that holds the ingress
set hit_pins [concat [bus hit_data 32] [bus hit_type 2] hit_valid hit_ready]
set band_middle [expr {($south_top + $arm_lower_y) / 2.0 / $dbu}]
set first [expr {$band_middle - ([llength $hit_pins] - 1) * $hit_pin_pitch / 2}]
place_row $hit_pins $edge_pin_layer west [on_track $first $track_y_pitch] $hit_pin_pitch

# candidate output spread along the notch's vertical inner edge
set cand_pins [concat cand_valid cand_ready cand_kind [bus cand_data 64]]
set edge_length [expr {$core_top - $notch_y}]
set step [on_track [expr {$edge_length / [llength $cand_pins]}] $track_y_pitch]
set first [on_track [expr {$notch_y + $step / 2}] $track_y_pitch]
place_row $cand_pins $edge_pin_layer notch $first $step

# clocks, resets and scan on the south edge: the core_clk group in the gap between the
# south pairs, the link_clk group in the gap east of them, nearer the output link
set gap_pins [list \
  [list core_clk core_rst_n test_mode scan_en scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] \
     scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\]] \
  [list link_clk link_rst_n scan_in\[4\] scan_out\[4\] scan_in\[5\] scan_out\[5\] \
     scan_in\[6\] scan_out\[6\] scan_in\[7\] scan_out\[7\]]]
set gap_middles [list \
  [expr {([lindex $columns 0] + $bank_width + [lindex $columns 1]) / 2.0 / $dbu}] \
  [expr {([lindex $corridors 0 0] + [lindex $corridors 0 1]) / 2.0 / $dbu}]]
foreach names $gap_pins gap_middle $gap_middles {
  set first [expr {$gap_middle - ([llength $names] - 1) * $south_pin_pitch / 2}]
  place_row $names $south_pin_layer south [on_track $first $track_x_pitch] $south_pin_pitch
}

# scan flops go in before the grid is built
source [file join [file dirname [info script]] scan_swap.tcl]

# region members, by name once the flops have their scan twins
set region_file [expr {[info exists ::env(REGION_CELLS)] ? $::env(REGION_CELLS) : "$build_dir/floorplan/region_cells.txt"}]
set members 0
foreach name [split [string trim [read [open $region_file]]] "\n"] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no cell of $region_file is in the netlist"
}
puts "$region_name region: $members cells"

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
