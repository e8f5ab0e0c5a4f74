# Placed slow-corner timing of a level under the flow's wire models and under
# the platform's average signal wire model, for comparison. Reads the level's
# 5_place.odb; run with LEVEL and FLOW_DIR set, as a flow stage is.
source flow/common.tcl
load_checkpoint $level_dir/5_place.odb
estimate_parasitics -placement
puts [format "flow wire models: wns %.3f ns, tns %.3f ns" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
source $platform/setRC.tcl
estimate_parasitics -placement
puts [format "platform wire model: wns %.3f ns, tns %.3f ns" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
report_checks -path_delay max -group_path_count 1 -digits 3 -format end
