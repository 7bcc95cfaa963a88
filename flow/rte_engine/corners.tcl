# the corners named in CORNERS_READ (slow, typical, fast), each with its libraries and the macros' one view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners [expr {[info exists ::env(CORNERS_READ)] ? $::env(CORNERS_READ) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
