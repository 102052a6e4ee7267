# the 937.5 MHz speed grade: settings that differ from flow/config.mk

# sources
GRADE_DIR := build/hde_937
GRADE_PATCH := grade/hde_937.patch
# this file is read after the synth rule, so the patched copy joins its prerequisites here
synth: grade-source
RTL_FILES = $(GRADE_DIR)/src/rtl/hde_pkg.sv $(filter-out %/hde_pkg.sv,$(sort $(shell ls $(GRADE_DIR)/src/rtl/*.sv 2>/dev/null)))

# synthesis
CLOCK_PERIOD_PS = 1066.7

# floorplan: release 1.1's die, from flow/config.mk, at a higher starting utilisation
START_UTILISATION_MAX_PCT = 56
export START_UTILISATION_MAX_PCT
include $(FLOW_DIR)/hde_937_pdn.mk

# views and checks
VIEWS_DIR = views/hde_937
F3_DIR = $(GRADE_DIR)/f3

# placement: the input paths of the request, response and split ports start near zero slack at 1066.7 ps, and the
# clock tree's skew and the hold cells at the ports take up to 75 ps of them later
PLACE_SETUP_MARGIN_PS = 40
ECO_PLANTED_DIR = $(GRADE_DIR)/eco-planted
ECO_IDLE_DIR = $(GRADE_DIR)/eco-idle

# clock tree: run 24's tree hung eight replay gates behind BUFx8 buffers, 40 ps after the free registers, and left
# 90.3 ps of skew at SS, so the grade widens those buffers and balances early sinks and gates to 10 ps. The same
# gates' first-level nets span 130 um, and their far leaves reached 73 ps of clock-pin slew at SS on placement
# parasitics (74 ps at TT routed, over sign-off's 60 ps), so the grade splits leaves from 45 ps
CTS_LATE_GATE_PS = 30
CTS_BALANCE_PS = 10
CTS_LEAF_SLEW_PS = 45
# a replay entry's 83 flops follow its fields over the whole core, 230 um of width and height, and the net below its
# gate reached its far leaves 60 ps after the near ones (run 25: 354.4 ps insertion and 86.5 ps skew at SS); its gate
# gets a copy for each part of at most 120 um, the span of a response entry's flops, whose gates arrive on time
CTS_GATE_SPAN_UM = 120

# spare groups, placed after placement and stitched with the other flops: rows of groups 23 um apart, each row's free
# spans cut into pieces of at most 22 um with a group at the centre of each, so that every point of the cell area
# lies within 15 um of a group, and one group more at the registers of each control unit
SPARE_PITCH_UM = 22 23
SPARE_REACH_UM = 15
SPARE_SITE_MARGIN_UM = 0.5
SPARE_PADDING_SITES = 1
SPARE_CLOCK = clk_core
SPARE_UNITS = drain:u_drain regs:u_regs engine:u_engine hazard:u_hazard slot:u_slot
export SPARE_PITCH_UM SPARE_REACH_UM SPARE_SITE_MARGIN_UM SPARE_PADDING_SITES SPARE_CLOCK SPARE_UNITS
STITCH_FROM = $(GRADE_DIR)/6_spares.odb
stitch: spares
SPARE_CHECK = --spares
