# ------------------------------------------------------------------
# macro_place.tcl: partitions, channel blockages and dont-touch nets
# ------------------------------------------------------------------

source $::env(TOP_GEN_DIR)/placement.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------
# place_macro puts a partition's pins on the top's tracks along one
# axis only, chosen from the master's first pins. A channel whose clock
# pin then sat 6 nm off the M5 tracks had no access point (DRT-0073), so
# every pin is brought onto its layer's tracks here, along both axes.
proc track_offset { block inst vertical } {
  set offsets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } { continue }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } { continue }
        if { ([$layer getDirection] eq "VERTICAL") != $vertical } { continue }
        set grid [$block findTrackGrid $layer]
        if { $grid eq "NULL" } { continue }
        set pin [$iterm getBBox]
        if { $vertical } {
          lassign [$grid getGridPatternX 0] origin count step
          set centre [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
        } else {
          lassign [$grid getGridPatternY 0] origin count step
          set centre [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
        }
        set offset [expr { ($origin - $centre) % $step }]
        if { $offset > $step / 2 } { set offset [expr { $offset - $step }] }
        dict incr offsets $offset
      }
    }
  }
  if { [dict size $offsets] > 1 } {
    error "[$inst getName]: pins lie on different track offsets ([dict keys $offsets]) along one axis"
  }
  return [expr { [dict size $offsets] ? [lindex [dict keys $offsets] 0] : 0 }]
}

set halo [ord::microns_to_dbu $partition_halo]
foreach place $partition_places {
  lassign $place name x y orient
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "arrangement instance $name is not in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  lassign [$inst getLocation] inst_x inst_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $inst_x + [track_offset $block $inst 1] }] \
    [expr { $inst_y + [track_offset $block $inst 0] }]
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

