# raintree settings of the core size cases
export CORE_UTILIZATION    = 52
export PARTITION_CLEARANCE = 10
