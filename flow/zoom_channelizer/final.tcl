# zoom_channelizer: metal fill, final database and GDS

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_OUT)/5_4_eco.odb

density_fill -rules $::env(FLOW_OUT)/fill_rules.json
global_connect
save_stage 6_final
write_def $::env(FLOW_OUT)/6_final.def
