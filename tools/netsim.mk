# GATE-LEVEL CHECKS
# The simulator runs the netlist benches of tb/netlist in four states without timing. Its file list
# and top are filled in by the scripts from {files} and {top}.
NETSIM_TOOL ?= poppy
NETSIM_THREADS ?= 2
NETSIM_SIMULATE = $(NETSIM_TOOL) sim -nospecify --timescale 1ns/10fs --threads $(NETSIM_THREADS) \
  --build-threads $(NETSIM_THREADS) --top {top} -f {files}
NETSIM_DIR = $(BUILD)/netsim
# With routed delays the specify paths stay on and the SDF is laid on the bench's instance of the block,
# with the slow corner's late delays and the fast corner's early ones: $(1) max or min, $(2) the SDF.
netsim_simulate_sdf = $(NETSIM_TOOL) sim --timescale 1ns/10fs --threads $(NETSIM_THREADS) \
  --build-threads $(NETSIM_THREADS) -sdf $(1):occ_capture_tb.dut=$(abspath $(2)) --top {top} -f {files}
NETSIM_TIMEOUT ?= 600
NETSIM_MEMORIES = $(sort $(wildcard tb/models/fake*.sv))
NETSIM_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_MODELS = python3 scripts/kit_models.py --verilog-dir $(PLATFORM_DIR)/verilog/stdcell --models $(NETSIM_MEMORIES) \
  --lef $(NETSIM_CELL_LEFS)

# Reset and capture run on the synthesized netlist unless another is given, and the scan flush on
# the netlist of the placed database with its chain list. netlist-checks points all three at the
# routed database.
NETSIM_NETLIST ?= $(BUILD)/synth/$(TOP).v
SCAN_DB ?= $(RESULTS)/3_place.odb
SCAN_CHAIN_LIST ?= $(RESULTS)/scan_chains.txt

.PHONY: reset-xcheck occ-capture scan-flush layout-report layout-counts netsim netlist-checks netsim-selftest

# The cell models are made again for each run, from the cells that the netlist uses.
reset-xcheck: $(NETSIM_NETLIST)
	@mkdir -p $(NETSIM_DIR)/reset
	$(KIT_MODELS) --netlist $< --out $(NETSIM_DIR)/reset/cells.v
	python3 scripts/reset_xcheck.py --netlist $< --models $(NETSIM_DIR)/reset/cells.v $(NETSIM_MEMORIES) \
	  --bench tb/netlist/reset_xcheck_tb.sv --work $(NETSIM_DIR)/reset --simulate '$(NETSIM_SIMULATE)' \
	  --timeout $(NETSIM_TIMEOUT)

occ-capture: $(NETSIM_NETLIST)
	@mkdir -p $(NETSIM_DIR)/occ
	$(KIT_MODELS) --netlist $< --out $(NETSIM_DIR)/occ/cells.v
	python3 scripts/occ_capture.py --netlist $< --models $(NETSIM_DIR)/occ/cells.v $(NETSIM_MEMORIES) \
	  --bench tb/netlist/occ_entry_tb.sv --work $(NETSIM_DIR)/occ --simulate '$(NETSIM_SIMULATE)' \
	  --timeout $(NETSIM_TIMEOUT)

scan-flush: $(SCAN_DB) $(SCAN_CHAIN_LIST)
	@mkdir -p $(NETSIM_DIR)/scan
	ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $(NETSIM_DIR))/scan/$(TOP).v $(PNR_EXE) -exit -no_splash flow/export_netlist.tcl \
	  > $(NETSIM_DIR)/scan/export.log 2>&1 || { tail -5 $(NETSIM_DIR)/scan/export.log; exit 1; }
	$(KIT_MODELS) --netlist $(NETSIM_DIR)/scan/$(TOP).v --out $(NETSIM_DIR)/scan/cells.v
	python3 scripts/scan_flush.py --netlist $(NETSIM_DIR)/scan/$(TOP).v --chain-list $(SCAN_CHAIN_LIST) \
	  --models $(NETSIM_DIR)/scan/cells.v $(NETSIM_MEMORIES) --bench tb/netlist/scan_flush_tb.sv \
	  --work $(NETSIM_DIR)/scan/flush --simulate '$(NETSIM_SIMULATE)' --timeout $(NETSIM_TIMEOUT)

# LAYOUT REPORT
# One stage's database at the slow corner, each mode with its own constraints.
REPORT_STAGE ?= place
REPORT_DB_floorplan = 2_floorplan.odb
REPORT_DB_place = 3_place.odb
REPORT_DB_cts = 4_cts.odb
REPORT_DB_route = 5_route.odb
REPORT_DB_final = 6_final.odb
REPORT_LIBS = $(STD_LIBS) $(MACRO_LIBS)
REPORT_SDCS = $(foreach mode,$(MODES),$(mode) constraints/trg_$(mode).sdc)

# The report never starts the flow, so a missing database fails.
REPORT_RESULTS ?= $(RESULTS)
REPORT_DB ?= $(REPORT_RESULTS)/$(REPORT_DB_$(REPORT_STAGE))

# REPORT_TARGETS=1.2 also judges release 1.2's inverters, hold buffers and spare cells, 1.3 its
# lockup latches and test pin arrivals as well, and 1.4 the scan enables' setup times on top.
REPORT_TARGETS ?=

# Clock wires before routing are estimated on this layer when it is set, as the flow's own estimate is.
REPORT_CLOCK_WIRE_LAYER ?=

layout-report:
	@mkdir -p $(NETSIM_DIR)
	@test -f '$(REPORT_DB)' || { echo "FAIL  layout_report $(REPORT_STAGE): no database $(REPORT_DB)"; exit 1; }
	@unset REPORT_INVERTER_LIMIT; REPORT_STAGE=$(REPORT_STAGE) REPORT_DB=$(abspath $(REPORT_DB)) REPORT_LIBS='$(REPORT_LIBS)' REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	  REPORT_RCX=$(PLATFORM_DIR)/rcx_patterns.rules REPORT_SDCS='$(REPORT_SDCS)' REPORT_THREADS=$(NETSIM_THREADS) \
	  REPORT_TARGETS='$(REPORT_TARGETS)' REPORT_MISSES='$(REPORT_MISSES)' REPORT_CLOCK_WIRE_LAYER='$(REPORT_CLOCK_WIRE_LAYER)' \
	  timeout $(NETSIM_TIMEOUT) $(PNR_EXE) -exit -no_splash -threads $(NETSIM_THREADS) scripts/layout_report.tcl \
	  > $(NETSIM_DIR)/layout_$(REPORT_STAGE).log 2>&1; status=$$?; \
	  grep -v '^read \|generated-by\|^\[INFO' $(NETSIM_DIR)/layout_$(REPORT_STAGE).log; \
	  if [ $$status -eq 124 ]; then echo "FAIL  layout_report $(REPORT_STAGE): no verdict in $(NETSIM_TIMEOUT) s"; fi; exit $$status

# Every stage whose database exists
LAYOUT_STAGES = floorplan place cts route final

layout-counts:
	@found=""; failed=""; \
	$(foreach stage,$(LAYOUT_STAGES),if [ -f '$(REPORT_RESULTS)/$(REPORT_DB_$(stage))' ]; then found="$$found $(stage)"; \
	  $(MAKE) --no-print-directory layout-report REPORT_STAGE=$(stage) \
	    REPORT_DB='$(REPORT_RESULTS)/$(REPORT_DB_$(stage))' || failed="$$failed $(stage)"; fi;) \
	if [ -z "$$found" ]; then echo "FAIL  layout_counts: no stage database in $(REPORT_RESULTS)"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "FAIL  layout_counts: report failed at$$failed (ran at$$found)"; exit 1; fi; \
	echo "PASS  layout_counts: reports at$$found"

# HOLD REPAIR BY CLASS
# The hold buffers of one stage's database, by the class of the endpoints they serve, at one corner.
# After the tree the wires are estimated from placement; after routing the ECO's extraction is read.
HOLD_STAGE ?= route
HOLD_CORNER ?= FF
HOLD_SPEF_route = $(REPORT_RESULTS)/5_2_eco.spef
HOLD_DB ?= $(REPORT_RESULTS)/$(REPORT_DB_$(HOLD_STAGE))

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(NETSIM_DIR)
	@test -f '$(HOLD_DB)' || { echo "FAIL  hold_classes $(HOLD_STAGE): no database $(HOLD_DB)"; exit 1; }
	@HOLD_CORNER=$(HOLD_CORNER) HOLD_DB=$(abspath $(HOLD_DB)) HOLD_LIBS='$(call corner_libs,$(HOLD_CORNER))' \
	  HOLD_RC=$(PLATFORM_DIR)/setRC.tcl HOLD_SDC=$(FLOW_SDC) $(if $(HOLD_SPEF_$(HOLD_STAGE)),HOLD_SPEF=$(abspath $(HOLD_SPEF_$(HOLD_STAGE)))) \
	  timeout $(NETSIM_TIMEOUT) $(PNR_EXE) -exit -no_splash -threads $(NETSIM_THREADS) scripts/hold_classes.tcl \
	  > $(NETSIM_DIR)/hold_$(HOLD_STAGE)_$(HOLD_CORNER).log 2>&1; status=$$?; \
	  grep -v '^read \|generated-by\|^\[INFO\|^\[WARNING' $(NETSIM_DIR)/hold_$(HOLD_STAGE)_$(HOLD_CORNER).log; exit $$status

netsim: reset-xcheck occ-capture scan-flush

# FINAL DATABASE
# Every check runs to its end, and the target fails if any fails or an input is missing.
FINAL_DB ?= $(RESULTS)/6_final.odb
FINAL_CHAIN_LIST ?= $(RESULTS)/scan_chains.txt
FINAL_DIR = $(NETSIM_DIR)/final
FINAL_MAKE = $(MAKE) --no-print-directory NETSIM_DIR=$(FINAL_DIR)

netlist-checks:
	@mkdir -p $(FINAL_DIR)
	@for input in '$(FINAL_DB)' '$(FINAL_CHAIN_LIST)'; do \
	  [ -f "$$input" ] || { echo "FAIL  netlist_checks: no $$input"; exit 1; }; \
	done
	ODB_FILE=$(abspath $(FINAL_DB)) VERILOG_FILE=$(abspath $(FINAL_DIR))/$(TOP).v $(PNR_EXE) -exit -no_splash \
	  flow/export_netlist.tcl > $(FINAL_DIR)/export.log 2>&1 || { tail -5 $(FINAL_DIR)/export.log; exit 1; }
	@failed=""; \
	$(FINAL_MAKE) scan-flush SCAN_DB='$(FINAL_DB)' SCAN_CHAIN_LIST='$(FINAL_CHAIN_LIST)' || failed="$$failed scan-flush"; \
	$(FINAL_MAKE) reset-xcheck NETSIM_NETLIST=$(FINAL_DIR)/$(TOP).v || failed="$$failed reset-xcheck"; \
	$(FINAL_MAKE) occ-capture NETSIM_NETLIST=$(FINAL_DIR)/$(TOP).v || failed="$$failed occ-capture"; \
	for corner in SS FF; do \
	  $(FINAL_MAKE) occ-capture-timed OCC_CORNER=$$corner TIMED_NETLIST=$(FINAL_DIR)/$(TOP).v \
	    || failed="$$failed occ-capture-$$corner"; \
	done; \
	$(FINAL_MAKE) layout-report REPORT_STAGE=final REPORT_DB='$(FINAL_DB)' || failed="$$failed layout-report"; \
	if [ -n "$$failed" ]; then echo "FAIL  netlist_checks: failed:$$failed ($(FINAL_DB))"; exit 1; fi; \
	echo "PASS  netlist_checks: scan flush, reset, capture without delays and at SS and FF, and layout report on $(FINAL_DB)"

# SELF-TESTS
# Each case under tests/cases/SCRIPT holds a small input and the verdict that the script must give on it.
# A layout report case can also hold an environment file of VAR=value words for the report.
SELFTEST = python3 scripts/selftest_cases.py --work $(NETSIM_DIR)/selftest/$(1) --cases tests/cases/$(1) --command
CASE_MODELS = $(KIT_MODELS) --netlist {case}/trg.v --out {work}/cells.v

netsim-selftest:
	$(call SELFTEST,reset_xcheck) "$(CASE_MODELS) && python3 scripts/reset_xcheck.py --netlist {case}/trg.v \
	  --models {work}/cells.v --bench tb/netlist/reset_xcheck_tb.sv --work {work} --simulate '$(NETSIM_SIMULATE)'"
	$(call SELFTEST,occ_capture) "$(CASE_MODELS) && python3 scripts/occ_capture.py --netlist {case}/trg.v \
	  --models {work}/cells.v --bench tb/netlist/occ_entry_tb.sv --work {work} --simulate '$(NETSIM_SIMULATE)'"
	$(call SELFTEST,scan_flush) "$(CASE_MODELS) && python3 scripts/scan_flush.py --netlist {case}/trg.v \
	  --chain-list {case}/scan_chains.txt --models {work}/cells.v --bench tb/netlist/scan_flush_tb.sv --work {work} \
	  --simulate '$(NETSIM_SIMULATE)'"
	$(call SELFTEST,layout_report) "env -u REPORT_TARGETS -u REPORT_INVERTER_LIMIT -u REPORT_MISSES -u REPORT_CLOCK_WIRE_LAYER \$$(test -f {case}/environment && cat {case}/environment) \
	  REPORT_STAGE=\$$(cat {case}/stage) REPORT_DEF={case}/design.def \
	  REPORT_LEFS='$(LEF_FILES)' REPORT_LIBS='$(STD_LIBS)' REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	  REPORT_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
	  REPORT_SDCS=\"func {case}/func.sdc \$$(test -f {case}/shift.sdc && echo shift {case}/shift.sdc)\" \
	  REPORT_THREADS=$(NETSIM_THREADS) $(PNR_EXE) -exit -no_splash -threads $(NETSIM_THREADS) scripts/layout_report.tcl"
