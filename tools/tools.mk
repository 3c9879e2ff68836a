# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT
# laypnr runs the OpenROAD-flow-scripts steps in place of openroad, and the project's own layout scripts.
PNR_TOOL ?= laypnr
PNR_EXE := $(shell command -v $(PNR_TOOL))
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr SKIP_REPORT_METRICS=1
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES)

# EQUIVALENCE
# The placed netlist is proved against the RTL in functional mode. scan_en and test_mode are held
# at 0, the resets are held for four cycles at the start, and the scan outputs are taken off both
# sides. The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down.
EQ_TOOL ?= eqcheck
EQ_BUDGET_S ?= 1800

$(BUILD)/eqcheck/done: $(BUILD)/synth/$(TOP).v $(RESULTS)/3_place.odb
	rm -rf $(BUILD)/eqcheck && mkdir -p $(BUILD)/eqcheck/in
	set -e; folder=$$(cd $(BUILD)/eqcheck && pwd -P); \
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(STD_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $$folder/in/findings.txt -o $$folder/in/ref.v $(RTL_FILES); \
	ODB_FILE=$(abspath $(RESULTS)/3_place.odb) VERILOG_FILE=$$folder/placed_with_scan.v $(PNR_RUN) flow/export_netlist.tcl; \
	cp -r $(BUILD)/synth/stages $$folder/in/stages; \
	python3 tools/eqcheck_job.py --netlist $$folder/placed_with_scan.v --net in/placed.v --ref in/ref.v \
	  --boxes in/ref.v.boxes --hints in/stages --top $(TOP) --out $$folder/job.yml --budget $(EQ_BUDGET_S) \
	  --threads $(NUM_CORES) --clocks core_clk link_clk apb_clk scan_clk \
	  --resets core_rst_n link_rst_n apb_rst_n --libs $(STD_LIBS) $(MACRO_LIBS); \
	cd $$folder && $(EQ_TOOL) --config job.yml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }; tail -3 eqcheck.log
	touch $@
