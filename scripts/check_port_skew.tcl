set level pmc_slice
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set limit 56.0
if {[info exists ::env(LIMIT_PS)]} {
  set limit $::env(LIMIT_PS)
}
set name "port skew $level"

proc give_up {message} {
  puts "FAIL $::name: could not run: $message"
  exit 1
}

if {[catch {
  source scripts/check_corner.tcl
  set name "$name $corner"
  if {$level eq "flat"} {
    lassign [load_flat] slices source
    set sdc constraints/pmc_tile_$mode.sdc
  } else {
    set source [load_level $level]
    set slices {}
    foreach inst [get_cells -filter "ref_name==pmc_slice" *] {
      lappend slices [get_full_name $inst]
    }
    set slices [lsort -dictionary $slices]
    set sdc constraints/${level}_$mode.sdc
  }
  set clocking [read_mode $sdc]
} message]} {
  give_up $message
}

proc connected {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_leaf]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

proc cell_of {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# A slice instance is no register here: its clock pin arrives before the slice's
# own tree, and its registers are measured in the flat run.
proc clock_pin {pin} {
  if {[cell_of $pin] eq "pmc_slice"} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# The register clock pins that a pin reaches through buffers and inverters: forward
# from a load to the registers that sample it, backward from a driver to the register
# that drives it.
proc registers_from {pin direction} {
  set found {}
  set waiting [list $pin]
  while {[llength $waiting]} {
    set pin [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[$pin is_top_level_port]} {
      continue
    }
    set clock [clock_pin $pin]
    if {$clock ne ""} {
      lappend found $clock
      continue
    }
    if {![regexp {^(BUF|HB|INV)} [cell_of $pin]]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    foreach other [get_pins -of_objects $inst] {
      if {$direction eq "forward" && [$other is_driver]} {
        foreach next [connected $other] {
          if {[$next is_load]} {
            lappend waiting $next
          }
        }
      } elseif {$direction eq "backward" && [$other is_load] && ![get_property $other is_clock]} {
        foreach next [connected $other] {
          if {[$next is_driver]} {
            lappend waiting $next
          }
        }
      }
    }
  }
  return $found
}

# The boundary pins of a group: the level's own ports, or a slice instance's pins.
# Clocks and scan_en are left out, because scan_en reaches every flop.
proc boundary_pins {group} {
  set pins {}
  if {$group eq "ports"} {
    foreach port [get_ports *] {
      set pin [sta::get_port_pin $port]
      if {![$pin is_pwr_gnd]} {
        lappend pins $pin
      }
    }
  } else {
    foreach pin [get_pins $group/*] {
      if {![$pin is_pwr_gnd]} {
        lappend pins $pin
      }
    }
  }
  set clock_names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_names [get_full_name $source]
    }
  }
  lmap pin $pins {
    set port [lindex [split [get_full_name $pin] /] end]
    expr {$port in $clock_names || $port eq "scan_en" ? [continue] : $pin}
  }
}

# Registers on both sides of each boundary pin. For the level's ports the outside is
# the world. For a slice instance it is the tile, and the inside is seen only flat.
proc group_registers {group} {
  set registers [dict create outside {} inside {}]
  set missing [dict create inside {} outside {}]
  foreach pin [boundary_pins $group] {
    set direction [get_property $pin direction]
    set found [dict create inside 0 outside 0]
    foreach other [connected $pin] {
      if {$group eq "ports"} {
        set side inside
      } elseif {[string match $group/* [get_full_name $other]]} {
        set side inside
      } else {
        set side outside
      }
      if {$side eq "inside"} {
        set forward [expr {$direction eq "input"}]
      } else {
        set forward [expr {$direction eq "output"}]
      }
      if {$forward && [$other is_load]} {
        set clocks [registers_from $other forward]
      } elseif {!$forward && [$other is_driver]} {
        set clocks [registers_from $other backward]
      } else {
        continue
      }
      if {[llength $clocks]} {
        dict set found $side 1
        dict lappend registers $side {*}$clocks
      }
    }
    if {$group eq "ports"} {
      set sides inside
    } elseif {$::level eq "flat"} {
      set sides {inside outside}
    } else {
      set sides outside
    }
    foreach side $sides {
      if {![dict get $found $side]} {
        dict lappend missing $side [get_full_name $pin]
      }
    }
  }
  list $registers $missing
}

# clock arrival at the rising edge, midway between early and late
proc arrival {clock_pin} {
  expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0}
}

proc summary {clock_pins} {
  set clock_pins [lsort -unique $clock_pins]
  if {![llength $clock_pins]} {
    return [list 0 "" "" ""]
  }
  set times [lmap pin $clock_pins { arrival $pin }]
  set total [tcl::mathop::+ {*}$times]
  list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$total / [llength $times]}]
}

proc clock_name {clock_pin} {
  join [lsort [lmap clock [get_property $clock_pin clocks] { get_name $clock }]] " "
}

# The level's ports are split by the clock of their registers, because reg_clk and clk
# arrivals have nothing to do with each other.
if {[catch {
  set groups [concat ports $slices]
  set rows {}
  set worst 0.0
  set worst_group ""
  set examples {}
  foreach group $groups {
    lassign [group_registers $group] registers missing
    set not_direct {}
    foreach side {inside outside} {
      set pins [dict get $missing $side]
      lappend examples {*}[lrange $pins 0 1]
      lappend not_direct [llength $pins]
    }
    if {$group eq "ports" || ![llength [dict get $registers inside]]} {
      set not_direct [lindex $not_direct [expr {$group eq "ports" ? 0 : 1}]]
    } else {
      set not_direct [join $not_direct /]
    }

    set parts {}
    foreach side {inside outside} {
      foreach clock_pin [lsort -unique [dict get $registers $side]] {
        set key [expr {$group eq "ports" ? "ports [clock_name $clock_pin]" : $group}]
        dict lappend parts $key $side $clock_pin
      }
    }
    if {![dict size $parts]} {
      lappend rows [list $group 0 0 - - - - $not_direct]
    }
    dict for {key items} $parts {
      set sides [dict create inside {} outside {}]
      foreach {side clock_pin} $items {
        dict lappend sides $side $clock_pin
      }
      lassign [summary [dict get $sides inside]] inside_count inside_early inside_late inside_mean
      lassign [summary [dict get $sides outside]] outside_count outside_early outside_late outside_mean
      lassign [summary [concat [dict get $sides inside] [dict get $sides outside]]] count early late mean
      set spread [expr {$late - $early}]
      if {$spread >= $worst} {
        set worst $spread
        set worst_group $key
      }
      set offset [expr {$inside_count && $outside_count ? [format %.1f [expr {$inside_mean - $outside_mean}]] : "-"}]
      lappend rows [list $key $inside_count $outside_count [format %.1f $early] [format %.1f $late] [format %.1f $spread] $offset $not_direct]
    }
  }
} message]} {
  give_up $message
}

puts "$source, $clocking, mode $mode"
puts [format "%-14s %7s %8s %9s %9s %9s %10s %11s" group inside outside "early ps" "late ps" "spread ps" "offset ps" "not direct"]
foreach row $rows {
  puts [format "%-14s %7s %8s %9s %9s %9s %10s %11s" {*}$row]
}
if {[llength $examples]} {
  puts "not direct: no register through buffers and inverters, as at [lrange $examples 0 5]"
}

set text [format "widest spread %.1f ps in %s over %d groups, limit %g ps" $worst $worst_group [llength $rows] $limit]
if {[ideal_clocks]} {
  puts "FAIL $name: ideal clocks have no arrival spread to measure, $text"
  exit 1
}
if {$worst > $limit} {
  puts "FAIL $name: $text"
  exit 1
}
puts "PASS $name: $text"
