# Repair stops where a step costs more area than the period it gains, at its own default price.
# The tile has room to spare, so period is priced higher, and the ends that can close are closed
# even while the worst one stays.
set_opt_config -area_per_period 20 -close_reachable 1
