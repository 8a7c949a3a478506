set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out/reports

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Stages that repair hold load the slow and the fast corner together, as in CORNER="SS FF".
set corners $::env(CORNER)
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

proc read_corner_liberty {corner file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

set lib_dir $platform/lib/NLDM
foreach lib_corner $corners {
  foreach vt $::env(VT_LIST) {
    foreach name [list \
      AO_${vt}_${lib_corner}_nldm_211120.lib.gz \
      INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz \
      OA_${vt}_${lib_corner}_nldm_211120.lib.gz \
      SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${lib_corner}_nldm_220123.lib] {
      read_corner_liberty $lib_corner $lib_dir/asap7sc7p5t_$name
    }
  }
  foreach lib $::env(MACRO_LIBS_$lib_corner) {
    read_corner_liberty $lib_corner $lib
  }
}

# cells the flow may use
# The platform's bans, every flop without a scan twin, and RVT, which is read only
# for the ports' driving cell, so that LVT stays the default. SLVT is open only to
# setup repair, which takes it for the critical paths, within the 25% share.
proc restrict_cells {slvt} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  if {$slvt ne "slvt"} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQN* DFFHQx4* DFFL* DFFASR* SDFL* DHL* DLL* *_ASAP7_75t_R}]
}

# Wire estimates of every stage before routing. Signal wires take the layer
# values extracted from the routed tile, about 27% more capacitance than the
# platform's layer values, most of it coupling; placement estimates use M3's.
# With the platform's values at placement, the clock tree and hold stages, the
# tile's hold-stage layout read +2.7 ps there and -126.5 ps with the extracted
# values (run tile 29), and the slice lost 61.5 ps between its global route and
# its routed database (run slice 22), so those stages repaired less than
# routing takes. Clock wires keep the platform's M5 figure, which matched the
# tile's extracted clock within 9 ps (run tile 20).
proc set_flow_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  foreach {layer resistance capacitance} {
    M2 4.62311E-02 2.34368E-01
    M3 3.63251E-02 1.95523E-01
    M4 2.03083E-02 2.40581E-01
    M5 1.93005E-02 2.17923E-01
    M6 1.18619E-02 2.23705E-01
    M7 1.25311E-02 1.86728E-01
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layer M3
}
