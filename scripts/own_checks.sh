#!/bin/bash
# usage: scripts/own_checks.sh [slice|tile|all]
# Runs the project's own checks on the final layouts and on the netlists and
# parasitics of the sign-off runs in build/signoff/pmc_slice and pmc_tile.
# Every check runs, and the script fails if any of them failed or could not run.
set -uo pipefail

scope=${1:-all}
out=build/checks
mkdir -p "$out/logs"
summary=$out/summary.txt
: > "$summary"
status=0

openroad_run="openroad -no_init -no_splash -exit"
sta_run="sta -no_init -no_splash -exit"
signoff_dir=build/signoff

run() {
  local name=$1
  shift
  local log=$out/logs/$name.log
  if env "$@" > "$log" 2>&1; then
    echo "PASS  $name" | tee -a "$summary"
  else
    echo "FAIL  $name  ($log)" | tee -a "$summary"
    status=1
  fi
  grep -E '^(PASS|FAIL|LATENCY)' "$log" | tail -3 | sed 's/^/      /' | tee -a "$summary"
}

levels=()
case $scope in
  slice) levels=(pmc_slice) ;;
  tile) levels=(pmc_tile) ;;
  all) levels=(pmc_slice pmc_tile) ;;
  *) echo "unknown scope $scope"; exit 2 ;;
esac

for level in "${levels[@]}"; do
  netlist=$signoff_dir/$level/layout/final.v
  slice_netlist=$signoff_dir/pmc_slice/layout/final.v

  # gate-level simulations
  if [ "$level" = pmc_tile ]; then
    run ${level}_scan_shift scripts/gatesim.sh scan_shift $level "$netlist" "$slice_netlist"
    run ${level}_reset_x scripts/gatesim.sh reset_x $level "$netlist" "$slice_netlist"
  else
    run ${level}_scan_shift scripts/gatesim.sh scan_shift $level "$netlist"
    run ${level}_reset_x scripts/gatesim.sh reset_x $level "$netlist"
  fi

  # clock slew at every corner and mode, skew at the port registers
  for corner in SS TT FF; do
    for mode in func shift; do
      run ${level}_clock_slew_${mode}_$corner LEVEL=$level MODE=$mode CORNER=$corner NETLIST="$netlist" \
        SPEF=$signoff_dir/$level/parasitics/$corner.spef $sta_run scripts/check_clock_slew.tcl
    done
    run ${level}_port_skew_$corner LEVEL=$level CORNER=$corner NETLIST="$netlist" \
      SPEF=$signoff_dir/$level/parasitics/$corner.spef $sta_run scripts/check_port_skew.tcl
  done
done

if [ "$scope" = all ]; then
  tile_netlist=$signoff_dir/pmc_tile/layout/final.v
  slice_netlist=$signoff_dir/pmc_slice/layout/final.v

  # Vt share, utilization, outline and channels
  run vt_share SLICE_ODB=build/pmc_slice/6_final.odb TILE_ODB=build/pmc_tile/6_final.odb $openroad_run scripts/check_vt.tcl
  run outline SLICE_ODB=build/pmc_slice/6_final.odb TILE_ODB=build/pmc_tile/6_final.odb $openroad_run scripts/check_outline.tcl

  # flat timing of the tile with every slice, and skew across the slice links
  for corner in SS FF; do
    for mode in func shift; do
      run flat_timing_${mode}_$corner MODE=$mode CORNER=$corner TILE_NETLIST="$tile_netlist" SLICE_NETLIST="$slice_netlist" \
        TILE_SPEF=$signoff_dir/pmc_tile/parasitics/$corner.spef SLICE_SPEF=$signoff_dir/pmc_slice/parasitics/$corner.spef \
        $sta_run scripts/flat_timing.tcl
    done
    run flat_port_skew_$corner LEVEL=flat CORNER=$corner TILE_NETLIST="$tile_netlist" SLICE_NETLIST="$slice_netlist" \
      TILE_SPEF=$signoff_dir/pmc_tile/parasitics/$corner.spef SLICE_SPEF=$signoff_dir/pmc_slice/parasitics/$corner.spef \
      $sta_run scripts/check_port_skew.tcl
  done

  # latencies and the one-cycle crossing, from the bench
  run latency python3 scripts/check_latency.py --jobs 2
fi

echo "summary in $summary"
exit $status
