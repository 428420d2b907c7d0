LEVEL ?= pwe_port
FLOW_OUT ?= build/flow/$(LEVEL)
THREADS ?= 8

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
kit_libs = $(foreach vt,$(VT_FLAVOURS),$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_SLOW := $(call kit_libs,SS)
LIB_TYPICAL := $(call kit_libs,TT)
LIB_FAST := $(call kit_libs,FF)
LIB_FLOPS := $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# levels
SRAMS := fakeram7_64x256 fakeram7_256x34 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
ifeq ($(LEVEL),hopea_pwe)
PARTITION_OUT ?= build/flow/pwe_port
# The top reads the partition's views as committed, so that it can be built beside the
# partition; the partition's views-check holds them to the views of its own layout.
PARTITION_VIEWS ?= views/pwe_port
BLACKBOXES := pwe_port $(SRAMS)
MACRO_LEFS := $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(PARTITION_VIEWS)/pwe_port.lef
MACRO_LIBS := $(foreach m,$(SRAMS),$(KIT_LIB)/$(m).lib)
MACRO_LIBS_SLOW := $(MACRO_LIBS) $(PARTITION_VIEWS)/pwe_port_SS.lib
DEFAULT_RTL := rtl/top/hopea_pkg.sv $(wildcard rtl/lib/*.sv rtl/top/*.sv rtl/port/*.sv)
# The stream takes the partition's own layout. The kit has none for its SRAMs, which stay black boxes.
export MACRO_GDS := $(PARTITION_OUT)/6_final.gds
export GDS_ALLOW_EMPTY := fakeram* fakeregfile*
else
BLACKBOXES :=
MACRO_LEFS :=
MACRO_LIBS :=
MACRO_LIBS_SLOW :=
DEFAULT_RTL := rtl/top/hopea_pkg.sv $(wildcard rtl/lib/*.sv rtl/port/*.sv)
endif
DESIGN_JSON := designs/$(LEVEL).json
RTL_FILES ?= $(or $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null),$(DEFAULT_RTL))

# synthesis
CLOCK_PS := 889
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.898

# floorplan
# Both outlines are frozen. The partition's core of 1,194 sites by 423 rows gives a die of
# 66.64 x 116.37 um (7,754 um2), under its goal of 7,760 um2. The top's 948 rows and the
# partitions' row give a die of 625.27 x 258.12 um (161,393 um2), under its goal of 161,400 um2.
# UTILISATION is the planned share at placement, which the floorplan check holds.
UTILISATION_pwe_port := 54
ASPECT_pwe_port := 1.77
CORE_SITES_pwe_port := 1194
CORE_ROWS_pwe_port := 423
UTILISATION_hopea_pwe := 52
ASPECT_hopea_pwe := 0.4
CORE_ROWS_hopea_pwe := 948
CORE_MARGIN := 1.08
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25

# floorplan targets held by the check
PIN_SIDES_pwe_port := north "cb_* enq_* deq_* cfg_* core_clk core_rst_n rst_n scan_en scan_mode scan_in?0? scan_out?0?" \
  south "txd* txsoc txpar txc pclk scan_in?1? scan_out?1?"
PIN_SIDES_hopea_pwe := north "pkt_*" south "txd* txsoc* txpar* txc* pclk*" \
  west "ahb_* core_clk hclk rst_n scan_*"
TOP_LAYER_pwe_port := M6
TOP_LAYER_hopea_pwe := M7
TOP_SUPPLY_LAYER_pwe_port := M6
TOP_SUPPLY_LAYER_hopea_pwe := M9
MACRO_HALO := 2.0
MACRO_ORIENT := R0 MX
# blocks placed at each level, by master pattern and count
MACROS_pwe_port :=
MACROS_hopea_pwe := pwe_port 8 fakeram* 12 fakeregfile* 2

# scan and placement
SCAN_CHAINS_pwe_port := core_clk 0 pclk 1
# Each partition's core_clk chain runs on through top flops towards its west-edge port.
SCAN_CHAINS_hopea_pwe := core_clk 0 hclk 1 core_clk 2 core_clk 4 core_clk 6 core_clk 8 core_clk 10 \
  core_clk 12 core_clk 14 core_clk 16
PLACE_DENSITY := 0.66
# Repair aims 40 ps past zero, because the first routed partition lost about 40 ps from its
# global-route estimate to extraction on the register write decode.
SETUP_MARGIN := 40
SLEW_MARGIN := 20

# clock tree
# The top's register tree spans 620 um, where SLVT buffers and clusters of 30 within 50 um took
# about 80 ps off its insertion at SS against LVT and 20 within 40 um, in one trial on the same
# placement. The partition's tree is SLVT too, so that the two levels move alike from SS to FF.
CLOCK_BUFFER_pwe_port := BUFx12f_ASAP7_75t_SL
CLOCK_BUFFER_hopea_pwe := BUFx12f_ASAP7_75t_SL
CLOCK_CLUSTER_SIZE_pwe_port := 20
CLOCK_CLUSTER_SIZE_hopea_pwe := 30
CLOCK_CLUSTER_DIAMETER_pwe_port := 40
CLOCK_CLUSTER_DIAMETER_hopea_pwe := 50
# Top clock gates with more registers than this are cloned ahead of the tree, one clone for each
# group of registers up to this size (0 clones none).
GATE_SINKS_hopea_pwe := 30
# The partition's tree builder takes a smaller root buffer, which it puts at every branch point
# of every gated tree, and BUFx6f leaves. Against BUFx12f throughout, that left 45 um2 of the
# frozen outline free for 16 ps more insertion and 2 ps more skew at SS, in a trial on one placement.
CLOCK_ROOT_BUFFER_pwe_port := BUFx10_ASAP7_75t_SL
CLOCK_LEAF_BUFFER_pwe_port := BUFx6f_ASAP7_75t_SL
CLOCK_BUFFER = $(CLOCK_BUFFER_$(LEVEL))
CLOCK_CLUSTER_SIZE = $(CLOCK_CLUSTER_SIZE_$(LEVEL))
CLOCK_CLUSTER_DIAMETER = $(CLOCK_CLUSTER_DIAMETER_$(LEVEL))
HOLD_BUFFER := BUFx2_ASAP7_75t_L
HOLD_MARGIN := 10
ECO_SETUP_MARGIN := 0
# Settings of the top's ECO, which replace those of the route stage: its repair aims 20 ps past
# zero, since the third build lost 30 ps from its ECO estimate to extraction on the cfg read path.
ECO_SETTINGS_hopea_pwe := ECO_SETUP_MARGIN=20
# The partition's ECO aims 10 ps past zero, so that the top's flat timing keeps a margin.
ECO_SETTINGS_pwe_port := ECO_SETUP_MARGIN=10

# routing and fill
MIN_LAYER := M2
MIN_CLOCK_LAYER := M4
LAYER_ADJUSTMENT := 0.25
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# level scripts
# A level may bring its own script for a stage, named after the stage and the level.
level_script = $(or $(wildcard flow/$(1)_$(LEVEL).tcl),flow/$(1).tcl)
SYNTH_SCRIPT := $(call level_script,synth)
# techmap files that the top's synthesis reads
SYNTH_MAPS_hopea_pwe := flow/split_dff.v
# the top's power grid stage checks the rails beside its SRAMs
PDN_CHECK_hopea_pwe := flow/pdn_rails.tcl
SCAN_SCRIPT := $(call level_script,scan)
CTS_SCRIPT := $(call level_script,cts)
# the top's tree and route stages report the balance between the levels
TREE_BALANCE_hopea_pwe := flow/tree_balance.tcl
# the top's tree stage puts lockup latches on scan links between tree branches
LOCKUP_hopea_pwe := flow/lockup.tcl
ROUTE_SCRIPT := $(call level_script,route)
# A level with a global-route script of its own saves that stage apart, and its detailed route
# starts from it.
GRT_SCRIPT := $(wildcard flow/grt_$(LEVEL).tcl)
ROUTE_INPUT := $(if $(GRT_SCRIPT),$(FLOW_OUT)/6_2_grt.odb,$(FLOW_OUT)/6_1_cts.odb)
ECO_SCRIPT := $(call level_script,eco)
# A level whose ECO repair leaves its changed nets open brings the route of its own.
ECO_ROUTE_SCRIPT := $(wildcard flow/eco_route_$(LEVEL).tcl)
# Before that route, the nets with wire ends on a pin's M2 shape away from its access points are
# opened (DRT-1231).
ECO_PIN_WIRES := $(if $(ECO_ROUTE_SCRIPT),flow/eco_pin_wires.py)
# A level with a stream stage fits its packet stream inputs' hold buffers on the routed ECO
# database, and finishes from that.
STREAM_SCRIPT := $(wildcard flow/stream_$(LEVEL).tcl)
STREAM_OUTPUT := $(if $(STREAM_SCRIPT),6_5_stream,6_4_eco)
# A level with a hold stage mends its last hold misses on the routed database by threshold
# voltage swaps, which leave the wires as they are, and finishes from that.
HOLD_SCRIPT := $(wildcard flow/hold_$(LEVEL).tcl)
FINISH_INPUT := $(if $(HOLD_SCRIPT),$(FLOW_OUT)/6_6_hold.odb,$(FLOW_OUT)/$(STREAM_OUTPUT).odb)
FINISH_SCRIPT := $(call level_script,finish)

FLOW_ENV = LEVEL=$(LEVEL) OUT=$(FLOW_OUT) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  LIB_SLOW="$(LIB_SLOW)" LIB_TYPICAL="$(LIB_TYPICAL)" LIB_FAST="$(LIB_FAST)" LIB_FLOPS=$(LIB_FLOPS) MACRO_LIBS="$(MACRO_LIBS)" \
  MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)" SDC=constraints/$(LEVEL).func.sdc
SYNTH_ENV = $(FLOW_ENV) RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" CLOCK_PS=$(CLOCK_PS) \
  DONT_USE="$(DONT_USE)" ABC_DRIVER=$(ABC_DRIVER) ABC_LOAD_FF=$(ABC_LOAD_FF)
FLOORPLAN_ENV = $(FLOW_ENV) UTILISATION=$(UTILISATION_$(LEVEL)) ASPECT=$(ASPECT_$(LEVEL)) \
  CORE_MARGIN=$(CORE_MARGIN) TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TAP_DISTANCE) \
  $(if $(CORE_SITES_$(LEVEL)),CORE_SITES=$(CORE_SITES_$(LEVEL))) $(if $(CORE_ROWS_$(LEVEL)),CORE_ROWS=$(CORE_ROWS_$(LEVEL)))
PLACE_ENV = $(FLOW_ENV) DONT_USE="$(DONT_USE)" SCAN_CHAINS="$(SCAN_CHAINS_$(LEVEL))" PLACE_DENSITY=$(PLACE_DENSITY) SETUP_MARGIN=$(SETUP_MARGIN) \
  SLEW_MARGIN=$(SLEW_MARGIN)
CTS_ENV = $(PLACE_ENV) CORNERS="SS FF" CLOCK_BUFFER=$(CLOCK_BUFFER) CLOCK_CLUSTER_SIZE=$(CLOCK_CLUSTER_SIZE) \
  CLOCK_CLUSTER_DIAMETER=$(CLOCK_CLUSTER_DIAMETER) HOLD_BUFFER=$(HOLD_BUFFER) HOLD_MARGIN=$(HOLD_MARGIN) \
  $(if $(GATE_SINKS_$(LEVEL)),GATE_SINKS=$(GATE_SINKS_$(LEVEL))) $(if $(PARTITION_OUT),PARTITION_OUT=$(PARTITION_OUT)) \
  $(if $(CLOCK_ROOT_BUFFER_$(LEVEL)),CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER_$(LEVEL)) CLOCK_LEAF_BUFFER=$(CLOCK_LEAF_BUFFER_$(LEVEL)))
ROUTE_ENV = $(CTS_ENV) MIN_LAYER=$(MIN_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) TOP_LAYER=$(TOP_LAYER_$(LEVEL)) \
  LAYER_ADJUSTMENT=$(LAYER_ADJUSTMENT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
ECO_ENV = $(ROUTE_ENV) $(ECO_SETTINGS_$(LEVEL))
FINISH_ENV = $(FLOW_ENV) FILL_CELLS="$(FILL_CELLS)"

OPENROAD := openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_init -exit -threads $(THREADS)
STAMP := python3 scripts/stamp.py
# The thread count changes no result, so it stays out of the stamps.
settings = $(filter-out THREADS=%,$(1))
CONSTRAINTS := constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc

.PHONY: synth floorplan pdn scan place cts route eco stream hold finish gds views abstract views-check views-update report check-floorplan check-settings flow-clean FORCE

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
scan: $(FLOW_OUT)/4_scan.odb
place: $(FLOW_OUT)/5_place.odb $(FLOW_OUT)/5_place.func.ss.rpt
cts: $(FLOW_OUT)/6_1_cts.odb $(FLOW_OUT)/6_1_cts.func.ss.rpt
route: $(FLOW_OUT)/6_3_route.odb
eco: $(FLOW_OUT)/6_4_eco.odb
stream: $(FLOW_OUT)/$(STREAM_OUTPUT).odb
hold: $(FINISH_INPUT)
finish: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds
views: $(FLOW_OUT)/$(LEVEL).lef $(FLOW_OUT)/$(LEVEL).chains
abstract: views
report: $(FLOW_OUT)/6_final.func.ss.rpt

# The committed views against those of the partition's layout in the build folder, byte for
# byte; views-update copies the latter over the former.
VIEW_FILES := pwe_port.lef pwe_port_SS.lib pwe_port_TT.lib pwe_port_FF.lib pwe_port.chains
views-check:
	@for file in $(VIEW_FILES); do \
	  cmp $(FLOW_OUT)/$$file views/pwe_port/$$file || { echo "views-check: $$file differs or is missing"; exit 1; }; \
	done; echo "views-check: views/pwe_port holds the views of $(FLOW_OUT)/6_final.odb"
views-update:
	cp $(foreach file,$(VIEW_FILES),$(FLOW_OUT)/$(file)) views/pwe_port/

# stamps
# Each stage depends on a stamp that holds the hash of its inputs and settings.
$(FLOW_OUT)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_MAPS_$(LEVEL)) $(MACRO_LIBS) -- $(call settings,$(SYNTH_ENV))
$(FLOW_OUT)/floorplan.stamp: $(FLOW_OUT)/1_synth.v $(MACRO_LEFS) $(MACRO_LIBS_SLOW) FORCE
	@$(STAMP) $@ $(FLOW_OUT)/1_synth.v flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl flow/libraries.tcl $(CONSTRAINTS) $(MACRO_LEFS) $(MACRO_LIBS_SLOW) -- $(call settings,$(FLOORPLAN_ENV))
$(FLOW_OUT)/pdn.stamp: $(FLOW_OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl $(wildcard flow/pdn_$(LEVEL).tcl) $(PDN_CHECK_$(LEVEL)) -- $(call settings,$(FLOW_ENV))
$(FLOW_OUT)/scan.stamp: $(FLOW_OUT)/3_pdn.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/3_pdn.odb $(SCAN_SCRIPT) flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(PLACE_ENV))
$(FLOW_OUT)/place.stamp: $(FLOW_OUT)/4_scan.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/4_scan.odb flow/place.tcl flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(PLACE_ENV))
$(FLOW_OUT)/report.stamp: $(FLOW_OUT)/5_place.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/5_place.odb flow/report.tcl flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(FLOW_ENV))
$(FLOW_OUT)/cts.stamp: $(FLOW_OUT)/5_place.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/5_place.odb $(CTS_SCRIPT) flow/clock_report.tcl $(TREE_BALANCE_$(LEVEL)) $(LOCKUP_$(LEVEL)) $(wildcard flow/eco_clock_$(LEVEL).tcl) flow/lane.tcl flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(CTS_ENV))
$(FLOW_OUT)/grt.stamp: $(FLOW_OUT)/6_1_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/6_1_cts.odb $(GRT_SCRIPT) $(TREE_BALANCE_$(LEVEL)) flow/lane.tcl flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(ROUTE_ENV))
$(FLOW_OUT)/route.stamp: $(ROUTE_INPUT) FORCE
	@$(STAMP) $@ $(ROUTE_INPUT) $(ROUTE_SCRIPT) $(TREE_BALANCE_$(LEVEL)) flow/lane.tcl flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(ROUTE_ENV))
$(FLOW_OUT)/eco.stamp: $(FLOW_OUT)/6_3_route.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/6_3_route.odb $(FLOW_OUT)/6_3_route.spef $(ECO_SCRIPT) $(ECO_PIN_WIRES) $(ECO_ROUTE_SCRIPT) $(wildcard flow/eco_clock_$(LEVEL).tcl) $(if $(STREAM_SCRIPT),flow/stream_inputs.tcl) flow/clock_report.tcl flow/lane.tcl flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(ECO_ENV))
$(FLOW_OUT)/stream.stamp: $(FLOW_OUT)/6_4_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/6_4_eco.odb $(FLOW_OUT)/6_4_eco.spef $(STREAM_SCRIPT) flow/stream_route_$(LEVEL).tcl flow/eco_pin_wires.py flow/stream_inputs.tcl flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(ECO_ENV))
$(FLOW_OUT)/hold.stamp: $(FLOW_OUT)/$(STREAM_OUTPUT).odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/$(STREAM_OUTPUT).odb $(FLOW_OUT)/$(STREAM_OUTPUT).spef $(HOLD_SCRIPT) flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(ECO_ENV))
$(FLOW_OUT)/finish.stamp: $(FINISH_INPUT) FORCE
	@$(STAMP) $@ $(FINISH_INPUT) $(FINISH_SCRIPT) flow/libraries.tcl -- $(call settings,$(FINISH_ENV))
$(FLOW_OUT)/gds.stamp: $(FLOW_OUT)/6_final.def FORCE
	@$(STAMP) $@ $(FLOW_OUT)/6_final.def flow/gds.py -- $(call settings,$(FLOW_ENV))
$(FLOW_OUT)/cts_report.stamp: $(FLOW_OUT)/6_1_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/6_1_cts.odb flow/report.tcl flow/clock_report.tcl flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(FLOW_ENV))
$(FLOW_OUT)/final_report.stamp: $(FLOW_OUT)/6_final.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/6_final.odb flow/report.tcl flow/clock_report.tcl flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(FLOW_ENV))
$(FLOW_OUT)/abstract.stamp: $(FLOW_OUT)/6_final.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/6_final.odb flow/abstract.tcl flow/libraries.tcl $(CONSTRAINTS) -- $(call settings,$(FLOW_ENV))

# stages
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.stamp
	@echo $@; env $(SYNTH_ENV) yosys -q -l $(FLOW_OUT)/1_synth.log -c $(SYNTH_SCRIPT)
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/floorplan.stamp
	@echo $@; env $(FLOORPLAN_ENV) $(OPENROAD) -log $(FLOW_OUT)/2_floorplan.log flow/floorplan.tcl
$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/pdn.stamp
	@echo $@; env $(FLOW_ENV) $(OPENROAD) -log $(FLOW_OUT)/3_pdn.log flow/pdn.tcl
	$(if $(PDN_CHECK_$(LEVEL)),@env $(FLOW_ENV) $(OPENROAD) -log $(FLOW_OUT)/3_pdn_check.log $(PDN_CHECK_$(LEVEL)) || { rm -f $@; exit 1; })
$(FLOW_OUT)/4_scan.odb: $(FLOW_OUT)/scan.stamp
	@echo $@; env $(PLACE_ENV) $(OPENROAD) -log $(FLOW_OUT)/4_scan.log $(SCAN_SCRIPT)
$(FLOW_OUT)/5_place.odb: $(FLOW_OUT)/place.stamp
	@echo $@; env $(PLACE_ENV) $(OPENROAD) -log $(FLOW_OUT)/5_place.log flow/place.tcl
$(FLOW_OUT)/5_place.func.ss.rpt: $(FLOW_OUT)/report.stamp
	@echo $@; env $(FLOW_ENV) STAGE=5_place MODE=func QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_OUT)/5_report_func.log flow/report.tcl
	@echo $(FLOW_OUT)/5_place.shift.ss.rpt; env $(FLOW_ENV) STAGE=5_place MODE=shift $(OPENROAD) -log $(FLOW_OUT)/5_report_shift.log flow/report.tcl

# The tree, the route and the ECO repair setup and hold with SS and FF loaded together.
$(FLOW_OUT)/6_1_cts.odb: $(FLOW_OUT)/cts.stamp
	@echo $@; env $(CTS_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_OUT)/6_1_cts.log $(CTS_SCRIPT)
$(FLOW_OUT)/6_1_cts.func.ss.rpt: $(FLOW_OUT)/cts_report.stamp
	@echo $@; env $(FLOW_ENV) STAGE=6_1_cts MODE=func QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_OUT)/6_1_report.log flow/report.tcl
$(FLOW_OUT)/6_2_grt.odb: $(FLOW_OUT)/grt.stamp
	@echo $@; env $(ROUTE_ENV) $(OPENROAD) -log $(FLOW_OUT)/6_2_grt.log $(GRT_SCRIPT)
$(FLOW_OUT)/6_3_route.odb: $(FLOW_OUT)/route.stamp
	@echo $@; env $(ROUTE_ENV) $(OPENROAD) -log $(FLOW_OUT)/6_3_route.log $(ROUTE_SCRIPT)
$(FLOW_OUT)/6_4_eco.odb: $(FLOW_OUT)/eco.stamp
	@echo $@; env $(ECO_ENV) $(OPENROAD) -log $(FLOW_OUT)/6_4_eco.log $(ECO_SCRIPT)
	$(if $(ECO_PIN_WIRES),env $(ECO_ENV) $(OPENROAD_PYTHON) $(ECO_PIN_WIRES) > $(FLOW_OUT)/6_4_eco_pin_wires.log)
# Status 3 from the route script asks for another attempt in a fresh session.
	$(if $(ECO_ROUTE_SCRIPT),@rm -f $(FLOW_OUT)/6_4_eco_route*.log; for attempt in 1 2 3 4 5 6 7 8; do \
	  env $(ECO_ENV) $(OPENROAD) -log $(FLOW_OUT)/6_4_eco_route$$attempt.log $(ECO_ROUTE_SCRIPT); rc=$$?; \
	  [ $$rc = 3 ] || exit $$rc; \
	done; echo "ECO route: eight attempts stopped on pins without access points"; exit 1)
# The stream script writes an open database when it changed the design, which the pin wire step
# and the stream route then take up.
$(FLOW_OUT)/6_5_stream.odb: $(FLOW_OUT)/stream.stamp
	@echo $@; rm -f $(FLOW_OUT)/6_5_stream_open.odb; env $(ECO_ENV) $(OPENROAD) -log $(FLOW_OUT)/6_5_stream.log $(STREAM_SCRIPT)
	@if [ -f $(FLOW_OUT)/6_5_stream_open.odb ]; then \
	  env $(ECO_ENV) PIN_WIRES_DB=6_5_stream_open.odb $(OPENROAD_PYTHON) flow/eco_pin_wires.py > $(FLOW_OUT)/6_5_stream_pin_wires.log && \
	  env $(ECO_ENV) $(OPENROAD) -log $(FLOW_OUT)/6_5_stream_route.log flow/stream_route_$(LEVEL).tcl; fi
$(FLOW_OUT)/6_6_hold.odb: $(FLOW_OUT)/hold.stamp
	@echo $@; env $(ECO_ENV) HOLD_INPUT=$(STREAM_OUTPUT) HOLD_STEP=extract $(OPENROAD) -log $(FLOW_OUT)/6_6_hold_extract.log $(HOLD_SCRIPT)
	@env $(ECO_ENV) HOLD_STEP=swap $(OPENROAD) -log $(FLOW_OUT)/6_6_hold.log $(HOLD_SCRIPT)
$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def &: $(FLOW_OUT)/finish.stamp
	@echo $@; env $(FINISH_ENV) FINISH_INPUT=$(FINISH_INPUT) $(OPENROAD) -log $(FLOW_OUT)/6_final.log $(FINISH_SCRIPT)
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/gds.stamp
	@echo $@; env $(FLOW_ENV) klayout -zz -rd def_file=$(FLOW_OUT)/6_final.def -rd gds_file=$@ -r flow/gds.py > $(FLOW_OUT)/6_final_gds.log

# Each timing view is written in a session that holds its corner alone.
$(FLOW_OUT)/$(LEVEL).lef: $(FLOW_OUT)/abstract.stamp
	@echo $@; env $(FLOW_ENV) CORNER=SS $(OPENROAD) -log $(FLOW_OUT)/7_views_SS.log flow/abstract.tcl
	@echo $@; env $(FLOW_ENV) CORNER=TT $(OPENROAD) -log $(FLOW_OUT)/7_views_TT.log flow/abstract.tcl
	@echo $@; env $(FLOW_ENV) CORNER=FF $(OPENROAD) -log $(FLOW_OUT)/7_views_FF.log flow/abstract.tcl
# The chain lines of the scan log go with the views, since the top's chains are balanced to them.
$(FLOW_OUT)/$(LEVEL).chains: $(FLOW_OUT)/4_scan.odb
	@echo $@; grep -E '^chain [0-9]+ \(' $(FLOW_OUT)/4_scan.log > $@
$(FLOW_OUT)/6_final.func.ss.rpt: $(FLOW_OUT)/final_report.stamp
	@for run in func:SS shift:SS func:FF shift:FF; do \
	  echo $(FLOW_OUT)/6_final.$${run%:*}.$${run#*:}.rpt; \
	  env $(FLOW_ENV) STAGE=6_final MODE=$${run%:*} CORNER=$${run#*:} QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -log $(FLOW_OUT)/7_report_$${run%:*}_$${run#*:}.log flow/report.tcl || exit 1; \
	done

CHECK_ENV = $(FLOORPLAN_ENV) PIN_SIDES='$(PIN_SIDES_$(LEVEL))' TOP_LAYER=$(TOP_LAYER_$(LEVEL)) \
  TOP_SUPPLY_LAYER=$(TOP_SUPPLY_LAYER_$(LEVEL)) PARTITION_LAYER=$(TOP_LAYER_pwe_port) MACRO_HALO=$(MACRO_HALO) \
  MACRO_ORIENT="$(MACRO_ORIENT)" MACROS="$(MACROS_$(LEVEL))" SCAN_CHAINS="$(SCAN_CHAINS_$(LEVEL))"

# The check reads the placed design as it stands and fails when it is missing. CHECK_DB can name
# another database, or a DEF that is read with the level's LEF files.
CHECK_DB ?= $(FLOW_OUT)/5_place.odb
check-floorplan:
	env $(CHECK_ENV) DATABASE=$(CHECK_DB) openroad -no_init -exit scripts/check_floorplan.tcl

# The settings alone, on the ports of the synthesised netlist, where no layout exists yet.
CHECK_NETLIST ?= $(FLOW_OUT)/1_synth.v
check-settings:
	env $(CHECK_ENV) NETLIST=$(CHECK_NETLIST) openroad -no_init -exit scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_OUT)
