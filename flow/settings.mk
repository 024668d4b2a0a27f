# eif flow settings, by stage

# Design
export DESIGN = eif
export LANES ?= 2
export NUM_THREADS ?= 8
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Speed grade: 1000mhz for the two- and three-lane releases at 1.0 GHz,
# 1250mhz for the 1.25 GHz grade.
# The constraints take the core period from CLOCK_PERIOD_PS.
export SPEED_GRADE ?= 1000mhz
ifeq ($(SPEED_GRADE),1250mhz)
export CLOCK_PERIOD_PS = 800
else ifeq ($(SPEED_GRADE),1000mhz)
export CLOCK_PERIOD_PS = 1000
else
$(error SPEED_GRADE is 1000mhz or 1250mhz, not $(SPEED_GRADE))
endif

# Synthesis
export SYNTH_VT = LVT SLVT
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# ABC's delay mapper crashes on the multi-output full adder
export ABC_DONT_USE = FAx1_ASAP7_75t_*

# Floorplan
# The outline was sized at RTL freeze for 53% of cells, taps and macros over
# the core at 1.6:1 and is fixed since. Three lanes keep their trial outline.
export CORE_UTILIZATION = 53
export CORE_ASPECT = 1.6
export CORE_MARGIN_UM = 2.16
ifeq ($(LANES),3)
export CORE_WIDTH_UM = 286.038
export CORE_HEIGHT_UM = 178.740
else
export CORE_WIDTH_UM = 234.954
export CORE_HEIGHT_UM = 146.610
endif
export PIN_CHANNEL_UM = 10
export MACRO_HALO_UM = 2
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE_UM = 25

# Pins
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# Placement
export FLOW_SDC = constraints/eif_flow.sdc
# Cells cover about a fifth of the core outside the macros. At 0.62 the
# placer packed them into the pin channels and row mouths and left the middle
# empty; 0.40 spreads them out of the channels.
export PLACE_DENSITY = 0.40
# Slew and capacitance repair keeps this margin in percent, for the routed
# wires that placement parasitics underestimate
export REPAIR_SLEW_MARGIN_PCT = 15
export SCAN_CHAINS_CORE = 11
export SCAN_CHAIN_FABRIC = 11
export SETUP_SLACK_MARGIN_PS = 0
# Hold repair keeps this margin after the tree and after global route. A
# larger margin at global route makes its repair stall: at 15 ps it found
# 3,215 endpoints and had not ended its first pass after 6 minutes.
export HOLD_SLACK_MARGIN_PS = 10
export GRT_HOLD_MARGIN_PS = 10

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
