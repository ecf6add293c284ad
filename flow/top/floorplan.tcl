# ----------------------------------------------------------------------------
# floorplan.tcl  Tile row and pins of the top level
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set row   [lindex [$block getRows] 0]
set site  [[$row getSite] getWidth]

# Tiles by index
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {u_slice([0-3])$} [$inst getName] -> index]} {
    utl::error FLW 101 "Unexpected block [$inst getName] at the top level"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 4} {
  utl::error FLW 102 "Found [dict size $tiles] slice tiles, expected 4"
}

set master [[dict get $tiles 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]
set halo   [expr {round($::env(TILE_HALO) * $dbu)}]

# Row of tiles
# Tiles stand flush with the core's south edge, east to west from the core's
# east edge, each snapped down to the site grid and to the M5 track pitch.
# The tile's M5 pins lie on its own tracks, and off the top's tracks the
# router finds no access point for some of them (DRT-0073), so a tile origin
# is a multiple of 0.432 um. The channels then exceed two halos by up to
# 0.378 um, and MACRO_ROWS_HALO_X cuts that sliver of row away.
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] track_origin track_count track_pitch
set x [expr {[$core xMax] - $width}]
for {set index 3} {$index >= 0} {incr index -1} {
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  while { $x % $track_pitch != 0 } {
    incr x -$site
  }
  dict set origin $index $x
  set x [expr {$x - 2 * $halo - $width}]
}

foreach index {0 1 2 3} {
  set inst [dict get $tiles $index]
  set ox   [expr {double([dict get $origin $index]) / $dbu}]
  set oy   [expr {double([$core yMin]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $ox $oy] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 103 [format "%s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Open bands of the tile abstract
# The abstract's obstructions can stop short of the outline, as along the
# tile's south edge, and pdngen then runs straps and slivers under the tile.
# Each band between the outline and a layer's obstructions is blocked on that
# layer, on the south, west and east sides. The north side stays open for the
# tile's pins.
set covered [dict create]
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
    continue
  }
  set name [$layer getName]
  set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  if { [dict exists $covered $name] } {
    lassign [dict get $covered $name] x0 y0 x1 y1
    set box [list [expr { min($x0, [lindex $box 0]) }] [expr { min($y0, [lindex $box 1]) }] \
                  [expr { max($x1, [lindex $box 2]) }] [expr { max($y1, [lindex $box 3]) }]]
  }
  dict set covered $name $box
}

set bands 0
foreach index {0 1 2 3} {
  set inst [dict get $tiles $index]
  set ox [[$inst getBBox] xMin]
  set oy [[$inst getBBox] yMin]
  dict for {name box} $covered {
    lassign $box x0 y0 x1 y1
    set layer [$tech findLayer $name]
    foreach {bx0 by0 bx1 by1} [list 0 0 $width $y0  0 $y0 $x0 $height  $x1 $y0 $width $height] {
      if { $bx1 > $bx0 && $by1 > $by0 } {
        odb::dbObstruction_create $block $layer [expr { $ox + $bx0 }] [expr { $oy + $by0 }] \
          [expr { $ox + $bx1 }] [expr { $oy + $by1 }]
        incr bands
      }
    }
  }
}
utl::info FLW 107 "Blocked $bands open bands of the tile abstract"

# Regions
set west_edge  [expr {[[[dict get $tiles 0] getBBox] xMin] - $halo}]
set strip_edge [expr {[[[dict get $tiles 0] getBBox] yMax]}]
utl::info FLW 104 [format "West region %.2f um wide, north strip %.2f um high" \
  [expr {double($west_edge - [$core xMin]) / $dbu}] \
  [expr {double([$core yMax] - $strip_edge) / $dbu}]]

source $::env(TOP_HOOKS)/pins.tcl
