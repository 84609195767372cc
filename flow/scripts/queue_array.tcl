# DESCRIPTOR QUEUE ARRAY
# Global placement keeps the 64 flops of each queue bit together, because
# they share push_data and one read multiplexer, and spreads each entry over
# about 600 um. Every entry is clocked by a gate of its own, so the entries
# are placed here as tiles of an array, each with its gate in the middle, and
# held FIRM through placement. pre_cts.tcl releases them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(BRX_QUEUE_REGION) region_x0 region_y0 region_x1 region_y1
set columns $::env(BRX_QUEUE_COLUMNS)

# Entries and their gates
set entries [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_corr\.u_queue\.g_entry\[(\d+)\]\.} $name -> entry]} continue
  set master [$inst getMaster]
  if {![$master isSequential] || [string match sg13g2_*lgcp_* [$master getName]]} continue
  dict lappend entries $entry $inst
}
if {[dict size $entries] != 64} {
  utl::error FLW 220 "queue array: found [dict size $entries] entries, expected 64"
}

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  return ""
}

# Rows by their y
# Sourced inside a procedure, so the rows are kept in globals for place_at.
set ::queue_rows_at [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend ::queue_rows_at $y $row
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set ::queue_site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc place_at {inst x y} {
  set width [[$inst getMaster] getWidth]
  if {![dict exists $::queue_rows_at $y]} {
    return 0
  }
  foreach row [dict get $::queue_rows_at $y] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $::queue_site_width) * $::queue_site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return 1
  }
  return 0
}

# Tiles
# Each tile holds one entry in four columns of flops on every other row, so
# that the read multiplexers and push buffers fit between them.
set first_row_y [lindex [lsort -integer [dict keys $::queue_rows_at]] 0]
set rows_total [expr {int(ceil(64.0 / $columns))}]
set tile_width [expr {($region_x1 - $region_x0) * $dbu / $columns}]
set tile_height [expr {($region_y1 - $region_y0) * $dbu / $rows_total}]
set placed 0
set gates 0
dict for {entry flops} $entries {
  set tile_x [expr {round($region_x0 * $dbu) + ($entry % $columns) * $tile_width}]
  set tile_y [expr {round($region_y0 * $dbu) + ($entry / $columns) * $tile_height}]
  set flop_columns 4
  set column_pitch [expr {$tile_width / $flop_columns}]
  set base_row [expr {$first_row_y + int(ceil(double($tile_y - $first_row_y) / $row_height)) * $row_height}]
  set slot 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set x [expr {round($tile_x + ($slot % $flop_columns) * $column_pitch)}]
    set y [expr {$base_row + 2 * ($slot / $flop_columns) * $row_height}]
    if {![place_at $inst $x $y]} {
      utl::error FLW 221 "queue array: no row site for [$inst getName] at [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
    incr slot
    incr placed
  }
  set gate [clock_gate_of [lindex $flops 0]]
  if {$gate ne ""} {
    set x [expr {round($tile_x + $tile_width / 2)}]
    set y [expr {$base_row + (2 * (($slot - 1) / $flop_columns) / 2 + 1) * $row_height}]
    if {![place_at $gate $x $y]} {
      utl::error FLW 222 "queue array: no row site for [$gate getName]"
    }
    incr gates
  }
}
utl::info FLW 223 "queue array: $placed flops and $gates clock gates of [dict size $entries] entries placed in [expr {$columns}] by $rows_total tiles"
