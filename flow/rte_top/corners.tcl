# the slow and fast corners, each with the cells in three threshold voltages and the partition's view of it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} suffix {SS FF} view [list $::env(ENGINE_LIB) $::env(ENGINE_LIB_FAST)] {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]
    }
  }
  read_liberty -corner $corner $view
}
