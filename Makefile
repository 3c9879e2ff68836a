TOP = trg

# Release 1.0 unless RELEASE names another whose settings stand under release/.
RELEASE ?= 1.0
ifneq ($(RELEASE),1.0)
include release/$(RELEASE)/settings.mk
endif

BUILD ?= build/$(TOP)
NUM_CORES ?= 8
# The sign-off command's parallel jobs: at -j 4 a whole run fits in the machine's memory.
SIGNOFF_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= rtl/trg_pkg.sv $(filter-out rtl/trg_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC = constraints/trg_flow.sdc
MODES = func shift capture
SDC_FILES = $(wildcard constraints/*.sdc)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_KINDS = fakeram7_64x256 fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram_256x128
MACRO_LIBS = $(foreach kind,$(MACRO_KINDS),$(PLATFORM_DIR)/lib/NLDM/$(kind).lib)
STD_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach kind,$(MACRO_KINDS),$(PLATFORM_DIR)/lef/$(kind).lef)
RESULTS = $(BUILD)/results/asap7/$(TOP)/base

# Core width and height in um, frozen with the RTL at commit d7795d3: 56% utilization of that
# netlist's cells and macros at aspect 3:2, a die of 273.078 x 183.600 um (50,137 um2) with the
# 2.16 um margin. Later netlists work inside it. Left empty, the outline follows the netlist.
OUTLINE ?= 268.758 179.28
SIGNOFF_CONFIG ?= signoff/trg.toml
FLOW_CONFIG ?= flow/config.mk
# A later release's own settings and hooks, which its stages' stamps also read.
FLOW_FILES = $(filter-out flow/config.mk,$(FLOW_CONFIG)) $(RELEASE_FLOW_FILES)

include tools/tools.mk
include tools/netsim.mk

# Targets of the layout report that stay missed after their attempts, from the release's rows in
# signoff/pending
REPORT_MISSES ?= $(shell sed -n 's/^release_$(RELEASE):layout_report:\([a-z_]*\) .*/\1/p' signoff/pending)
.DEFAULT_GOAL := all

# The platform's own list of barred cells is replaced, so it goes on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* DFFASRHQN*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(BUILD)) FLOORPLAN_DIR=$(abspath $(BUILD)/floorplan) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOL_VARS)

.PHONY: all synth floorplan place ci-flow check-floorplan check-scan check-targets-test timing picture \
  check-grid-test early equivalence views cts groute route final signoff clean power-modes congestion FORCE

all: place

.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes: its stamp file is rewritten
# only when the hash of those inputs differs from the one it holds.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(RTL_FILES) $(SYNTH_SETTINGS))

$(BUILD)/stamps/floorplan: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< flow/floorplan.py flow/macro_place.tcl flow/clock_root.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl \
	  flow/config.mk $(FLOW_FILES) $(SDC_FILES),$(OUTLINE) $(DONT_USE) $(FLOORPLAN_OPTIONS))

$(BUILD)/stamps/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< flow/clock_root.tcl flow/clock_cells.tcl flow/scan_stitch.tcl flow/config.mk $(FLOW_FILES) $(SDC_FILES) \
	  $(if $(AREA_RECOVERY),tools/area_recovery.tcl),$(DONT_USE))

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/$(TOP).v: $(BUILD)/stamps/synth
	@mkdir -p $(dir $@)
	$(SYNTH_SETTINGS) $(SYNTHESIZE) $(BUILD)/synth $(FLOW_SDC) $(TOP) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	python3 flow/cell_counts.py --verilog $@ --lef $(LEF_FILES) | tee $(BUILD)/synth/counts.txt

# FLOORPLAN
# Outline, macros and pins come from the synthesized netlist. Scan flops are swapped in after the floorplan.
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	python3 flow/floorplan.py --netlist $(BUILD)/synth/$(TOP).v --lef $(LEF_FILES) --out $(BUILD)/floorplan \
	  $(if $(OUTLINE),--outline $(OUTLINE)) $(FLOORPLAN_OPTIONS)
	@mkdir -p $(RESULTS)
	cp $(BUILD)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(BUILD))/floorplan.def $(PNR_RUN) flow/export_def.tcl
	ODB_FILE=$(abspath $@) CHECK_PLACEMENT=0 $(PNR_RUN) flow/check_grid.tcl > $(BUILD)/floorplan_grid.log 2>&1 \
	  || { grep -v '^read\|generated-by' $(BUILD)/floorplan_grid.log | tail -20; exit 1; }

# PLACEMENT
# Timing-driven global placement at SS, scan stitched by place, then repair and legal placement.
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(BUILD)/stamps/place
	$(ORFS) do-place
	ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(BUILD))/placed.def $(PNR_RUN) flow/export_def.tcl
	ODB_FILE=$(abspath $@) CHECK_PLACEMENT=1 $(PNR_RUN) flow/check_grid.tcl > $(BUILD)/placed_grid.log 2>&1 \
	  || { grep -v '^read\|generated-by' $(BUILD)/placed_grid.log | tail -20; exit 1; }
	python3 flow/cell_counts.py --def $(BUILD)/placed.def --lef $(LEF_FILES) | tee $(BUILD)/placed_counts.txt
	$(MAKE) --no-print-directory timing

timing:
	@mkdir -p $(BUILD)/timing
	for mode in $(MODES); do \
	  MODE_SDC=constraints/trg_$$mode.sdc TIMING_REPORT=$(abspath $(BUILD))/timing/$$mode.rpt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode > /dev/null || exit 1; \
	  grep '^clock ' $(BUILD)/timing/$$mode.rpt | sed "s/^/$$mode /"; \
	done

# CHECKS
# A release's listed misses among these checks print OPEN, from its rows in signoff/pending.
TARGET_MISSES ?= $(shell sed -n 's/^release_$(RELEASE):check_targets:\([a-z_/]*\) .*/\1/p' signoff/pending)

check-floorplan: $(RESULTS)/2_floorplan.odb
	python3 scripts/check_targets.py floorplan --def $(BUILD)/floorplan.def --lef $(LEF_FILES) \
	  --config $(FLOW_CONFIG) --pdn flow/pdn.tcl $(if $(TARGET_MISSES),--misses $(TARGET_MISSES))

check-scan: $(RESULTS)/3_place.odb
	python3 scripts/check_targets.py placed --def $(BUILD)/placed.def --lef $(LEF_FILES) \
	  --config $(FLOW_CONFIG) --pdn flow/pdn.tcl

check-targets-test:
	python3 scripts/check_targets.py selftest --cases tests/cases/check_targets --lef $(LEF_FILES) \
	  --config $(FLOW_CONFIG) --pdn flow/pdn.tcl

# The grid check must stop on a grid whose straps have no vias.
check-grid-test:
	@mkdir -p $(BUILD)
	@DEF_FILE=tests/cases/check_grid/unconnected_supply.def LEF_FILES='$(LEF_FILES)' CHECK_PLACEMENT=1 \
	  $(PNR_RUN) flow/check_grid.tcl > $(BUILD)/check_grid_test.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^power grid' $(BUILD)/check_grid_test.log; then \
	    echo "PASS  unconnected_supply.def fails power grid"; \
	  else \
	    echo "FAIL  unconnected_supply.def was not refused"; exit 1; \
	  fi

ci-flow: place check-floorplan check-scan check-targets-test check-grid-test

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)

equivalence: $(EQ_DONE)

picture:
	for stage in floorplan placed final; do \
	  DEF_FILE=$(abspath $(BUILD))/$$stage.def IMAGE=$(abspath $(BUILD))/$$stage.png LEF_FILES='$(LEF_FILES)' \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/save_image.tcl > $(BUILD)/$$stage.png.log 2>&1 || exit 1; \
	done

# CONGESTION
# Overflow by layer and region after global route, with a picture. OVERFLOW_LIMIT is the most
# tracks over capacity that the target lets pass.
OVERFLOW_LIMIT ?= 0

congestion:
	@test -f $(RESULTS)/5_1_grt.odb || { echo "FAIL  congestion: no global route database"; exit 1; }
	@mkdir -p $(BUILD)/congestion
	ODB_FILE=$(abspath $(RESULTS))/5_1_grt.odb MAP_FILE=$(abspath $(BUILD))/congestion/grt.map $(PNR_RUN) \
	  flow/congestion_map.tcl > $(BUILD)/congestion/map.log 2>&1 || { tail -5 $(BUILD)/congestion/map.log; exit 1; }
	python3 scripts/congestion_picture.py $(BUILD)/congestion/grt.map --image $(BUILD)/congestion/grt.png \
	  --limit $(OVERFLOW_LIMIT)

# LATER STAGES
cts: $(RESULTS)/4_cts.odb
groute: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(BUILD)/final.def

$(BUILD)/stamps/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$< flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/clock_root.tcl flow/config.mk \
	  $(FLOW_FILES) $(SDC_FILES) $(if $(CLOSE_REACHABLE),tools/close_reachable.tcl),$(DONT_USE) $(CLOSE_REACHABLE))

$(BUILD)/stamps/route: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$< flow/config.mk $(FLOW_FILES) flow/eco.tcl $(SDC_FILES),$(DONT_USE))

$(BUILD)/stamps/final: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$< flow/config.mk $(FLOW_FILES) flow/pre_final_report.tcl,$(DONT_USE))

$(RESULTS)/4_cts.odb: $(BUILD)/stamps/cts
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(BUILD)/stamps/route
	$(ORFS) do-grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BUILD)/final.def: $(BUILD)/stamps/final
	$(ORFS) do-final do-gds
	ODB_FILE=$(abspath $(RESULTS))/6_final.odb DEF_FILE=$(abspath $@) $(PNR_RUN) flow/export_def.tcl
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds

# HAND-OFF VIEWS
# LEF abstract, SPEF, Liberty at SS, TT and FF timed on that SPEF, netlist and one SDC a mode, from the
# final database. The LEF and the Liberty files are also kept under views/, and the sign-off compares
# them with these. The Liberty is written from the layout's constraints, in which test_mode and scan_en
# are free, so that it holds the shift arcs on scan_clk beside the functional ones. The select pins of the
# clock muxes get a transition of 0 there, or their slow nets would set the clock slew at the mux outputs.
VIEW_DIR = $(BUILD)/views
VIEW_RUN = ODB_FILE=$(abspath $(RESULTS))/6_final.odb VIEW_DIR=$(abspath $(VIEW_DIR)) \
  VIEW_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEW_SPEF=$(abspath $(VIEW_DIR))/trg.spef
VIEW_NOTE ?= Generated by make views (flow/export_views.tcl) from the final trg database. Do not edit.
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(sort \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) $(MACRO_LIBS)
view_failed = { tail -5 $(VIEW_DIR)/$(1).log; exit 1; }

views: $(BUILD)/final.def
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	$(VIEW_RUN) VIEW_KIND=lef VIEW_LIBS='$(call corner_libs,TT)' $(PNR_RUN) flow/export_views.tcl \
	  > $(VIEW_DIR)/lef.log 2>&1 || $(call view_failed,lef)
	$(VIEW_RUN) VIEW_KIND=spef VIEW_LIBS='$(call corner_libs,TT)' $(PNR_RUN) flow/export_views.tcl \
	  > $(VIEW_DIR)/spef.log 2>&1 || $(call view_failed,spef)
	$(foreach corner,SS TT FF,$(VIEW_RUN) VIEW_KIND=lib VIEW_CORNER=$(corner) VIEW_SDC=$(FLOW_SDC) \
	  VIEW_LIBS='$(call corner_libs,$(corner))' $(PNR_RUN) flow/export_views.tcl > $(VIEW_DIR)/lib_$(corner).log 2>&1 \
	  || $(call view_failed,lib_$(corner));)
	for mode in $(MODES); do \
	  $(VIEW_RUN) VIEW_KIND=sdc VIEW_MODE=$$mode VIEW_SDC=constraints/trg_$$mode.sdc VIEW_LIBS='$(call corner_libs,TT)' \
	    $(PNR_RUN) flow/export_views.tcl > $(VIEW_DIR)/sdc_$$mode.log 2>&1 || $(call view_failed,sdc_$$mode); \
	done
	ODB_FILE=$(abspath $(RESULTS))/6_final.odb VERILOG_FILE=$(abspath $(VIEW_DIR))/trg.v $(PNR_RUN) flow/export_netlist.tcl \
	  > $(VIEW_DIR)/netlist.log 2>&1 || $(call view_failed,netlist)
	python3 scripts/stamp_view.py --note '$(VIEW_NOTE)' $(VIEW_DIR)/trg.lef $(foreach corner,SS TT FF,$(VIEW_DIR)/trg_$(corner).lib)
	cp $(BUILD)/final.gds $(VIEW_DIR)/trg.gds
	ls $(VIEW_DIR)

# POWER BY MODE
# Vectorless estimates at TT on the final database: func and capture with a tenth of the clock
# periods toggling, shift with half of them. The workload figure comes from the sign-off.
POWER_ACTIVITY_func = 0.1
POWER_ACTIVITY_shift = 0.5
POWER_ACTIVITY_capture = 0.1

power-modes: $(BUILD)/final.def
	@mkdir -p $(BUILD)/power
	$(foreach mode,$(MODES),ODB_FILE=$(abspath $(RESULTS))/6_final.odb SPEF_FILE=$(abspath $(RESULTS))/6_final.spef \
	  POWER_LIBS='$(call corner_libs,TT)' POWER_MODE=$(mode) POWER_ACTIVITY=$(POWER_ACTIVITY_$(mode)) \
	  $(PNR_RUN) flow/power_modes.tcl > $(BUILD)/power/$(mode).log 2>&1 &&) true
	@for mode in $(MODES); do \
	  grep -q '^Total' $(BUILD)/power/$$mode.log || { echo "power-modes: no total for $$mode"; exit 1; }; \
	  echo "$$(grep '^MODE' $(BUILD)/power/$$mode.log): $$(awk '/^Total/ {print $$5 * 1000; exit}' $(BUILD)/power/$$mode.log) mW"; \
	done

# POWER BY GROUP
# The sign-off's per-instance workload power of a layout, split into clock network, registers, logic,
# memories and leakage, with the registers listed by clock gate and by hold enable. The table must come
# from a sign-off run on the same DEF. Nothing here rebuilds the layout. Release 1.1 takes
# POWER_DEF=build/trg_eco/final.def and the table of a run on signoff/trg_eco.toml.
POWER_TABLE ?= build/signoff/$(TOP)/power/instances.tsv
POWER_DEF ?= $(BUILD)/final.def
POWER_REPORT ?= $(BUILD)/power/groups.txt
POWER_LIMITS ?= signoff/trg.limits.toml
POWER_GROUPS = python3 scripts/power_groups.py --lib $(call corner_libs,TT) --limits $(POWER_LIMITS)

.PHONY: power-groups power-groups-test

power-groups:
	@mkdir -p $(dir $(POWER_REPORT))
	@$(POWER_GROUPS) --table $(POWER_TABLE) --def $(POWER_DEF) --savings > $(POWER_REPORT); \
	  status=$$?; cat $(POWER_REPORT); exit $$status

# The script must refuse a table with an instance that the layout lacks, groups that miss the total, an
# unreadable line, a missing activity file and a register whose clock-pin share disagrees with the table.
power-groups-test:
	python3 scripts/selftest_cases.py --cases tests/cases/power_groups --work $(BUILD)/power/selftest \
	  --command "$(POWER_GROUPS) --table {case}/power/instances.tsv --def {case}/design.def"

# Routed delays for the capture simulation, one corner a session, from the sign-off parasitics. They are
# written under the layout's constraints, because case analysis on the test pins would leave the shift
# arcs through the clock muxes at 0.
SIGNOFF_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
SDF_DIR = $(BUILD)/sdf

$(SDF_DIR)/trg_%.sdf: $(SIGNOFF_SPEF_DIR)/%.spef $(RESULTS)/6_final.odb
	@mkdir -p $(SDF_DIR)
	$(VIEW_RUN) VIEW_DIR=$(abspath $(SDF_DIR)) VIEW_KIND=sdf VIEW_CORNER=$* VIEW_SPEF=$(abspath $<) \
	  VIEW_SDC=$(FLOW_SDC) VIEW_LIBS='$(call corner_libs,$*)' $(PNR_RUN) flow/export_views.tcl \
	  > $(SDF_DIR)/sdf_$*.log 2>&1 || { tail -5 $(SDF_DIR)/sdf_$*.log; exit 1; }

# CAPTURE WITH ROUTED DELAYS
# The capture bench runs on the final netlist with the SDF of one corner. The cell models keep their path
# delays and drop their timing checks. Periods at the registers' clock pins must hold within 5 ps. A width
# may be off half the period by 25 ps, because the rise and fall delays through the clock trees differ
# by up to 17 ps at SS. The first core pulse is counted at OCC A's start synchronizer, from the first edge
# of its clock pin after the fall of scan_en reaches its input, and must come on the 4th edge exactly.
OCC_CORNER ?= SS
SDF_DELAY_SS = max
SDF_DELAY_FF = min
TIMED_NETLIST ?= $(BUILD)/netsim/final/$(TOP).v
TIMED_DIR = $(NETSIM_DIR)/occ_$(OCC_CORNER)

OCC_TIMED_LIMITS = --period-tolerance 0.005 --width-tolerance 0.025

.PHONY: occ-capture-timed occ-capture-timed-selftest

occ-capture-timed: $(TIMED_NETLIST) $(SDF_DIR)/trg_$(OCC_CORNER).sdf
	@mkdir -p $(TIMED_DIR)
	python3 scripts/timed_models.py --verilog-dir $(PLATFORM_DIR)/verilog/stdcell --models $(NETSIM_MEMORIES) \
	  --lef $(NETSIM_CELL_LEFS) --netlist $< --out $(TIMED_DIR)/cells.v
	python3 scripts/occ_capture.py --netlist $< --models $(TIMED_DIR)/cells.v $(NETSIM_MEMORIES) \
	  --bench tb/netlist/occ_entry_tb.sv --work $(TIMED_DIR) --timeout $(NETSIM_TIMEOUT) \
	  --simulate '$(call netsim_simulate_sdf,$(SDF_DELAY_$(OCC_CORNER)),$(SDF_DIR)/trg_$(OCC_CORNER).sdf)' \
	  $(OCC_TIMED_LIMITS)

# The bad inputs of the capture script must still fail under these looser limits.
occ-capture-timed-selftest:
	$(call SELFTEST,occ_capture) "$(CASE_MODELS) && python3 scripts/occ_capture.py --netlist {case}/trg.v \
	  --models {work}/cells.v --bench tb/netlist/occ_entry_tb.sv --work {work} --simulate '$(NETSIM_SIMULATE)' \
	  $(OCC_TIMED_LIMITS)"

# VIEW CHECKS
# The Liberty is timed under a one-instance top and compared port by port with flat timing of the
# routed block on the views' SPEF, with one corner a session, and the LEF pin by pin with the final
# DEF. Each comparison runs to its end, and the target fails if any fails or cannot run.
VIEW_CHECK_DIR = $(BUILD)/view_checks
VIEW_CHECK_LIBS ?= $(VIEW_DIR)
VIEW_CHECK_LEF ?= $(VIEW_DIR)/trg.lef
VIEW_CHECK_CORNERS ?= SS FF
VIEW_CHECK_MODES ?= func shift
# A slack may differ by 1% of its clock's period, which is the share of the budget that a model error
# may take at the top, and by at most 10 ps, because hold does not grow with the slow APB and scan periods.
VIEW_CHECK_PERIODS = core_clk=888.9 link_clk=1000 apb_clk=10000 scan_clk=10000
VIEW_PORTS_func = s_axis_tdata[0] s_axis_tdata[255] s_axis_tkeep[31] s_axis_tlast s_axis_tvalid s_axis_tready \
  tx_ready tx_valid tx_data[0] tx_data[511] tx_start[0] tx_end[15] rx_valid rx_data[0] rx_data[47] \
  apb_psel apb_penable apb_pwrite apb_paddr[2] apb_paddr[11] apb_pwdata[0] apb_pwdata[31] apb_prdata[0] \
  apb_prdata[31] apb_pready apb_pslverr apb_irq
VIEW_PORTS_shift = scan_in[0] scan_in[15] scan_in[31] scan_out[0] scan_out[15] scan_out[31]

# $(1) side (model or flat), $(2) corner, $(3) mode, $(4) Liberty folder, $(5) figure folder
view_session = CHECK_SIDE=$(1) CHECK_SDC=constraints/trg_$(3).sdc CHECK_PORTS='$(VIEW_PORTS_$(3))' \
  CHECK_OUT=$(abspath $(5))/$(1)_$(2)_$(3).txt ODB_FILE=$(abspath $(RESULTS))/6_final.odb \
  CHECK_SPEF=$(abspath $(VIEW_DIR))/trg.spef CHECK_TOP=$(abspath $(VIEW_CHECK_DIR))/trg_top.v \
  CHECK_LIBS='$(if $(filter model,$(1)),$(abspath $(4))/trg_$(2).lib $(MACRO_LIBS),$(call corner_libs,$(2)))' \
  timeout 900 $(PNR_RUN) scripts/view_timing.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1
view_compare = python3 scripts/check_views.py liberty --corner $(1) --mode $(2) --periods $(VIEW_CHECK_PERIODS) \
  --model $(3)/model_$(1)_$(2).txt --flat $(VIEW_CHECK_DIR)/flat_$(1)_$(2).txt

.PHONY: view-checks view-checks-test

view-checks:
	@mkdir -p $(VIEW_CHECK_DIR)
	@python3 scripts/check_views.py wrapper --netlist $(VIEW_DIR)/trg.v --out $(VIEW_CHECK_DIR)/trg_top.v
	@failed=""; \
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach mode,$(VIEW_CHECK_MODES), \
	  rm -f $(VIEW_CHECK_DIR)/*_$(corner)_$(mode).txt; \
	  $(call view_session,flat,$(corner),$(mode),$(VIEW_CHECK_LIBS),$(VIEW_CHECK_DIR)); \
	  $(call view_session,model,$(corner),$(mode),$(VIEW_CHECK_LIBS),$(VIEW_CHECK_DIR)); \
	  $(call view_compare,$(corner),$(mode),$(VIEW_CHECK_DIR)) || failed="$$failed liberty_$(corner)_$(mode)";)) \
	python3 scripts/check_views.py lef --lef $(VIEW_CHECK_LEF) --def $(BUILD)/final.def || failed="$$failed lef"; \
	if [ -n "$$failed" ]; then echo "FAIL  view_checks: failed:$$failed"; exit 1; fi; \
	echo "PASS  view_checks: Liberty at $(VIEW_CHECK_CORNERS) in $(VIEW_CHECK_MODES), and LEF"

# The checks must refuse a Liberty with one arc scaled and a LEF with one pin moved. The flat figures of
# view-checks are reused.
VIEW_BAD_DIR = $(VIEW_CHECK_DIR)/bad

view-checks-test:
	@rm -rf $(VIEW_BAD_DIR) && mkdir -p $(VIEW_BAD_DIR)
	@test -f $(VIEW_CHECK_DIR)/flat_SS_func.txt || { echo "FAIL  view_checks_test: run make view-checks first"; exit 1; }
	python3 tests/cases/check_views/make_bad.py --lib $(VIEW_DIR)/trg_SS.lib --lef $(VIEW_DIR)/trg.lef --out $(VIEW_BAD_DIR)
	@failed=""; \
	$(call view_session,model,SS,func,$(VIEW_BAD_DIR),$(VIEW_BAD_DIR)); \
	$(call view_compare,SS,func,$(VIEW_BAD_DIR)) > $(VIEW_BAD_DIR)/liberty.txt; status=$$?; grep '^FAIL\|over' $(VIEW_BAD_DIR)/liberty.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL.*tx_valid" $(VIEW_BAD_DIR)/liberty.txt; then \
	  echo "PASS  a Liberty with the tx_valid clock-to-output arc scaled is refused"; \
	else echo "FAIL  a Liberty with the tx_valid clock-to-output arc scaled was not refused"; failed="$$failed liberty"; fi; \
	for case in side layer; do \
	  python3 scripts/check_views.py lef --lef $(VIEW_BAD_DIR)/trg_$$case.lef --def $(BUILD)/final.def \
	    > $(VIEW_BAD_DIR)/lef_$$case.txt; status=$$?; tail -1 $(VIEW_BAD_DIR)/lef_$$case.txt; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL.*tx_valid" $(VIEW_BAD_DIR)/lef_$$case.txt; then \
	    echo "PASS  a LEF with tx_valid moved ($$case) is refused"; \
	  else echo "FAIL  a LEF with tx_valid moved ($$case) was not refused"; failed="$$failed lef_$$case"; fi; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi

# The whole sign-off, then the project's own checks on the final database and the views, which run
# either way.
# SIGNOFF_FLAGS takes the sign-off command's own options, such as --record after a change that
# moves the main figures, or --release.
SIGNOFF_FLAGS ?=

signoff: final views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) -k --no-print-directory netlist-checks layout-counts view-checks || status=1; \
	  exit $$status

clean:
	rm -rf $(BUILD)

FORCE:

# RELEASE 1.2
# Built to GDS with its own settings, signed off on its configuration, every own check on its database
# and views, power by group from the sign-off's table, overflow at global route, and its LEF against
# release 1.0's. A target that stays missed after its attempts is a listed miss, with its row in
# signoff/pending.
.PHONY: release-1.2
release-1.2:
	$(MAKE) --no-print-directory RELEASE=1.2 signoff; status=$$?; \
	  $(MAKE) --no-print-directory RELEASE=1.2 power-groups POWER_TABLE=build/signoff/trg12/power/instances.tsv || status=1; \
	  $(MAKE) --no-print-directory RELEASE=1.2 congestion || grep -q '^release_1.2:congestion:overflow ' signoff/pending \
	    || status=1; \
	  python3 scripts/check_views.py same-lef --lef views/trg.lef --other build/trg12/views/trg.lef || status=1; \
	  exit $$status

# RELEASE 1.3
# As release 1.2's, on release 1.3's settings, configuration and build folder.
.PHONY: release-1.3
release-1.3:
	$(MAKE) --no-print-directory RELEASE=1.3 signoff; status=$$?; \
	  $(MAKE) --no-print-directory RELEASE=1.3 power-groups POWER_TABLE=build/signoff/trg13/power/instances.tsv || status=1; \
	  $(MAKE) --no-print-directory RELEASE=1.3 congestion || grep -q '^release_1.3:congestion:overflow ' signoff/pending \
	    || status=1; \
	  python3 scripts/check_views.py same-lef --lef views/trg.lef --other build/trg13/views/trg.lef || status=1; \
	  exit $$status

# RELEASE 1.5
# As release 1.3's, on release 1.5's settings, configuration and build folder, with the bench's runs of
# release 1.5 beside the sign-off.
.PHONY: release-1.5
release-1.5:
	$(MAKE) --no-print-directory RELEASE=1.5 signoff; status=$$?; \
	  $(MAKE) --no-print-directory RELEASE=1.5 power-groups POWER_TABLE=build/signoff/trg15/power/instances.tsv || status=1; \
	  $(MAKE) --no-print-directory RELEASE=1.5 congestion || grep -q '^release_1.5:congestion:overflow ' signoff/pending \
	    || status=1; \
	  python3 scripts/check_views.py same-lef --lef views/trg.lef --other build/trg15/views/trg.lef || status=1; \
	  $(MAKE) --no-print-directory -k RELEASE=1.5 check-floorplan bench15 bench15-release bench15-four-state bench15-fill \
	    || status=1; \
	  exit $$status

# Standard-cell area by class in the final DEF, counted as the sign-off counts cell area: taps, fill and
# macros left out.
.PHONY: area-classes
area-classes: $(BUILD)/final.def
	python3 flow/area_classes.py --def $(RELEASE)=$< --lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES))

# The spare groups in red over the final layout (runs/r12_spares.png is release 1.2's).
.PHONY: spare-picture
spare-picture: $(BUILD)/final.def
	python3 scripts/eco_picture.py --def $< --lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES)) --new 'spare_.*' \
	  --image $(BUILD)/spares.png --detail $(BUILD)/spares_detail.png

# CI
ci:
	bash scripts/ci.sh

model:
	bash model/murphi/run_models.sh $(BUILD)/model
include eco/eco.mk
include release/1.4/eco.mk
