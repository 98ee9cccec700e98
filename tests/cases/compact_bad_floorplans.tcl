# Bad inputs for the floorplan check, written from the floorplan stage of the flow variant that runs this
# (the compact derivative's, or with FLOW_VARIANT=fast the speed grade's)
#   BAD_KIND=taller      BAD_OUT/taller.odb: one row more on top of the core, and the die 0.27 um taller
#   BAD_KIND=unsupplied  BAD_OUT/unsupplied.odb: u_density turned by 90 degrees before the grid is built, so
#                        that its M4 rails run parallel to the narrow-SRAM grid's M5 straps and get no via
#                        (the design review's finding D2)
#   BAD_KIND=moved       BAD_OUT/moved.odb: u_tag1 one site east of where the macro table puts it
# make check-floorplan-bad runs the check on the first two for the compact derivative and expects it to fail
# on the outline and on the supply.

set results $::env(RESULTS_DIR)
set out $::env(BAD_OUT)
file mkdir $out

if {$::env(BAD_KIND) eq "taller"} {
  read_db $results/2_floorplan.odb
  set block [ord::get_db_block]
  set top ""
  foreach row [$block getRows] {
    if {$top eq "" || [lindex [$row getOrigin] 1] > [lindex [$top getOrigin] 1]} { set top $row }
  }
  set height [[$top getSite] getHeight]
  lassign [$top getOrigin] x y
  set orient [expr {[$top getOrient] eq "R0" ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_EXTRA [$top getSite] $x [expr {$y + $height}] $orient [$top getDirection] \
    [$top getSiteCount] [$top getSpacing]
  set die [$block getDieArea]
  $die set_yhi [expr {[$die yMax] + $height}]
  $block setDieArea $die
  set core [$block getCoreArea]
  $core set_yhi [expr {[$core yMax] + $height}]
  $block setCoreArea $core
  write_db $out/taller.odb
  puts "Wrote $out/taller.odb with [llength [$block getRows]] rows"
} elseif {$::env(BAD_KIND) eq "unsupplied"} {
  read_db $results/2_3_floorplan_tapcell.odb
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "u_density*u_macro" [$inst getName]]} { set density $inst }
  }
  lassign [$density getLocation] x y
  $density setPlacementStatus PLACED
  $density setOrient R90
  $density setLocation $x $y
  $density setPlacementStatus FIRM
  source $::env(PDN_TCL)
  pdngen
  write_db $out/unsupplied.odb
  puts "Wrote $out/unsupplied.odb with u_density in [$density getOrient]"
} elseif {$::env(BAD_KIND) eq "moved"} {
  read_db $results/2_floorplan.odb
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "u_tag1*u_macro" [$inst getName]]} { set tag1 $inst }
  }
  lassign [$tag1 getLocation] x y
  $tag1 setPlacementStatus PLACED
  $tag1 setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
  $tag1 setPlacementStatus FIRM
  write_db $out/moved.odb
  puts "Wrote $out/moved.odb with u_tag1 at [$tag1 getLocation]"
} else {
  error "BAD_KIND is '$::env(BAD_KIND)', not taller, unsupplied or moved"
}
