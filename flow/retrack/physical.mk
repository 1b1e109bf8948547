# retrack partition physical settings

# floorplan
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.60
export MACRO_PLACE_HALO  = 40 40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL   = Metal4

# placement
export GPL_TIMING_DRIVEN  = 1
export PLACE_DENSITY     = 0.60
export SETUP_SLACK_MARGIN = 0.0
