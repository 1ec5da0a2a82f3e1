set lib_dir $platform/lib/NLDM

# slow and fast corners
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${pvt}_*.lib*]
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${pvt}_*.lib*]

  # the macros have one typical view, which both corners take
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
