export DESIGN_NAME := halmstad_xc
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# libraries
export VT_FLAVOURS := LVT
export LIB_CORNER := SS
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst %VT,%,$(1))
seq_libs = $(foreach vt,$(VT_FLAVOURS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
# abc's merged library loses the cells of the buffer and inverter view when
# that view is read first, so it comes last
logic_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz)
export SEQ_LIBS := $(call seq_libs,$(LIB_CORNER))
export LOGIC_LIBS := $(strip $(call logic_libs,$(LIB_CORNER)))
export STD_LIBS := $(SEQ_LIBS) $(LOGIC_LIBS)
export MACRO_MASTER := fakeregfile_128x64
export MACRO_LIB := $(LIB_DIR)/$(MACRO_MASTER).lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_PRIMARY := $(call vt_tag,$(firstword $(VT_FLAVOURS)))

# the clock tree's buffers are SLVT, to shorten the insertion delay, and only
# they, so repair after the tree is kept off that flavour
export CTS_VT_FLAVOUR := SLVT
CTS_VT := $(call vt_tag,$(CTS_VT_FLAVOUR))
export CTS_LOGIC_DONT_USE := *_ASAP7_75t_$(CTS_VT)
export CTS_LIBS_SS := $(LIB_DIR)/asap7sc7p5t_INVBUF_$(CTS_VT_FLAVOUR)_SS_nldm_220122.lib.gz
export CTS_LIBS_FF := $(LIB_DIR)/asap7sc7p5t_INVBUF_$(CTS_VT_FLAVOUR)_FF_nldm_220122.lib.gz
PHYSICAL_VTS := $(VT_FLAVOURS) $(CTS_VT_FLAVOUR)
export STD_LEFS := $(foreach vt,$(PHYSICAL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export MACRO_LEF := $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef

# routing
export ROUTING_SIGNAL_LAYERS := M2-M7
export ROUTING_CLOCK_LAYERS := M4-M7

# dffhqx4 has no scan twin, and icg cells come only from the clock gate wrapper
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# constraints
export FLOW_SDC ?= constraints/func.sdc

# synthesis
export SYNTH_RTL := $(sort $(wildcard rtl/*.v))
export SYNTH_CLOCK_PS := 1000
export SYNTH_ABC_SCRIPT := +strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c
export SYNTH_TIE_HIGH := TIEHIx1_ASAP7_75t_$(VT_PRIMARY) H
export SYNTH_TIE_LOW := TIELOx1_ASAP7_75t_$(VT_PRIMARY) L
export SYNTH_PLANNED_CELLS := 50000

# floorplan, in percent and microns
export FLOORPLAN_UTILIZATION := 52
export FLOORPLAN_ASPECT := 1.3
export FLOORPLAN_CORE_WIDTH := 191.808
export FLOORPLAN_CORE_HEIGHT := 149.040
export FLOORPLAN_SCAN_ALLOWANCE := 12
export FLOORPLAN_TREE_ALLOWANCE := 16
export FLOORPLAN_SITE := asap7sc7p5t
export FLOORPLAN_MARGIN := 2.16
# the y step is eight rows and 45 m4 tracks, so macros flush with the north edge keep their pins on track
export FLOORPLAN_GRID_X := 0.432
export FLOORPLAN_GRID_Y := 2.16
export FLOORPLAN_TABLE_PATTERN := *table*
export FLOORPLAN_PIN_CHANNEL := 10.0
export FLOORPLAN_BACK_GAP := 2.0
export FLOORPLAN_HALO := 1.0
export FLOORPLAN_TAP_CELL := TAPCELL_ASAP7_75t_$(VT_PRIMARY)
export FLOORPLAN_TAP_DISTANCE := 25
export FLOORPLAN_PIN_LAYER_WEST_EAST := M4
export FLOORPLAN_PIN_LAYER_NORTH_SOUTH := M5
export FLOORPLAN_GROUP_PITCH := 0.192

# scan
export SCAN_CHAINS := 16
export SCAN_DOMAINS := clk_core clk_rad hclk
export SCAN_MUX_CELL := AO22x1_ASAP7_75t_$(VT_PRIMARY)
export SCAN_INVERTER_CELL := INVx2_ASAP7_75t_$(VT_PRIMARY)
export SCAN_BAND := 6.48

# power grid
export PDN_RAIL_WIDTH := 0.018
export PDN_M5_WIDTH := 0.12
export PDN_M5_PITCH := 5.4
export PDN_MACRO_M5_PITCH := 2.16
export PDN_M6_WIDTH := 0.288
export PDN_M6_PITCH := 5.4
export PDN_M7_WIDTH := 0.544
export PDN_M7_PITCH := 10.8
# M8 and M9 carry no signal, so their straps are dense. At this pitch and
# offset the last pair of M8 straps lies within 5 um of the north row, which
# the clock taps of the north macros draw from.
export PDN_TOP_WIDTH := 1.6
export PDN_TOP_PITCH := 10.8
export PDN_TOP_OFFSET := 2.0
export PDN_V6_CUT_PITCH := 0.078
export PDN_V8_CUT_PITCH := 0.114

# placement
export PLACE_DENSITY := 0.62
export PLACE_BUFFER_CELL := BUFx4_ASAP7_75t_$(VT_PRIMARY)
export PLACE_TIE_FANOUT := 16
export PLACE_TIE_BAND := 2.16
export PLACE_REPAIR_MARGIN := 10

# timing views after placement, slow for setup and fast for hold
export TIMING_CORNERS := SS FF
export SEQ_LIBS_SS := $(call seq_libs,SS)
export SEQ_LIBS_FF := $(call seq_libs,FF)
export LOGIC_LIBS_SS := $(strip $(call logic_libs,SS))
export LOGIC_LIBS_FF := $(strip $(call logic_libs,FF))
export TIMING_SDC_FUNC := constraints/func.sdc
export TIMING_SDC_SHIFT := constraints/shift.sdc

# clock tree
export CTS_WIRE_LAYER := M5
export CTS_MACRO_CLOCK_PINS := rclk wclk
export CTS_TRUNK_CLOCK := clk_core
export CTS_TRUNK_CELL := BUFx24_ASAP7_75t_$(CTS_VT)
export CTS_TRUNK_STAGES := 1
export CTS_TRUNK_LAYERS := M6 M7
export CTS_BUFFERS := BUFx16f_ASAP7_75t_$(CTS_VT) BUFx24_ASAP7_75t_$(CTS_VT)
export CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_$(CTS_VT)
export CTS_CLUSTER_SIZE := 30
# sinks a full leaf may take on top of the clustering size when the
# schedule moves a late sink to it
export CTS_LEAF_ALLOWANCE := 6
export CTS_CLUSTER_DIAMETER := 60
export CTS_GATE_CLUSTER_SIZE := 8
export CTS_GATE_CLUSTER_DIAMETER := 40
export CTS_SCHEDULE := flow/skew_schedule.tsv
export CTS_OFFSET_TOLERANCE := 8
export CTS_TAP_CELL := BUFx16f_ASAP7_75t_$(CTS_VT)
export CTS_SINK_TAP_CELL := BUFx4_ASAP7_75t_$(CTS_VT)
export CTS_TAP_RADIUS := 160
export CTS_TAP_REACH := 40
export CTS_TAP_WIRE_DELAY := 0.25
export CTS_TAP_PASSES := 6
export CTS_TAP_SIZES := $(foreach size,24 16f 12f 8,BUFx$(size)_ASAP7_75t_$(CTS_VT))
export CTS_LEAF_RADIUS := 30
export CTS_TAP_FEED_CELL := BUFx16f_ASAP7_75t_$(CTS_VT)
export CTS_TAP_FEED_DELAY := 28
export CTS_DELAY_CELL := BUFx2_ASAP7_75t_$(CTS_VT)
export CTS_TAP_DELAY_LIMIT := 12
export CTS_REPAIR_MARGIN := 10
export CTS_SETUP_MARGIN := 10

# hold
export HOLD_MARGIN := 8
export HOLD_MAX_BUFFER_PERCENT := 20

# global route
export GROUTE_LAYER_ADJUSTMENT := 0.25
export GROUTE_CONGESTION_ITERATIONS := 50
export GROUTE_REPAIR_MARGIN := 10
export GROUTE_SETUP_MARGIN := 5
# hold in both modes, with room for the step from estimates to extraction
export GROUTE_HOLD_MARGIN := 12
export GROUTE_SCHEDULE_TOLERANCE := 8
# A second round, after the first had removed delay buffers, stopped the
# estimator with EST-0104 (inconsistent parasitics state) in all three
# attempts of run09, so the stage takes one round and the eco stage steps
# the schedule further on extracted wires.
export GROUTE_SCHEDULE_ROUNDS := 1

# detailed route
export ROUTE_END_ITERATION := 32

# eco on the routed database, for scheduled sinks and endpoints that
# extraction finds off. A routing eco reworks the whole die, so the schedule
# is stepped only where it misses its own tolerance.
export ECO_HOLD_MARGIN := 2
# slew and capacitance margin of the repair on extracted wires, in percent
export ECO_REPAIR_MARGIN := 10
export ECO_SCHEDULE_TOLERANCE := 15
export ECO_SCHEDULE_ROUNDS := 3
# a scheduled sink on a plain leaf further off than this, in ps, joins a tap
# shared by its leaf's sinks within the span, in um
export ECO_LEAF_TOLERANCE := 8
export ECO_LEAF_SPAN := 40

# final
# the filler takes each flavour's own cells beside that flavour's implant
export FINAL_FILL_CELLS := $(foreach vt,$(sort $(VT_PRIMARY) $(CTS_VT)),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export FINAL_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export FINAL_STREAM_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export FINAL_CELL_GDS := $(foreach vt,$(PHYSICAL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export FINAL_EMPTY_CELLS := $(MACRO_MASTER)
