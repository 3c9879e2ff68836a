# GATE-LEVEL CHECKS
# The simulator runs the netlist benches of tb/netlist in four states without timing. Its file list
# and top are filled in by the scripts from {files} and {top}.
NETSIM_TOOL ?= poppy
NETSIM_THREADS ?= 2
NETSIM_SIMULATE = $(NETSIM_TOOL) sim -nospecify --timescale 1ns/10fs --threads $(NETSIM_THREADS) \
  --build-threads $(NETSIM_THREADS) --top {top} -f {files}
NETSIM_DIR = $(BUILD)/netsim
NETSIM_MEMORIES = $(sort $(wildcard tb/models/fake*.sv))
NETSIM_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_MODELS = python3 scripts/kit_models.py --verilog-dir $(PLATFORM_DIR)/verilog/stdcell --models $(NETSIM_MEMORIES) \
  --lef $(NETSIM_CELL_LEFS)

# Reset and capture run on the synthesized netlist unless another is given, and the scan flush on
# the netlist of the placed database (later the routed one) with its chain list.
NETSIM_NETLIST ?= $(BUILD)/synth/$(TOP).v
SCAN_DB ?= $(RESULTS)/3_place.odb
SCAN_CHAIN_LIST ?= $(RESULTS)/scan_chains.txt

.PHONY: reset-xcheck occ-capture scan-flush layout-report netsim netsim-selftest

# The cell models are made again for each run, from the cells that the netlist uses.
reset-xcheck: $(NETSIM_NETLIST)
	@mkdir -p $(NETSIM_DIR)/synth
	$(KIT_MODELS) --netlist $< --out $(NETSIM_DIR)/synth/cells.v
	python3 scripts/reset_xcheck.py --netlist $< --models $(NETSIM_DIR)/synth/cells.v $(NETSIM_MEMORIES) \
	  --bench tb/netlist/reset_xcheck_tb.sv --work $(NETSIM_DIR)/synth/reset --simulate '$(NETSIM_SIMULATE)'

occ-capture: $(NETSIM_NETLIST)
	@mkdir -p $(NETSIM_DIR)/synth
	$(KIT_MODELS) --netlist $< --out $(NETSIM_DIR)/synth/cells.v
	python3 scripts/occ_capture.py --netlist $< --models $(NETSIM_DIR)/synth/cells.v $(NETSIM_MEMORIES) \
	  --bench tb/netlist/occ_capture_tb.sv --work $(NETSIM_DIR)/synth/occ --simulate '$(NETSIM_SIMULATE)'

scan-flush: $(SCAN_DB) $(SCAN_CHAIN_LIST)
	@mkdir -p $(NETSIM_DIR)/scan
	ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $(NETSIM_DIR))/scan/$(TOP).v $(PNR_EXE) -exit -no_splash flow/export_netlist.tcl \
	  > $(NETSIM_DIR)/scan/export.log 2>&1 || { tail -5 $(NETSIM_DIR)/scan/export.log; exit 1; }
	$(KIT_MODELS) --netlist $(NETSIM_DIR)/scan/$(TOP).v --out $(NETSIM_DIR)/scan/cells.v
	python3 scripts/scan_flush.py --netlist $(NETSIM_DIR)/scan/$(TOP).v --chain-list $(SCAN_CHAIN_LIST) \
	  --models $(NETSIM_DIR)/scan/cells.v $(NETSIM_MEMORIES) --bench tb/netlist/scan_flush_tb.sv \
	  --work $(NETSIM_DIR)/scan/flush --simulate '$(NETSIM_SIMULATE)'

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

layout-report: $(RESULTS)/$(REPORT_DB_$(REPORT_STAGE))
	@mkdir -p $(NETSIM_DIR)
	@REPORT_STAGE=$(REPORT_STAGE) REPORT_DB=$(abspath $<) REPORT_LIBS='$(REPORT_LIBS)' REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	  REPORT_SDCS='$(REPORT_SDCS)' $(PNR_EXE) -exit -no_splash -threads $(NETSIM_THREADS) scripts/layout_report.tcl \
	  > $(NETSIM_DIR)/layout_$(REPORT_STAGE).log 2>&1; status=$$?; \
	  grep -v '^read \|generated-by\|^\[INFO' $(NETSIM_DIR)/layout_$(REPORT_STAGE).log; exit $$status

netsim: reset-xcheck occ-capture scan-flush

# SELF-TESTS
# Each case under tests/cases/SCRIPT holds a small input and the verdict that the script must give on it.
SELFTEST = python3 scripts/selftest_cases.py --work $(NETSIM_DIR)/selftest/$(1) --cases tests/cases/$(1) --command
CASE_MODELS = $(KIT_MODELS) --netlist {case}/trg.v --out {work}/cells.v

netsim-selftest:
	$(call SELFTEST,reset_xcheck) "$(CASE_MODELS) && python3 scripts/reset_xcheck.py --netlist {case}/trg.v \
	  --models {work}/cells.v --bench tb/netlist/reset_xcheck_tb.sv --work {work} --simulate '$(NETSIM_SIMULATE)'"
	$(call SELFTEST,occ_capture) "$(CASE_MODELS) && python3 scripts/occ_capture.py --netlist {case}/trg.v \
	  --models {work}/cells.v --bench tb/netlist/occ_capture_tb.sv --work {work} --simulate '$(NETSIM_SIMULATE)'"
	$(call SELFTEST,scan_flush) "$(CASE_MODELS) && python3 scripts/scan_flush.py --netlist {case}/trg.v \
	  --chain-list {case}/scan_chains.txt --models {work}/cells.v --bench tb/netlist/scan_flush_tb.sv --work {work} \
	  --simulate '$(NETSIM_SIMULATE)'"
	$(call SELFTEST,layout_report) "REPORT_STAGE=\$$(cat {case}/stage) REPORT_DEF={case}/design.def \
	  REPORT_LEFS='$(LEF_FILES)' REPORT_LIBS='$(STD_LIBS)' REPORT_RC=$(PLATFORM_DIR)/setRC.tcl \
	  REPORT_SDCS='func {case}/func.sdc' $(PNR_EXE) -exit -no_splash -threads $(NETSIM_THREADS) scripts/layout_report.tcl"
