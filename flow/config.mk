# Pebble-ULFE flow settings, by stage

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_LIST ?= L R SL
THREADS ?= 8

# Synthesis. ABC's delay target leaves out clock to output, setup,
# uncertainty and derates, about 170 ps of the 888.9 ps period, and long
# adders keep their parallel carries only below that.
SYNTH_PERIOD_PS ?= 600
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICGx* SDF*

# Floorplan
CORE_UTILIZATION ?= 53
CORE_ASPECT ?= 5.4
CORE_MARGIN ?= 2.16
MACRO_HALO ?= 2.0
CHANNEL_WIDTH ?= 10.0
STREAM_WINDOW ?= 40.0

# Power grid
PDN_MACRO_STRAP_PITCH ?= 1.152
PDN_TOP_PITCH ?= 5.6

# Placement
PLACE_DENSITY ?= 0.62
PDN_BUMP_PITCH ?= 50

# Timing repair on the routed block, in ps
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
