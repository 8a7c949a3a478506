set slice_database build/pmc_slice/6_final.odb
if {[info exists ::env(SLICE_ODB)]} {
  set slice_database $::env(SLICE_ODB)
}
set tile_database build/pmc_tile/6_final.odb
if {[info exists ::env(TILE_ODB)]} {
  set tile_database $::env(TILE_ODB)
}
set limit 25.0

# Standard cells by Vt. Taps, fill and decap are physical only and are not counted,
# nor are macros and hardened blocks, whose instances of pmc_slice are counted apart.
proc vt_count {database} {
  if {![file readable $database]} {
    error "$database is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set count [dict create cells 0 SL 0 L 0 R 0 slices 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "pmc_slice"} {
      dict incr count slices
      continue
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      error "[$inst getName] is a $name, of no known Vt"
    }
    dict incr count cells
    dict incr count $vt
  }
  odb::dbDatabase_destroy $db
  return $count
}

proc share {slvt cells} {
  expr {$cells ? 100.0 * $slvt / $cells : 0.0}
}

if {[catch {
  set slice [vt_count $slice_database]
  set tile [vt_count $tile_database]
} message]} {
  puts "FAIL vt: could not run: $message"
  exit 1
}
set copies [dict get $tile slices]

puts [format "%-9s %8s %8s %8s %8s %7s" level cells LVT RVT SLVT "SLVT %"]
foreach {level count} [list pmc_slice $slice pmc_tile $tile] {
  puts [format "%-9s %8d %8d %8d %8d %6.1f%%" $level [dict get $count cells] [dict get $count L] [dict get $count R] \
    [dict get $count SL] [share [dict get $count SL] [dict get $count cells]]]
}
set flat_cells [expr {[dict get $tile cells] + $copies * [dict get $slice cells]}]
set flat_slvt [expr {[dict get $tile SL] + $copies * [dict get $slice SL]}]
puts [format "flat      %8d %8s %8s %8d %6.1f%%  (tile and %d slices)" $flat_cells "" "" $flat_slvt [share $flat_slvt $flat_cells] $copies]

set slice_share [share [dict get $slice SL] [dict get $slice cells]]
set tile_share [share [dict get $tile SL] [dict get $tile cells]]
set flat_share [share $flat_slvt $flat_cells]
set text [format "SLVT %.1f%% of %d slice cells, %.1f%% of %d tile cells, %.1f%% of %d flat (limit %g%%, taps, fill and decap not counted)" \
  $slice_share [dict get $slice cells] $tile_share [dict get $tile cells] $flat_share $flat_cells $limit]
if {!$copies || ![dict get $slice cells] || ![dict get $tile cells]} {
  puts "FAIL vt: no cells or no slice instances, $text"
  exit 1
}
if {$slice_share > $limit || $tile_share > $limit || $flat_share > $limit} {
  puts "FAIL vt: $text"
  exit 1
}
puts "PASS vt: $text"
