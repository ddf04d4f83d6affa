# ----------------------------------------------------------------------------
# corners.tcl : kit and macro timing views at SS and FF
# ----------------------------------------------------------------------------
# The clock tree and routing stages repair setup at SS and hold at both
# corners in one session. The macros' typical views serve both, under the
# derate that the constraints give them.

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(LEVEL)
set corner   SS

set level_macros(fdp_slice) {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}
set level_macros(fdp_top)   {fakeram7_64x256}

define_corners slow fast
source $platform/liberty_suppressions.tcl
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {scene kit_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
      read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach macro $level_macros($level) {
    read_liberty -corner $scene $platform/lib/NLDM/$macro.lib
  }
}
