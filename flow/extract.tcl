source flow/common.tcl

# Extraction runs in a session of its own, because it drops the router's patches from the
# database that it reads.
read_db $::build/$::env(FLOW_STAGE).odb
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::build/$::env(FLOW_STAGE).spef
