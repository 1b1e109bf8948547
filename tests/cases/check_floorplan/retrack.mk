# retrack settings of the core size cases
export CORE_UTILIZATION = 52
