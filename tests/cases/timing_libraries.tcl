set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ::env(SLOW_LIB_FILES) [list $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set ::env(FAST_LIB_FILES) [list $kit/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz $kit/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib]
