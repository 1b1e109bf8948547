# top settings of the utilization cases
export CORE_UTILIZATION    = 52
export PARTITION_CLEARANCE = 10
