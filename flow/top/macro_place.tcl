# ------------------------------------------------------------------
# macro_place.tcl: partitions, channel blockages and dont-touch nets
# ------------------------------------------------------------------

source $::env(TOP_GEN_DIR)/placement.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------
set halo [ord::microns_to_dbu $partition_halo]
foreach place $partition_places {
  lassign $place name x y orient
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "arrangement instance $name is not in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" } {
    error "partition [$inst getName] is not in the arrangement"
  }
}

# ------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------
# Rows are cut at a blockage here, before the tap cells go in, so that
# no tap or endcap lands inside it.
foreach blockage $channel_blockages {
  lassign $blockage rect layers
  lassign [lmap value $rect { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }

  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set left [expr { ($x0 - $origin_x) / $width }]
    set right_x [expr { $origin_x + (($x1 - $origin_x + $width - 1) / $width) * $width }]
    set right [expr { ([$box xMax] - $right_x) / $width }]
    if { $left > 0 } {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y [$row getOrient] \
        [$row getDirection] $left $width
    }
    if { $right > 0 } {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y [$row getOrient] \
        [$row getDirection] $right $width
    }
    odb::dbRow_destroy $row
  }
}

# ------------------------------------------------------------------
# Dont-touch nets
# ------------------------------------------------------------------
foreach name $dont_touch_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "dont-touch net $name is not in the netlist"
  }
  $net setDoNotTouch 1
}

