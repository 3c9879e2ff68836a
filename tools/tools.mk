# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT
# laypnr runs the OpenROAD-flow-scripts steps in place of openroad, and the project's own layout scripts.
PNR_TOOL ?= laypnr
PNR_EXE := $(shell command -v $(PNR_TOOL))
# The core paths leave synthesis about 300 ps over the period, so the repairs run at high effort,
# which costs seconds a stage at this size.
PNR_EFFORT ?= high
# Where a release repairs hold with the delay cells, the router's repair pads only the paths that miss
# the margin, not those that meet it narrowly.
HOLD_REPAIR_OPTIONS ?= -hold_missed_only
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr SKIP_REPORT_METRICS=1 PNR_EFFORT=$(PNR_EFFORT) \
  HOLD_REPAIR_OPTIONS=$(HOLD_REPAIR_OPTIONS)
# Where a release sets AREA_RECOVERY, laypnr's timing-driven placement and setup repairs give the slack
# beyond their target to area (set_opt_config -spend_slack, kept in the database from global placement on).
ifneq ($(AREA_RECOVERY),)
ORFS_TOOL_VARS += PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/area_recovery.tcl
endif
# Where a release sets CLOSE_REACHABLE, setup repair from the clock tree on does not stop at the worst
# end of a clock that stays missed, but closes the other ends too (set_opt_config -close_reachable).
ifneq ($(CLOSE_REACHABLE),)
ORFS_TOOL_VARS += PRE_CTS_TOOL_TCL=$(CURDIR)/tools/close_reachable.tcl
endif
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES)

# EQUIVALENCE
# The placed netlist is proved against the RTL in functional mode, with scan_en and test_mode held
# at 0 and the scan outputs taken off both sides. No reset is assumed, so the proof holds from any
# power-up of the netlist. The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down. Only exit 0 passes.
EQ_TOOL ?= eqcheck
EQ_DONE = $(BUILD)/equivalence/done
EQ_BUDGET_S ?= 600
# The synthesis folder whose files guide the proof: its stages, or with clock gating its hints
EQ_HINTS ?= stages
EQ_JOB = python3 tools/eqcheck_job.py --ref in/ref.v --boxes in/ref.v.boxes --hints in/stages --net in/placed.v \
  --top $(TOP) --budget $(EQ_BUDGET_S) --threads $(NUM_CORES) --clocks core_clk link_clk apb_clk scan_clk \
  --libs $(STD_LIBS) $(MACRO_LIBS)

$(BUILD)/equivalence/job.yml: $(BUILD)/synth/$(TOP).v $(RESULTS)/3_place.odb $(RTL_FILES) tools/eqcheck_job.py
	rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
	set -e; folder=$$(cd $(BUILD)/equivalence && pwd -P); \
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(STD_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --threads $(NUM_CORES) --findings $$folder/in/findings.txt -o $$folder/in/ref.v $(RTL_FILES); \
	ODB_FILE=$(abspath $(RESULTS)/3_place.odb) VERILOG_FILE=$$folder/placed_with_scan.v $(PNR_RUN) flow/export_netlist.tcl; \
	cp -r $(BUILD)/synth/$(EQ_HINTS) $$folder/in/stages; \
	$(EQ_JOB) --netlist $$folder/placed_with_scan.v --out $$folder/job.yml

# UNIT BY UNIT
# A netlist with inferred clock gates is proved one unit at a time (EQ_BY_UNIT = 1), because the whole
# proof finds no answer. Each job brings its unit's registers out and takes the registers of the other
# units as inputs, which their own jobs prove. A job not proved or not run fails the step.
EQ_BY_UNIT ?=
EQ_UNIT_BUDGET_S ?= 300
EQ_UNITS_BUDGET_S ?= 1500
EQ_SPLIT = python3 tools/eqcheck_units.py split --record $(BUILD)/synth/registers.txt --threads $(NUM_CORES) \
  --clocks core_clk link_clk apb_clk scan_clk --libs $(STD_LIBS) $(MACRO_LIBS)
EQ_RUN = python3 tools/eqcheck_units.py run --tool $(EQ_TOOL) --budget $(EQ_UNIT_BUDGET_S) --total-budget $(EQ_UNITS_BUDGET_S)

ifeq ($(EQ_BY_UNIT),1)
$(BUILD)/equivalence/done: $(BUILD)/equivalence/job.yml tools/eqcheck_units.py
	set -e; folder=$$(cd $(BUILD)/equivalence && pwd -P); rm -rf $$folder/units; \
	$(EQ_SPLIT) --folder $$folder --out $$folder/units; \
	$(EQ_RUN) --out $$folder/units
	touch $@
else
$(BUILD)/equivalence/done: $(BUILD)/equivalence/job.yml
	cd $$(cd $(BUILD)/equivalence && pwd -P) && $(EQ_TOOL) --config job.yml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	sed -n 's/.*\(Verdict: [^:]*\).*/\1/p' $(BUILD)/equivalence/eqcheck.log
	touch $@
endif

# The check must refuse the same netlist with the gate before apb_prdata[3] swapped for its complement.
EQ_TEST_REGISTER = u_apb_regs.apb_prdata[3]

.PHONY: equivalence-test
ifeq ($(EQ_BY_UNIT),1)
# Unit by unit, the unit of the changed register has to end with exit 1 and the whole step has to fail.
equivalence-test: $(BUILD)/equivalence/job.yml
	rm -rf $(BUILD)/equivalence_test && mkdir -p $(BUILD)/equivalence_test
	set -e; folder=$$(cd $(BUILD)/equivalence_test && pwd -P); source=$$(cd $(BUILD)/equivalence && pwd -P); \
	unit=$$(echo '$(EQ_TEST_REGISTER)' | cut -d. -f1); \
	$(EQ_SPLIT) --folder $$source --out $$folder/units --change-gate '$(EQ_TEST_REGISTER)'; \
	status=0; $(EQ_RUN) --out $$folder/units || status=$$?; \
	refused=$$(awk -F '\t' -v unit=$$unit '$$1 == unit && $$2 == 1' $$folder/units/verdicts.tsv); \
	if [ $$status -ne 0 ] && [ -n "$$refused" ]; then \
	  echo "PASS  one changed gate before $(EQ_TEST_REGISTER) is refused in $$unit (exit 1) and the check fails"; \
	else \
	  echo "FAIL  one changed gate before $(EQ_TEST_REGISTER): check exit $$status, $$unit not refused"; exit 1; \
	fi
else
equivalence-test: $(BUILD)/equivalence/job.yml
	rm -rf $(BUILD)/equivalence_test && mkdir -p $(BUILD)/equivalence_test/in
	set -e; folder=$$(cd $(BUILD)/equivalence_test && pwd -P); source=$$(cd $(BUILD)/equivalence && pwd -P); \
	cp -r $$source/in/ref.v $$source/in/ref.v.boxes $$source/in/stages $$folder/in; \
	$(EQ_JOB) --netlist $$source/placed_with_scan.v --out $$folder/job.yml --change-gate '$(EQ_TEST_REGISTER)'; \
	cd $$folder; status=0; $(EQ_TOOL) --config job.yml > eqcheck.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "PASS  one changed gate before $(EQ_TEST_REGISTER) is refused (exit 1)"; \
	else \
	  tail -20 eqcheck.log; echo "FAIL  one changed gate before $(EQ_TEST_REGISTER) ended with exit $$status, not 1"; exit 1; \
	fi
endif

# TOOLS
# CI stops at once if a tool that the flow or the checks call is missing.
.PHONY: tools-present
tools-present:
	@for tool in signoff openroad verilator klayout $(SYNTH_TOOL) $(PNR_TOOL) $(NETSIM_TOOL) $(EQ_TOOL); do \
	  command -v $$tool > /dev/null || { echo "CI: $$tool is not installed"; exit 1; }; \
	done

# UNIT COUNTS
# Cells, flops and inverters by unit, from a synthesis that keeps every unit's boundary.
.PHONY: unit-counts
unit-counts: $(BUILD)/synth/units.txt

$(BUILD)/synth/units.txt: $(BUILD)/stamps/synth tools/unit_counts.tcl flow/unit_counts.py
	@mkdir -p $(dir $@)
	$(SYNTH_TOOL) tools/unit_counts.tcl $(BUILD)/synth/units.rpt $(TOP) $(RTL_FILES) > $(BUILD)/synth/units.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/units.log; exit 1; }
	python3 flow/unit_counts.py $(BUILD)/synth/units.rpt | tee $@

# FOUR-STATE BENCH
# The sign-off runs the bench in two states. The simulator runs every run again in four states from
# unknown flops, where an unknown bit inside a TLP on TX fails the run.
BENCH_RUNS ?= workload backpressure credits ordering replay core_reset link_reset registers release dictionary \
  posted_pass cpl_pass
BENCH4_DIR ?= $(BUILD)/bench_four_state
BENCH_TB_FILES ?= $(shell cat tb/trg_tb_files.f)

.PHONY: bench-four-state
bench-four-state:
	@rm -rf $(BENCH4_DIR) && mkdir -p $(BENCH4_DIR)
	@for file in $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) $(BENCH_TB_FILES); do \
	  echo $$file; done > $(BENCH4_DIR)/files.f
	@failed=""; for run in $(BENCH_RUNS); do \
	  timeout 600 $(NETSIM_TOOL) sim -f $(BENCH4_DIR)/files.f --cache $(BENCH4_DIR)/cache --top trg_tb --threads 1 \
	    +test=$$run +period_ns=0.8889 > $(BENCH4_DIR)/$$run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $(BENCH4_DIR)/$$run.log | grep -q '^BENCH PASS'; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run (exit $$status): $$(grep -m1 'unknown\|ERROR\|Error' $(BENCH4_DIR)/$$run.log)"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  bench_four_state:$$failed"; exit 1; fi; \
	echo "PASS  bench_four_state: $(words $(BENCH_RUNS)) runs"
