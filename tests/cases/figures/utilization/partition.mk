# partition settings of the utilization cases
export CORE_UTILIZATION = 52
