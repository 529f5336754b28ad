source [file join [file dirname [info script]] session.tcl]

# parasitics of the routed slice, in a session of their own, because extraction drops the router's patches from the
# database in memory: the ECO stage saved after its own extraction left sign-off 10,503 routing faults (min area and
# corner spacing on M2 to M5) where the router had left none
open_stage route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/route.spef
