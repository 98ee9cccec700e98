# LEF abstract of a placed database, written with the options of the views' LEF (flow/views.tcl)

read_db $::env(DROPIN_LEF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(DROPIN_LEF_OUT)
