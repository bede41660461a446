# Extraction of a routed database in a session of its own, for stages that
# go on editing and routing the database: extraction drops the router's
# patch wires from the database in memory, and a router run after it found
# 369,716 violations on the front end

source [file dirname [info script]]/load.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
