set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_master.lef

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The macro has one typical view, which serves both.
# A timing view is written with its own corner alone.
if {![info exists kit_corners]} { set kit_corners {slow fast} }
define_corners {*}$kit_corners
foreach corner $kit_corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach group [list AO_LVT_${tag}_nldm_211120.lib.gz INVBUF_LVT_${tag}_nldm_220122.lib.gz \
                   OA_LVT_${tag}_nldm_211120.lib.gz SIMPLE_LVT_${tag}_nldm_211120.lib.gz SEQ_LVT_${tag}_nldm_220123.lib \
                   AO_SLVT_${tag}_nldm_211120.lib.gz INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
                   OA_SLVT_${tag}_nldm_211120.lib.gz SIMPLE_SLVT_${tag}_nldm_211120.lib.gz SEQ_SLVT_${tag}_nldm_220123.lib] {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
  }
  read_liberty -corner $corner $lib_dir/$macro_master.lib
}
