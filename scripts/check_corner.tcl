set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner ni {SS TT FF}} {
  error "corner $corner is none of SS, TT and FF"
}
set corner_name [string tolower $corner]

if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
set threads 3
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count $threads
}

# standard cells of every Vt, so that a swapped cell links too
proc read_cell_liberty {} {
  foreach vt {LVT RVT SLVT} {
    foreach name [list \
      AO_${vt}_${::corner}_nldm_211120.lib.gz \
      INVBUF_${vt}_${::corner}_nldm_220122.lib.gz \
      OA_${vt}_${::corner}_nldm_211120.lib.gz \
      SIMPLE_${vt}_${::corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${::corner}_nldm_220123.lib] {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
}

# The register files have a typical view only, which serves every corner.
proc read_macro_liberty {level} {
  switch $level {
    pmc_slice {
      set files [list \
        $::platform/lib/NLDM/fakeregfile_32x46.lib \
        $::platform/lib/NLDM/fakeregfile_128x64.lib \
        views/pmc_bond_array_$::corner_name.lib]
    }
    pmc_tile {
      set files [list build/pmc_slice/pmc_slice_$::corner_name.lib]
    }
    default {
      error "unknown level $level"
    }
  }
  foreach file $files {
    if {![file readable $file]} {
      error "$file is missing"
    }
    read_liberty $file
  }
}

proc require_file {variable} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
  set file $::env($variable)
  if {![file readable $file]} {
    error "$variable: $file is missing"
  }
  return $file
}

# Parasitics are left out only when PARASITICS=none says so, and ideal clocks only when
# CLOCKS=ideal does, as for a placed database before its tree.
proc without_parasitics {} {
  expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "none"}
}

proc ideal_clocks {} {
  expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}
}

# one level, from a database or from a netlist and its SPEF
proc load_level {level} {
  read_cell_liberty
  read_macro_liberty $level
  if {[info exists ::env(ODB)]} {
    if {[info commands read_db] eq ""} {
      error "a database needs openroad"
    }
    read_db [require_file ODB]
    source $::platform/setRC.tcl
    # clock wires as the flow's tree step estimates them
    set_wire_rc -clock -layer M5
    return "[file tail $::env(ODB)], placement parasitics"
  }
  read_verilog [require_file NETLIST]
  link_design $level
  if {[without_parasitics]} {
    return "[file tail $::env(NETLIST)], no parasitics"
  }
  read_spef [require_file SPEF]
  return "[file tail $::env(NETLIST)], [file tail $::env(SPEF)]"
}

# one mode, with the clocks propagated
proc read_mode {sdc} {
  if {![file readable $sdc]} {
    error "$sdc is missing"
  }
  set ::clock_tree_built [expr {![ideal_clocks]}]
  read_sdc $sdc
  if {!$::clock_tree_built} {
    return "ideal clocks"
  }
  set_propagated_clock [all_clocks]
  if {[info exists ::env(ODB)]} {
    estimate_parasitics -placement
  }
  return "propagated clocks"
}

# the tile flat, each slice instance with the slice's SPEF
proc load_flat {} {
  read_cell_liberty
  read_macro_liberty pmc_slice
  read_verilog [require_file TILE_NETLIST]
  read_verilog [require_file SLICE_NETLIST]
  link_design pmc_tile
  set slices {}
  foreach inst [get_cells -filter "ref_name==pmc_slice" *] {
    lappend slices [get_full_name $inst]
  }
  if {![llength $slices]} {
    error "the tile holds no pmc_slice"
  }
  set slices [lsort -dictionary $slices]
  set netlists "[file tail $::env(TILE_NETLIST)] and [file tail $::env(SLICE_NETLIST)]"
  if {[without_parasitics]} {
    return [list $slices "$netlists, no parasitics"]
  }
  read_spef [require_file TILE_SPEF]
  set slice_spef [require_file SLICE_SPEF]
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  list $slices "$netlists, [file tail $::env(TILE_SPEF)] and [file tail $slice_spef] on [llength $slices] slices"
}
