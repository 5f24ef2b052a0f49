# Pebble-ULFE flow settings, by stage

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_LIST ?= L R SL

# Threads of a flow stage. In CI, signoff's RTL checks run beside the flow,
# and the checks of the placed design beside the scan stage.
THREADS ?= 8
RTL_THREADS ?= 6
CHECK_THREADS ?= 1
EARLY_THREADS ?= 3
VIEW_THREADS ?= 2
VIEW_JOBS ?= 6

# Synthesis. ABC's delay target leaves out clock to output, setup,
# uncertainty and derates, about 170 ps of the 888.9 ps period, and long
# adders keep their parallel carries only below that.
SYNTH_PERIOD_PS ?= 600
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICGx* SDF*

# Floorplan
# Outline frozen with the RTL: 14,865.9 um2 of cells after the scan swap and
# 10,334.1 um2 of macros at 53% utilization
CORE_WIDTH ?= 506.088
CORE_HEIGHT ?= 93.960
CORE_UTILIZATION ?= 53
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

# Global routing. The trunk corridor routes the core clock trunk first and
# keeps M6 along it from the other nets; the tap balance evens out the taps
# by threshold swaps on the trunk's global routes
# (runs/clock_trunk_corridor.rst).
TRUNK_CORRIDOR ?= 1
CORRIDOR_ADJUSTMENT ?= 1.0
TAP_BALANCE ?= 1

# Timing repair on the routed block, in ps. Sign-off read 5.00 to 5.90 ps of
# setup over the clean builds at a margin of 5 ps, and a release keeps at
# least the last one's.
ECO_SETUP_MARGIN ?= 6.5
# Hold at FF, scan_en into the scan enables included.
# At 5 ps the ECO of candidate B's routed database of release 1.3 left
# 5.2 ps, at 6 ps it left 5.9 ps (sign-off wants at least 5).
ECO_HOLD_MARGIN ?= 6
# The latest core_clk register clock pin at SS without the derates, in ps,
# that the routed ECO speeds clock cells towards, well inside the
# specification's 350 (the ECO's parasitics and the sign-off views gave the
# same 330.1 ps on candidate B of release 1.3)
ECO_INSERTION_LIMIT ?= 328
