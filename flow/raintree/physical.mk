# raintree top-level physical settings

# floorplan
export CORE_UTILIZATION  = 52
export CORE_SIZING_UTILIZATION = 53
export DIE_AREA_MAX      = 6610000
export MACRO_PLACE_HALO  = 40 40
export PARTITION_CLEARANCE = 70
export PARTITION_BAND    = 140
export WEST_CHANNEL_MIN  = 50
export FFT_BAND_MIN      = 120
export PAD_DEPTH         = 180
export IO_BONDPAD_SIZE   = 70
export IO_SEALRING_OFFSET = 70
export CORE_TO_PADS      = 70
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# Timing-driven placement is off at the top, since this OpenROAD stops on an
# assertion in its required times there; repair follows placement instead.
export GPL_TIMING_DRIVEN  = 0
export PLACE_DENSITY      = 0.60
export SETUP_SLACK_MARGIN = 0.0
