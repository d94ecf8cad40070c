# ROUTED DEF
# The routed top written as DEF, for the extraction in OpenROAD
# (flow/common/extract.tcl), which cannot read this database.
read_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
