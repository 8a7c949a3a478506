set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)
set corner $::env(CORNER)
file mkdir $out/reports

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# cell libraries of the corner
set lib_dir $platform/lib/NLDM
foreach vt $::env(VT_LIST) {
  foreach name [list \
    AO_${vt}_${corner}_nldm_211120.lib.gz \
    INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    OA_${vt}_${corner}_nldm_211120.lib.gz \
    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}

# macro views of the corner
foreach lib $::env(MACRO_LIBS_$corner) {
  read_liberty $lib
}

