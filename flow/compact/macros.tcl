# SRAM placement of the compact derivative: data flows south to north, each macro with its pins toward the
# logic it serves

# The dose and shot banks keep release 1.0's corners and edges. The density window no longer fits below the
# shot bank on the west edge (the specification, section Compact derivative), so it stands upright, flush with
# the core bottom, set in from the west edge so that the chain band keeps the edge below u_shot0. Every pin
# edge keeps a channel of rows in front of it for its hold buffers; the widths below are the rows left
# between two macros' 4 um keep-outs.
set halo 4.0
# Rows in front of u_shot0's pin edge, in the rows that it shares with u_density
set shot_channel 3.0
# Rows in front of u_density's pin edge where the tag pair shares its rows; 0 puts the tag pair above
# u_density, so that the two never share rows
set density_channel 0.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

proc macro_in {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro u_macro inside $wrapper"
}

# Lower-left corner on the site and row grid, rounded down, then moved onto the M4 tracks
# The SRAM pins are 24 nm squares on M4, 12 nm off the macro's own 48 nm grid. From a row boundary they
# land half a track off, and the router then can't reach some of them under the M5 straps (DRT-0255). So
# the macro moves up by less than a track until every pin centre is on one, or down where it would pass
# the core's top.
proc place_on_grid {inst x y orient} {
  upvar core_left core_left core_bottom core_bottom core_top core_top site_width site_width row_height row_height
  set x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]

  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set off [expr {($y + $pin_y - [lindex $tracks 0]) % $pitch}]
  if {$off} {
    if {$y + $pitch - $off + [[$inst getMaster] getHeight] <= $core_top} {
      set y [expr {$y + $pitch - $off}]
    } else {
      set y [expr {$y - $off}]
    }
  }

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Macros by wrapper. The fakeram pins sit on the macro's west edge in R0, so MY turns them east.
set dose0 [macro_in u_dose0]
set dose1 [macro_in u_dose1]
set shot0 [macro_in u_shot0]
set shot1 [macro_in u_shot1]
set density [macro_in u_density]
set tag0 [macro_in u_tag0]
set tag1 [macro_in u_tag1]
set um [expr {double($dbu)}]

# Dose banks in the north corners, flush with the top and the sides
set dose_width [[$dose0 getMaster] getWidth]
set dose_height [[$dose0 getMaster] getHeight]
set top_row [expr {$core_bottom + (($core_top - $core_bottom - $dose_height) / $row_height) * $row_height}]
place_on_grid $dose0 $core_left $top_row MY
place_on_grid $dose1 [expr {$core_right - $dose_width}] $top_row R0

# Shot banks right below, two rows apart so the macros' edge rails stay apart
set shot_width [[$shot0 getMaster] getWidth]
set shot_height [[$shot0 getMaster] getHeight]
set shot_y [expr {$top_row - 2 * $row_height - $shot_height}]
place_on_grid $shot0 $core_left $shot_y MY
place_on_grid $shot1 [expr {$core_right - $shot_width}] $shot_y R0

# Density window upright on the core bottom, pins east to the context unit, west edge past u_shot0's
# keep-out, the channel in front of u_shot0's pins and its own keep-out
set density_x [expr {[[$shot0 getBBox] xMax] + round((2 * $halo + $shot_channel) * $um)}]
# A site less than the channel would round it down, so the corner rounds up to the next site.
place_on_grid $density [expr {$density_x + $site_width - 1}] $core_bottom MY

# Tag pair back to back, pins out to the lookup on both sides: at the centre, or right of u_density's
# pin channel, whichever lies further east; and above u_density when the two share no rows.
set tag_width [[$tag0 getMaster] getWidth]
set tag_height [[$tag0 getMaster] getHeight]
set centre_x [expr {($core_left + $core_right) / 2}]
set density_box [$density getBBox]
if {$density_channel > 0} {
  set tag_x [expr {max($centre_x - $tag_width,
    [$density_box xMax] + round((2 * $halo + $density_channel) * $um) + $site_width - 1)}]
  set tag_y [expr {$core_bottom + ($core_top - $core_bottom) / 4 - $tag_height / 2}]
} else {
  set tag_x [expr {$centre_x - $tag_width}]
  set tag_y [expr {[$density_box yMax] + round($halo * $um) + $row_height - 1}]
}
place_on_grid $tag0 $tag_x $tag_y R0
place_on_grid $tag1 [expr {[[$tag0 getBBox] xMax] + $site_width - 1}] $tag_y MY

foreach inst [list $dose0 $dose1 $shot0 $shot1 $density $tag0 $tag1] {
  set box [$inst getBBox]
  puts [format "Macro %-18s %-3s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}
