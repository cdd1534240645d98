# ASAP7 kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Liberty of one corner and Vt, sequential cells last
proc kit_liberty {corner vt} {
  set dir $::platform_dir/lib/NLDM
  set tag [string toupper $corner]
  return [list \
    $dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
}

proc kit_cell_lef {vt} {
  return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
