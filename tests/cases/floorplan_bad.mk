# Settings that the placed design does not meet, for the floorplan check's own test:
# a wider core, a narrower channel, an M8 top layer and twelve chains
export CORE_WIDTH := 170.1
export CORE_HEIGHT := 133.38
export CORE_MARGIN := 1.08
export MACRO_HALO := 2.0
export MACRO_CHANNEL := 6.0
export MAX_ROUTING_LAYER := M8
export SCAN_CHAINS := 12
