source flow/setup.tcl

read_db $out/3_place.odb
# Clock wires are routed on the upper layers, which have a third of the
# platform's clock resistance (set_flow_rc).
set_flow_rc

read_sdc $::env(PLACE_SDC)
source flow/scan_timing.tcl

restrict_cells lvt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memory clock pins off the tree
# The tree builder would give the register files and the bond array a macro tree
# of their own, clocked well ahead of the flops, so their pins join the register
# tree's nearest leaf after it is built. The slices stay on the top's tree.
set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeregfile_* $master] && $master ne "pmc_bond_array"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    lappend macro_pins [list $iterm [$net getName]_tree]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [llength $macro_pins]"

# Clock gates drive their registers directly, and the x1 gate that synthesis
# maps breaks the clock slew limit on a branch of twenty: every gate becomes x4.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates upsized: $gates"

# clock port buffers
# Each clock port drives one buffer at its pin, so that the port's own wire
# stays short and within the clock slew limit under the port's weak driver.
foreach clock_port {clk reg_clk} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} {
    continue
  }
  set port_net [$bterm getNet]
  set tree_net [odb::dbNet_create $block ${clock_port}_tree]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${clock_port}_port_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

clock_tree_synthesis \
  -sink_clustering_enable \
  -repair_clock_nets \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L}
write_db $out/4_tree.odb

# The leaves of the tree below a root net: nets driven by a tree buffer that
# reach register clock pins, without crossing a clock gate.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $name]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[string match SDF* $name]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getAvgXY]
    }
  }
  error "clock net [$net getName] has no driver"
}

# memory clock pins onto the nearest leaf
foreach item $macro_pins {
  lassign $item iterm root_name
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock net $root_name is gone after the tree was built"
  }
  set leaves [tree_leaves $root]
  if {[llength $leaves] == 0} {
    error "no register leaf below $root_name for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [net_driver_xy $leaf] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # The macro's clock pins (25 fF each on a 128x64) get a buffer of their own
  # beside the leaf's buffer, driven from the same net, so that the leaf keeps
  # the load that the tree was built for.
  set leaf_driver ""
  foreach driver_pin [$best getITerms] {
    if {[$driver_pin isOutputSignal]} {
      set leaf_driver [$driver_pin getInst]
    }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set macro [$iterm getInst]
  set buffer_name [$macro getName]_clock_buffer
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $buffer_name]
    # the net is named apart from the buffer: Verilog declares both in one scope
    set macro_net [odb::dbNet_create $block [$macro getName]_clock]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_net
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
  }
  $iterm connect [[$buffer findITerm Y] getNet]
  puts "[$macro getName]/[[$iterm getMTerm] getName] on $buffer_name, fed beside [$leaf_driver getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from it"
}

# registers across a macro from their leaf buffer
# A leaf buffer that the tree builder drops on a macro is legalized to one side
# of it, and the leaf then routes on M2 and M3 around the macro to registers on
# the other side: u_rob.g_tag[27]'s leaf took 91 um and 71.4 ps at TT against
# 9.6 ps estimated (run slice 14). Such registers get a buffer of their own on
# their side, fed from the leaf buffer's input net.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc macro_between {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {min($x0, $x1) < $left && max($x0, $x1) > $right && min($y0, $y1) > $bottom && max($y0, $y1) < $top} {
      return 1
    }
  }
  return 0
}
set far_registers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x1 y1
    if {[macro_between $x0 $y0 $x1 $y1]} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set leaf_driver [$driver getInst]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] [$leaf_driver getName]_far]
  set far_net [odb::dbNet_create $block [$net getName]_far]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  lassign [[lindex $far 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr far_registers [llength $far]
}
puts "registers across a macro from their leaf, given a buffer of their own: $far_registers"
global_connect

# timing against the built tree
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk nets split in two
# The tree's buffers drive 6 to 16 buffers each on the trunk, and routed
# without a non-default rule those nets reached 130.1 ps of slew at SS at the
# leaf buffers' inputs, against the clock limit of 100 ps, where the placement
# estimate read about 98 ps with M4's extracted figure (run slice 23). Each
# trunk net whose worst input slew that estimate puts over 60 ps gets a second
# driver of the same size, fed from the same net, which takes the half of the
# loads on one side of the net's median along its longer side.
set_wire_rc -clock -resistance 2.03083E-02 -capacitance 2.40581E-01
estimate_parasitics -placement
set trunk_splits 0
for {set pass 0} {$pass < 4} {incr pass} {
  set split_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUFx12f* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set buffers 0
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
      set slew [get_property [get_pins [$iterm getName /]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$buffers > 0 && [llength $loads] >= 4 && $worst > 60.0} {
      lappend split_nets [list $net $driver $loads]
    }
  }
  if {[llength $split_nets] == 0} {
    break
  }
  foreach item $split_nets {
    lassign $item net driver loads
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered {}
    foreach iterm $loads x $xs y $ys {
      lappend ordered [list $iterm [expr {$axis == 0 ? $x : $y}] $x $y]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set leaf_driver [$driver getInst]
    set name [$leaf_driver getName]_split
    while {[$block findInst $name] ne "NULL"} {
      append name _1
    }
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
      lassign $entry iterm position x y
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    incr trunk_splits
  }
  # the timer takes the new buffers into the clock network only with the SDC read again
  read_sdc $::env(PLACE_SDC)
  source flow/scan_timing.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
puts "trunk nets split: $trunk_splits"
global_connect
set_flow_rc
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
