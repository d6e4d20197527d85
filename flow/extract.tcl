source [file join [file dirname [info script]] common.tcl]

# parasitics of a routed stage, in a session of its own
# extract_parasitics rewrites the database's wires, and the detailed router then stopped on 42 nets at macro and
# pad pins with non-orthogonal segments (DRT-1010, the ECO trial on run 19), so the ECO reads them as a SPEF.
load_checkpoint $::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/reports/$::env(EXTRACT_STAGE).spef
