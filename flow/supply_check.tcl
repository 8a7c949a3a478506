# every supply pin on its net, and each net's grid in one piece
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins unconnected"
}
check_power_grid -net VDD -error_file $out/reports/grid_VDD.rpt
check_power_grid -net VSS -error_file $out/reports/grid_VSS.rpt
