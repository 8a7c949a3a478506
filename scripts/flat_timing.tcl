set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set out build/checks
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
}
set endpoints 20
set name "flat timing $mode"

proc clock_names {pin} {
  join [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] " "
}

proc give_up {message} {
  puts "FAIL $::name: could not run: $message"
  exit 1
}

if {[catch {
  source scripts/check_corner.tcl
  set name "$name $corner"
  lassign [load_flat] slices parasitics
  set clocking [read_mode constraints/pmc_tile_$mode.sdc]

  # The register files and the bond array keep their 10% derates from the slice's own
  # constraints, which the tile's do not repeat.
  read_sdc constraints/pmc_slice_macros.sdc
} message]} {
  give_up $message
}

if {[catch {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]

  file mkdir $out
  set report $out/flat_timing_${mode}_$corner.txt
  set file [open $report w]
  puts $file "pmc_tile flat with [llength $slices] slices, mode $mode, corner $corner"
  puts $file "$parasitics, $clocking"
  puts $file [format "setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold]]

  # Flat, the tile's port budgets count from the mean over the slices' registers too,
  # while the tile's own sign-off counts from its own registers alone.
  if {![ideal_clocks]} {
    set own {}
    foreach pin [all_registers -clock_pins] {
      # in shift, case analysis leaves some clock pins without an arrival
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {abs($late) > 1e20 || abs($early) > 1e20} {
        continue
      }
      if {![string match u_slice*/* [get_full_name $pin]] && [clock_names $pin] eq "clk"} {
        lappend own [expr {($late + $early) / 2.0}]
      }
    }
    puts $file [format "clk mean arrival %.1f ps over every register, %.1f ps over the tile's own" \
      [mean_clock_arrival clk] [expr {[tcl::mathop::+ {*}$own] / max(1, [llength $own])}]]
  }
  foreach side {max min} title {setup hold} {
    puts $file "\n$title, worst $endpoints paths"
    # A path that every slice repeats is listed once, with the slices that have it.
    set rows {}
    foreach path [find_timing_paths -path_delay $side -group_path_count [expr {$endpoints * [llength $slices]}] -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      lappend rows [list [get_property $path slack] $start $end]
    }
    set listed {}
    set named {}
    foreach row [lsort -real -index 0 $rows] {
      lassign $row slack start end
      set copy ""
      regexp {^(u_slice[0-9]+)/} $end -> copy
      regsub {^u_slice[0-9]+/} $start {u_slice*/} any_start
      regsub {^u_slice[0-9]+/} $end {u_slice*/} any_end
      set key [list [format %.1f $slack] $any_start $any_end]
      if {![dict exists $listed $key]} {
        if {[dict size $listed] >= $endpoints} {
          continue
        }
        dict set named $key [list $start $end]
      }
      dict lappend listed $key $copy
    }
    dict for {key copies} $listed {
      lassign $key slack any_start any_end
      set copies [lsort -unique $copies]
      if {[llength $copies] > 1} {
        puts $file [format "%9s  %s -> %s  (%d slices)" $slack $any_start $any_end [llength $copies]]
      } else {
        puts $file [format "%9s  %s -> %s" $slack {*}[dict get $named $key]]
      }
    }
  }
  close $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
} message]} {
  give_up $message
}

set text [format "setup %.1f ps, hold %.1f ps over the tile and %d slices (%s, %s), paths in %s" \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [llength $slices] [string trim [lindex [split $parasitics ,] end]] $clocking $report]
if {$setup < 0 || $hold < 0} {
  puts "FAIL $name: $text"
  exit 1
}
puts "PASS $name: $text"
