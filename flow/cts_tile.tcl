source flow/setup.tcl

set block_master pmc_slice
set tree_cell BUFx12f_ASAP7_75t_L

# The delay cells are tree buffers too, so that a trimmed branch scales from FF
# to SS as the tree does. BUFx2 delay cells were 1.7 to 1.8 times slower at SS
# than at FF, and left trimmed branches early at FF.
set delay_cell $tree_cell

# slew limits at SS for repeaters and splits
# Register and slice clock pins are held to 62 ps, because their sign-off limit
# is 60 ps at TT and a long clock net keeps nine tenths of its SS slew there.
# Tree buffer inputs are held to 55 ps: on run tile 19's routed trunk and
# repeater nets, slew was 1.7 to 1.8 times the placement estimate, and 74 to
# 76 ps estimated came out at 127 to 138 ps against the 100 ps limit.
set tree_slew_limit 55.0
set sink_slew_limit 62.0

proc clock_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm} {
  return [get_property [clock_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        if {[output_net $inst] ne "NULL"} {
          lappend pending [output_net $inst]
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Branches of the top's tree, each as the pin that a delay goes in front of
# and the register clock pins below it: every clock gate, and every net of the
# tree that reaches registers without a gate. Registers that share a net with
# further tree buffers have no pin of their own yet (empty pin).
proc tree_branches {root} {
  set branches {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers {}
    set shared 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_gate $inst]} {
        set below [registers_below [output_net $inst]]
        if {[llength $below] > 0} {
          lappend branches [list $iterm $below]
        }
        set shared 1
      } elseif {[is_tree_buffer $inst]} {
        if {[output_net $inst] ne "NULL"} {
          lappend pending [output_net $inst]
        }
        set shared 1
      } else {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$shared || $driver eq "NULL"} {
      lappend branches [list "" $registers]
    } else {
      lappend branches [list [input_pin [$driver getInst]] $registers]
    }
  }
  return $branches
}

proc branch_means {branches} {
  set means {}
  foreach branch $branches {
    lappend means [mean_arrival [lindex $branch 1]]
  }
  return $means
}

proc xy_microns {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# count delay cells in front of one pin, at the pin
proc delay_pin {iterm count name} {
  for {set index 0} {$index < $count} {incr index} {
    clock_buffer $::delay_cell [list [clock_pin $iterm]] [xy_microns $iterm] $name
  }
}

# a buffer in front of some loads of a clock net, returned as its input pin
proc clock_buffer {cell loads location name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  [output_net $inst] setSigType CLOCK
  return [input_pin $inst]
}

# loads of a net in two halves along its longer side, each as {iterm x y}
proc load_halves {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [list $iterm] [xy_microns $iterm]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    set loads [lsort -real -index 1 $loads]
  } else {
    set loads [lsort -real -index 2 $loads]
  }
  set half [expr {[llength $loads] / 2}]
  return [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
}

proc centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
  return [list $x $y]
}

# each half of a gate's net behind a buffer at the centre of its loads
proc split_clock_net {net} {
  foreach group [load_halves $net] {
    clock_buffer $::tree_cell [lmap load $group {clock_pin [lindex $load 0]}] [centre $group] clk_split
  }
}

# Splits a buffer's net between the buffer and a copy of it on the same input
# net, each moved to the centre of its half. Registers keep their depth, which
# a split would change for part of a gated branch only.
set clone_index 0
proc clone_clock_net {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [[$net getFirstOutput] getInst]
  lassign [load_halves $net] kept moved

  set name clk_clone_$::clone_index
  incr ::clone_index
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  # A net may not share its name with an instance: Verilog declares both in
  # one scope, and the tile's netlist of run tile 17 failed to compile there.
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[input_pin $driver] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $clone_net
  }

  foreach inst [list $driver $clone] group [list $kept $moved] {
    lassign [centre $group] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
}

proc distance {from to} {
  lassign [xy_microns $from] x0 y0
  lassign [xy_microns $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Clock nets over their slew limit, driven by a cell and named by pattern. A
# net of one or two loads gets a repeater halfway to each far load over the
# limit, so that the root and the trunk keep their depth and symmetry. A wider
# net is cloned, or split below a gate.
proc repair_long_clock_nets {pattern name} {
  set block [ord::get_db_block]
  set changes 0
  for {set round 0} {$round < 8} {incr round} {
    set repeats {}
    set splits {}
    set clones {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match $pattern [$net getName]]} {
        continue
      }
      set loads {}
      set over {}
      set farthest 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lappend loads $iterm
        set farthest [expr {max($farthest, [distance $driver $iterm])}]
        set inst [$iterm getInst]
        set limit $::tree_slew_limit
        if {![is_gate $inst] && ![is_tree_buffer $inst]} {
          set limit $::sink_slew_limit
        }
        if {[get_property [clock_pin $iterm] slew_max] > $limit} {
          lappend over $iterm
        }
      }
      if {[llength $over] == 0} {
        continue
      }
      puts [format "  %s, %d loads, %.1f ps at %s" [$net getName] [llength $loads] [get_property [clock_pin [lindex $over 0]] slew_max] [[[lindex $over 0] getInst] getName]]
      if {[llength $loads] > 2 && [is_tree_buffer [$driver getInst]]} {
        lappend clones $net
        continue
      }
      if {[llength $loads] > 2} {
        lappend splits $net
        continue
      }
      foreach iterm $over {
        if {[distance $driver $iterm] >= $farthest / 2.0} {
          lappend repeats [list $driver $iterm]
        }
      }
    }
    puts "long clock nets ($pattern): [llength $repeats] repeaters, [llength $clones] clones, [llength $splits] splits"
    if {[llength $repeats] + [llength $clones] + [llength $splits] == 0} {
      break
    }
    foreach pair $repeats {
      lassign $pair driver iterm
      lassign [xy_microns $driver] x0 y0
      lassign [xy_microns $iterm] x1 y1
      clock_buffer $::tree_cell [list [clock_pin $iterm]] [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] ${name}_repeater
    }
    foreach net $clones {
      clone_clock_net $net
    }
    foreach net $splits {
      split_clock_net $net
    }
    incr changes [expr {[llength $repeats] + [llength $clones] + 2 * [llength $splits]}]
    detailed_placement
    estimate_parasitics -placement
  }
  return $changes
}

# slice insertion delay (min and max) from the Liberty view of a corner
proc insertion_delay {corner} {
  foreach file $::env(MACRO_LIBS_$corner) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "cell *\\(\"?$::block_master\"?\\)" $text]} {
      continue
    }
    set start [string first {pin("clk")} $text]
    set pin_text [string range $text $start [expr {$start + 2000}]]
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $pin_text match minimum]} {
      error "no min_clock_tree_path on $::block_master/clk in $file"
    }
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $pin_text match maximum]} {
      error "no max_clock_tree_path on $::block_master/clk in $file"
    }
    return [list $minimum $maximum]
  }
  error "no Liberty view of $::block_master at $corner"
}

proc slice_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::block_master} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

proc top_registers {} {
  set registers {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::block_master} {
      lappend registers $pin
    }
  }
  return $registers
}

proc mean_pin_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# latency figures of one corner
proc tree_report {corner file} {
  lassign [insertion_delay $corner] insertion_min insertion_max
  set slice_arrivals {}
  foreach iterm [slice_clock_pins] {
    lappend slice_arrivals [arrival $iterm]
  }
  set slice_arrivals [lsort -real $slice_arrivals]
  set slice_first [lindex $slice_arrivals 0]
  set slice_last [lindex $slice_arrivals end]
  set slice_mean [expr {[tcl::mathop::+ {*}$slice_arrivals] / [llength $slice_arrivals]}]
  set insertion_mid [expr {($insertion_min + $insertion_max) / 2.0}]

  set top_arrivals {}
  foreach pin [top_registers] {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
  set top_arrivals [lsort -real $top_arrivals]
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  set top_first [lindex $top_arrivals 0]
  set top_last [lindex $top_arrivals end]

  set slew 0.0
  set slew_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set value [get_property [clock_pin $iterm] slew_max]
      if {$value > $slew} {
        set slew $value
        set slew_pin [get_full_name [clock_pin $iterm]]
      }
    }
  }

  set sink_slew 0.0
  set sink_pin ""
  foreach pin [concat [top_registers] [lmap iterm [slice_clock_pins] {clock_pin $iterm}]] {
    set value [get_property $pin slew_max]
    if {$value > $sink_slew} {
      set sink_slew $value
      set sink_pin [get_full_name $pin]
    }
  }

  set report [open $file a]
  puts $report "corner $corner, placement parasitics, propagated clocks, latency of the rising edge in ps"
  puts $report [format "  slice clock pins          %7.1f to %7.1f, mean %7.1f" $slice_first $slice_last $slice_mean]
  puts $report [format "  slice insertion (Liberty) %7.1f to %7.1f, middle %7.1f" $insertion_min $insertion_max $insertion_mid]
  puts $report [format "  slice registers           %7.1f to %7.1f, middle %7.1f" [expr {$slice_first + $insertion_min}] [expr {$slice_last + $insertion_max}] [expr {$slice_mean + $insertion_mid}]]
  puts $report [format "  top registers on clk      %7.1f to %7.1f, mean %7.1f, %d registers" $top_first $top_last $top_mean [llength $top_arrivals]]
  puts $report [format "  top spread                %7.1f" [expr {$top_last - $top_first}]]
  puts $report [format "  slice middle minus top mean %7.1f" [expr {$slice_mean + $insertion_mid - $top_mean}]]
  puts $report [format "  worst top to slice skew   %7.1f (latest top register to earliest slice register)" [expr {$top_last - $slice_first - $insertion_min}]]
  puts $report [format "  worst slice to top skew   %7.1f (latest slice register to earliest top register)" [expr {$slice_last + $insertion_max - $top_first}]]
  puts $report [format "  worst clock pin slew      %7.1f at %s" $slew $slew_pin]
  puts $report [format "  worst register clock slew %7.1f at %s" $sink_slew $sink_pin]
  puts $report [format "  setup wns %.1f ps, hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $report
}

# The typical and fast corners are reported from the finished database, each in
# a session of its own, since a session with two corners mixes their latencies.
if {$corner ne "SS"} {
  read_db $out/4_cts.odb
  set_flow_rc
  set ::clock_tree_built 1
  read_sdc $::env(PLACE_SDC)
  source flow/scan_timing.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  tree_report $corner $out/reports/4_tree.txt
  exit
}

read_db $out/3_place.odb
# Clock wires are routed on the upper layers, which have a third of the
# platform's clock resistance (set_flow_rc).
set_flow_rc

read_sdc $::env(PLACE_SDC)
source flow/scan_timing.tcl

restrict_cells lvt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates drive their registers directly, and the x1 gate that synthesis
# maps breaks the clock slew limit on a branch of twenty: every gate becomes x4.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# clock port buffers
proc port_buffer {port_net name} {
  set block [ord::get_db_block]
  set bterm [lindex [$port_net getBTerms] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_cell] $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  return $buffer
}
foreach clock_port {clk reg_clk} {
  set port_net [[$block findBTerm $clock_port] getNet]
  set tree_net [odb::dbNet_create $block ${clock_port}_tree]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [port_buffer $port_net ${clock_port}_port_buffer]
  [$buffer findITerm Y] connect $tree_net
}

# slices off the tree
# The tree builder would balance the top's registers against the slices'
# Liberty insertion delay, which spreads them over hundreds of picoseconds.
# The slices get a trunk of their own once the top's tree is built.
set slice_pins [slice_clock_pins]
foreach iterm $slice_pins {
  $iterm disconnect
}
global_connect
detailed_placement

clock_tree_synthesis \
  -sink_clustering_enable \
  -repair_clock_nets \
  -root_buf $tree_cell \
  -buf_list [list $tree_cell]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# far registers
# The tree builder hung u_rsp_xbar.grant_port[12]_reg on a leaf whose driver
# stands 74 um away and whose other eight registers within 8 um of it (run
# tile 25: the leaf net was routed over 98 um, 84 um of it on M3, and the
# register's clock pin read 74.0 ps at TT against the limit of 60, where the
# placement estimate had passed). A register more than 40 um from its leaf's
# driver and more than twice the leaf's median distance moves to the leaf,
# below the same clock gate or none, whose driver stands nearest to it.
proc tree_gate {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [input_pin $inst]
    if {$input eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return [$inst getName]
    }
  }
  error "no end to the clock path above [$inst getName]"
}
proc move_far_registers {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![is_gate $inst] && ![is_tree_buffer $inst]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] > 0} {
      lappend leaves [list $net $driver $registers [tree_gate [$driver getInst]]]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net driver registers gate
    set distances [lmap iterm $registers {distance $driver $iterm}]
    set median [lindex [lsort -real $distances] [expr {[llength $distances] / 2}]]
    foreach iterm $registers length $distances {
      if {$length <= 40.0 || $length <= 2.0 * $median} {
        continue
      }
      set nearest ""
      set nearest_distance $length
      foreach other $leaves {
        lassign $other other_net other_driver other_registers other_gate
        if {$other_net eq $net || $other_gate ne $gate} {
          continue
        }
        set d [distance $other_driver $iterm]
        if {$d < $nearest_distance} {
          set nearest $other_net
          set nearest_distance $d
        }
      }
      if {$nearest eq ""} {
        continue
      }
      puts [format "  %s, %.1f um from its leaf %s (median %.1f um), onto %s, %.1f um" [[$iterm getInst] getName] $length [$net getName] $median [$nearest getName] $nearest_distance]
      $iterm disconnect
      $iterm connect $nearest
      incr moved
    }
  }
  return $moved
}
set far_registers [move_far_registers]
puts "far registers: $far_registers moved"
if {$far_registers > 0} {
  estimate_parasitics -placement
}

# long tree nets
# The tree builder strings up to 14 leaf buffers along the pass-through station
# on one net, leaves a crossbar gate 144 um from the only buffer it drives, and
# puts the register tree's root 150 um from the port buffer. These nets are
# repaired before the branches are trimmed, so that the trim sees their delay.
set long_net_cells [repair_long_clock_nets * clk]

# top branches to one latency
# The tree builder's own balancing of gated against free branches leaves the
# top's registers spread over about 120 ps at SS. Every branch that is early
# against the target gets delay cells in front of it, in two passes, the
# second on measured cell delays. The target leaves out the latest 2% of the
# registers, whose branches would otherwise set every other one.
set branches [tree_branches [$block findNet clk_tree]]
set means [branch_means $branches]
set weighted {}
foreach branch $branches mean $means {
  lappend weighted [list $mean [llength [lindex $branch 1]]]
}
set register_count [tcl::mathop::+ {*}[lmap item $weighted {lindex $item 1}]]
set counted 0
foreach item [lsort -index 0 -real $weighted] {
  incr counted [lindex $item 1]
  set target [lindex $item 0]
  if {$counted >= 0.98 * $register_count} {
    break
  }
}
puts "top branches [llength $branches], target latency [format %.1f $target] ps"

# late branches onto early nets
# The tree builder places the level buffers of some of the strip's ungated
# registers up to 150 um east of them, and the long-net repair then strings
# repeaters back to them, so those branches end 50 to 65 ps after the target
# and break the port skew limit. Delay cells cannot make a branch earlier, so
# a branch more than 20 ps late is moved onto the input net of the nearest
# early branch that no gate drives, and buffers left without loads are removed.
proc gated {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[is_gate $inst]} {
      return 1
    }
    set input [input_pin $inst]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc remove_unloaded {net} {
  set removed 0
  while {[$net getFirstOutput] ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set inst [[$net getFirstOutput] getInst]
    if {![is_tree_buffer $inst]} {
      return $removed
    }
    set upper [[input_pin $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upper
  }
  return $removed
}

set early {}
foreach branch $branches mean $means {
  set pin [lindex $branch 0]
  if {$pin ne "" && $mean <= $target && ![gated [$pin getNet]]} {
    lappend early $pin
  }
}
set moved_branches 0
set removed_cells 0
foreach branch $branches mean $means {
  lassign $branch pin registers
  if {$mean <= $target + 20.0} {
    continue
  }
  # a leaf net with a dummy load has no pin of its own, so its buffer moves
  if {$pin eq ""} {
    set driver [[[lindex $registers 0] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set pin [input_pin [$driver getInst]]
  }
  set nearest ""
  set nearest_distance 0.0
  foreach other $early {
    set length [distance $pin $other]
    if {[$other getNet] ne [$pin getNet] && ($nearest eq "" || $length < $nearest_distance)} {
      set nearest $other
      set nearest_distance $length
    }
  }
  if {$nearest eq ""} {
    continue
  }
  puts [format "  %s at %.1f ps onto the net of %s/%s, %.1f um away" [[$pin getInst] getName] $mean [[$nearest getInst] getName] [[$nearest getMTerm] getName] $nearest_distance]
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect [$nearest getNet]
  incr removed_cells [remove_unloaded $old_net]
  incr moved_branches
}
puts "late branches: $moved_branches moved, $removed_cells tree buffers removed"
if {$moved_branches > 0} {
  estimate_parasitics -placement
  incr long_net_cells [repair_long_clock_nets * clk]
  set means [branch_means $branches]
}

# first pass on an estimated cell delay
# The pass aims at nine tenths of each branch's lead, because the second pass
# can only add delay and whole cells from it overshot by 10 to 15 ps. A branch
# without a pin of its own gets a buffer for its registers, which counts as
# one of its stages.
set stage_delay 16.0
set trim_cells 0
set added {}
set updated {}
foreach branch $branches mean $means {
  lassign $branch pin registers
  set stages [expr {int(floor(0.9 * ($target - $mean) / $stage_delay))}]
  if {$stages > 0 && $pin eq ""} {
    set loads [lmap iterm $registers {clock_pin $iterm}]
    set pin [clock_buffer $tree_cell $loads [xy_microns [lindex $registers 0]] clk_branch]
    incr trim_cells
    delay_pin $pin [expr {$stages - 1}] clk_trim
    incr trim_cells [expr {$stages - 1}]
  } elseif {$stages > 0} {
    delay_pin $pin $stages clk_trim
    incr trim_cells $stages
  }
  lappend added [expr {max($stages, 0)}]
  lappend updated [list $pin $registers]
}
set branches $updated
detailed_placement
estimate_parasitics -placement
set before $means
set means [branch_means $branches]
set moved 0.0
set stages_total 0
foreach old $before new $means count $added {
  if {$count > 0} {
    set moved [expr {$moved + $new - $old}]
    incr stages_total $count
  }
}
if {$stages_total > 0} {
  set stage_delay [expr {$moved / $stages_total}]
}
puts "trim pass 1: $trim_cells cells, [format %.1f $stage_delay] ps a delay cell"

proc trims_in_front {pin} {
  set trims {}
  set net [$pin getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match clk_trim* [$inst getName]]} {
      break
    }
    lappend trims $inst
    set net [[input_pin $inst] getNet]
  }
  return $trims
}

# second pass in finer steps
# A trim cell changed to BUFx24 adds about 7 ps at SS and scales to FF as the
# BUFx12f does, so each branch takes the count of added cells and of changed
# cells that comes nearest its target. Whole cells alone left the branches
# spread over the 18 ps of one cell.
set fine_cell BUFx24_ASAP7_75t_L
set fine_step 7.0
set fine_cells 0
set fine_changes {}
set updated {}
foreach branch $branches mean $means {
  lassign $branch pin registers
  set need [expr {$target - $mean}]
  set best_error [expr {abs($need)}]
  set best {0 0}
  if {$pin ne ""} {
    set existing [llength [trims_in_front $pin]]
    for {set stages 0} {$stages <= int($need / $stage_delay) + 1} {incr stages} {
      for {set changes 0} {$changes <= $existing + $stages} {incr changes} {
        set error [expr {abs($need - $stages * $stage_delay - $changes * $fine_step)}]
        if {$error < $best_error - 0.5} {
          set best_error $error
          set best [list $stages $changes]
        }
      }
    }
  } elseif {$need > $stage_delay / 2.0} {
    set loads [lmap iterm $registers {clock_pin $iterm}]
    set pin [clock_buffer $tree_cell $loads [xy_microns [lindex $registers 0]] clk_branch]
    incr trim_cells
  }
  lassign $best stages changes
  if {$stages > 0} {
    delay_pin $pin $stages clk_trim
    incr trim_cells $stages
  }
  if {$changes > 0} {
    lappend fine_changes [list $pin $changes]
  }
  lappend updated [list $pin $registers]
}
set branches $updated

# Cells are changed only after every insertion, because an insertion stops
# on parasitics that a changed cell has left out of date (EST-0104).
foreach item $fine_changes {
  lassign $item pin changes
  foreach inst [lrange [trims_in_front $pin] 0 [expr {$changes - 1}]] {
    replace_cell [get_cells [$inst getName]] $fine_cell
    incr fine_cells
  }
}
detailed_placement
estimate_parasitics -placement
set means [branch_means $branches]
puts "trim pass 2: $trim_cells cells, $fine_cells of them BUFx24"
puts "top branch means [format %.1f [tcl::mathfunc::min {*}$means]] to [format %.1f [tcl::mathfunc::max {*}$means]] ps"

# slice trunk
# A buffer at the clock port feeds a binary tree that first splits between
# the slice columns, then halves each column in the strip or the middle
# channel. Each buffer stands at the centre of its sinks, so every slice sees
# the same wire and buffer count. Sinks are tapped half a channel west of the
# slices' clock pins.
set columns [dict create]
foreach iterm $slice_pins {
  lassign [xy_microns $iterm] x y
  dict lappend columns [format %.0f $x] $iterm
}
set column_keys [lsort -real [dict keys $columns]]
set channel 10.0
if {[llength $column_keys] > 1} {
  set west_edge 0
  foreach iterm [dict get $columns [lindex $column_keys 0]] {
    set west_edge [expr {max($west_edge, [[[$iterm getInst] getBBox] xMax])}]
  }
  set east_edge [[[[lindex [dict get $columns [lindex $column_keys 1]] 0] getInst] getBBox] xMin]
  set channel [expr {double($east_edge - $west_edge) / $dbu}]
}
set sinks {}
foreach iterm $slice_pins {
  lassign [xy_microns $iterm] x y
  lappend sinks [list $iterm [expr {$x - $channel / 2.0}] $y]
}

set trunk_index 0
proc build_trunk {net sinks} {
  if {[llength $sinks] == 1} {
    [lindex $sinks 0 0] connect $net
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set name clk_slice_trunk_$::trunk_index
  incr ::trunk_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_cell] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output

  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 1.0} {
    set sorted [lsort -real -index 1 $sinks]
  } else {
    set sorted [lsort -real -index 2 $sinks]
  }
  set half [expr {[llength $sorted] / 2}]
  build_trunk $output [lrange $sorted 0 [expr {$half - 1}]]
  build_trunk $output [lrange $sorted $half end]
}

set port_net [[$block findBTerm clk] getNet]
set slice_buffer [port_buffer $port_net clk_slice_port_buffer]
set slice_root [odb::dbNet_create $block clk_slice_root]
$slice_root setSigType CLOCK
[$slice_buffer findITerm Y] connect $slice_root
build_trunk $slice_root $sinks
detailed_placement
estimate_parasitics -placement
incr long_net_cells [repair_long_clock_nets clk_slice* clk_slice]

# root delay
# The slices' registers are taken at their pin latency plus the middle of the
# Liberty view's insertion range. Delay cells go in front of the port buffer
# of whichever side is early, so that both trees keep their own balance.
lassign [insertion_delay $corner] insertion_min insertion_max
set insertion_mid [expr {($insertion_min + $insertion_max) / 2.0}]
set top_registers [top_registers]
set top_buffer [$block findInst clk_port_buffer]
for {set round 0} {$round < 40} {incr round} {
  set gap [expr {[mean_arrival $slice_pins] + $insertion_mid - [mean_pin_arrival $top_registers]}]
  puts "slice minus top [format %.1f $gap] ps"
  if {abs($gap) < $stage_delay / 2.0} {
    break
  }
  if {$gap > 0} {
    delay_pin [$top_buffer findITerm A] 1 clk_top_delay
  } else {
    delay_pin [$slice_buffer findITerm A] 1 clk_slice_delay
  }
  estimate_parasitics -placement
}
detailed_placement
write_db $out/4_tree.odb

# timing against the built tree
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew
restrict_cells slvt
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 200
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/4_cts.odb

estimate_parasitics -placement
set report [open $out/reports/4_tree.txt w]
puts $report "top branches [llength $branches], $trim_cells delay cells in front of early branches, $fine_cells of them BUFx24"
puts $report "slice trunk [expr {$trunk_index + 1}] buffers"
puts $report "long clock nets $long_net_cells repeaters and split buffers"
puts $report "far registers $far_registers moved to a nearer leaf"
close $report
tree_report $corner $out/reports/4_tree.txt
foreach report_corner {TT FF} {
  exec env CORNER=$report_corner openroad -no_init -no_splash -exit flow/cts_tile.tcl >@ stdout 2>@ stderr
}
