# Kit, memory and partition Liberty of one corner (HANDOFF_CORNER is slow, typ or fast)

set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow SS typ TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib.gz]
    read_liberty [lindex [lsort $files] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}

# The memories have only a typical view, which stands in at every corner.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_liberty $::env(HANDOFF_PARTITION_LIB_DIR)/join_partition_$corner.lib
