# Setup repair on the globally placed design, before legalization

estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns
