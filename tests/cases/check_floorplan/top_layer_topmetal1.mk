# retrack physical settings with signals routed up to TopMetal1, which the check must refuse
export CORE_UTILIZATION  = 52
export MACRO_PLACE_HALO  = 40 40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
