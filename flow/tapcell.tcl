# Rows and taps

# Cut the rows at hard placement blockages
# The tap step cuts rows only at the memories, and its end caps would otherwise
# stand in the keep-out and in the strip between the slice tiers.
set block [ord::get_db_block]
set cut 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] || \
        [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row
    incr cut
    set west_sites [expr {([$box xMin] - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + int(ceil(double([$box xMax] - $row_x) / $site_width)) * $site_width}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}
puts "Rows: $cut rows cut at hard placement blockages"

# Cut the rows at the memories' halos, then tap every row
# A tap every 25 um keeps each cell within the kit's 30 um, and the end caps are taps too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Place the spare cells between the taps, before the logic
source [file join [file dirname [info script]] spares.tcl]
