set level pmc_slice
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set out build/checks
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
}
set name "clock slew $level $mode"

proc give_up {message} {
  puts "FAIL $::name: could not run: $message"
  exit 1
}

if {[catch {
  source scripts/check_corner.tcl
  set name "$name $corner"
  set source [load_level $level]
  set sdc constraints/${level}_$mode.sdc
  if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
  }
  set clocking [read_mode $sdc]
} message]} {
  give_up $message
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[get_property $pin is_register_clock]} {
    return "register clock"
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(fakeregfile|pmc_)} $cell]} {
    return macro
  }
  if {[string match ICG* $cell]} {
    return "clock gate"
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
    return "buffer or inverter"
  }
  regsub {x[0-9p]+.*$} $cell {} family
  return "other $family"
}

if {[catch {
  # the clock path limits as the timer holds them
  file mkdir $out
  set held $out/clock_slew_${level}_${mode}_$corner.sdc
  write_sdc -no_timestamp $held
  set file [open $held]
  set limits {}
  foreach line [split [read $file] "\n"] {
    if {![string match "set_max_transition *-clock_path*" $line]} {
      continue
    }
    if {![regexp {\s([0-9.]+)\s+\[get_clocks \{([^\}]*)\}\]} $line -> value clocks]} {
      give_up "cannot read the limit in: $line"
    }
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
  close $file
  set unlimited {}
  foreach clock [all_clocks] {
    if {![dict exists $limits [get_name $clock]]} {
      lappend unlimited [get_name $clock]
    }
  }
  if {![dict size $limits]} {
    puts "FAIL $name: the constraints set no set_max_transition -clock_path"
    exit 1
  }

  # every pin of every tree, from the clock ports to the sinks
  set pins {}
  set unclocked {}
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
      lappend pins $pin
    } elseif {[get_property $pin is_clock] && ![get_property $pin is_hierarchical]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
      lappend pins $clock_source
    }
  }

  set worst {}
  set over {}
  set checked 0
  foreach pin $pins {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    set limit ""
    foreach clock $clocks {
      if {[dict exists $limits $clock] && ($limit eq "" || [dict get $limits $clock] < $limit)} {
        set limit [dict get $limits $clock]
      }
    }
    if {$limit eq ""} {
      continue
    }
    incr checked
    set slew [get_property $pin slew_max]
    set kind [pin_kind $pin]
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 1]} {
      dict set worst $kind [list [get_full_name $pin] $slew $limit]
    }
    dict incr count $kind
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin] $limit]
    }
  }

  puts "$source, $clocking"
  puts [format "%-20s %7s %9s %7s  %s" kind pins "worst ps" limit pin]
  dict for {kind item} $worst {
    lassign $item pin slew limit
    puts [format "%-20s %7d %9.1f %7.1f  %s" $kind [dict get $count $kind] $slew $limit $pin]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $item slew pin limit
    puts [format "over %7.1f ps (limit %.1f)  %s" $slew $limit $pin]
  }

  set figure 0.0
  set where ""
  dict for {kind item} $worst {
    if {[lindex $item 1] > $figure} {
      lassign $item where figure
    }
  }
  set limit_text [join [lmap {clock value} $limits { format "%s %g ps" $clock $value }] ", "]
  set text [format "worst %.1f ps at %s over %d clock pins, limit %s" $figure $where $checked $limit_text]
  if {[llength $unlimited]} {
    append text ", no limit on [join $unlimited {, }]"
  }
  if {[llength $unclocked]} {
    append text ", [llength $unclocked] clock pins that no clock reaches ([lrange [lsort $unclocked] 0 2])"
  }
  if {!$checked || [llength $over] || [llength $unlimited] || [llength $unclocked]} {
    puts "FAIL $name: [llength $over] pins over, $text"
    exit 1
  }
  puts "PASS $name: $text"
} message]} {
  give_up $message
}
