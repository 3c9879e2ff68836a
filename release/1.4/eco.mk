# RELEASE 1.4
# Release 1.3's final database, rewired on its spare cells in the metal layers alone. The plan maps the
# patched netlist's new logic onto spares, and the ECO stage rewires their pins and routes the changed
# nets. The views, the sign-off and the own checks then run on release 1.4's build folder.
R14_BUILD = build/trg14
R14_RESULTS = $(R14_BUILD)/results/asap7/$(TOP)/base
R13_BUILD = build/trg13
R13_RESULTS = $(R13_BUILD)/results/asap7/$(TOP)/base
R14_MAKE = $(MAKE) --no-print-directory RELEASE=1.4 -o $(R14_BUILD)/final.def
R14_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/release/1.3/config.mk \
  WORK_HOME=$(abspath $(R14_BUILD)) FLOORPLAN_DIR=$(abspath $(R13_BUILD)/floorplan) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOL_VARS)
# The ECO routes on M2 to M5 only, so that M6 to M9 and their vias keep release 1.3's masks.
ECO_MIN_LAYER ?= M2
ECO_MAX_LAYER ?= M5

.PHONY: release-1.4 eco14-plan eco14 eco14-plan-test eco14-picture

# PLAN
eco14-plan: $(R14_BUILD)/plan.tcl

$(R14_BUILD)/stamps/plan: FORCE
	$(call stamp,$(R14_BUILD)/synth/$(TOP).v $(R13_RESULTS)/6_final.v $(R13_BUILD)/final.def flow/spare_eco_plan.py \
	  flow/eco_plan.py,$(STD_LIBS))

$(R14_BUILD)/plan.tcl: $(R14_BUILD)/stamps/plan
	python3 flow/spare_eco_plan.py --patched $(R14_BUILD)/synth/$(TOP).v --routed $(R13_RESULTS)/6_final.v \
	  --def $(R13_BUILD)/final.def --libs $(STD_LIBS) --out $@ --summary $(R14_BUILD)/plan.txt

# The plan must be refused where the spares it needs are taken: here every spare is listed as used.
eco14-plan-test: $(R14_BUILD)/plan.tcl
	@mkdir -p $(R14_BUILD)/plan_test
	grep -o '^    - spare_g[0-9]*_[a-z0-9]*_[a-z0-9]*' $(R13_BUILD)/final.def | sed 's/^ *- //' > $(R14_BUILD)/plan_test/all_used.txt
	@if python3 flow/spare_eco_plan.py --patched $(R14_BUILD)/synth/$(TOP).v --routed $(R13_RESULTS)/6_final.v \
	    --def $(R13_BUILD)/final.def --libs $(STD_LIBS) --used $(R14_BUILD)/plan_test/all_used.txt \
	    --out $(R14_BUILD)/plan_test/plan.tcl --summary $(R14_BUILD)/plan_test/plan.txt > $(R14_BUILD)/plan_test/plan.log 2>&1; then \
	  echo "FAIL  eco14_plan_test: a plan with every spare taken was not refused"; exit 1; fi
	@grep -q 'needs a cell that is not a spare' $(R14_BUILD)/plan_test/plan.log || \
	  { tail -3 $(R14_BUILD)/plan_test/plan.log; echo "FAIL  eco14_plan_test: refused for another reason"; exit 1; }
	@echo "PASS  eco14_plan_test: $$(grep -m1 'needs a cell' $(R14_BUILD)/plan_test/plan.log)"

# ECO ON THE ROUTED DATABASE
eco14: $(R14_BUILD)/final.def

$(R14_BUILD)/stamps/eco: $(R14_BUILD)/plan.tcl FORCE
	$(call stamp,$(R14_BUILD)/plan.tcl flow/spare_eco.tcl release/1.3/config.mk $(R13_RESULTS)/6_final.odb,$(NUM_CORES) \
	  $(ECO_MIN_LAYER) $(ECO_MAX_LAYER))

$(R14_BUILD)/final.def: $(R14_BUILD)/stamps/eco
	rm -rf $(R14_RESULTS) $(R14_BUILD)/logs $(R14_BUILD)/reports $(R14_BUILD)/objects && mkdir -p $(R14_RESULTS)
	$(R14_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spare_eco.tcl RUN_LOG_NAME_STEM=5_spare_eco \
	  ECO_START_DB=$(abspath $(R13_RESULTS))/6_final.odb ECO_START_SDC=$(abspath $(R13_RESULTS))/6_final.sdc \
	  ECO_START_SPEF=$(abspath $(R13_RESULTS))/6_final.spef ECO_PLAN=$(abspath $(R14_BUILD))/plan.tcl \
	  ECO_START_CHAINS=$(abspath $(R13_RESULTS))/scan_chains.txt ECO_CHAINS=$(abspath $(R14_RESULTS))/scan_chains.txt \
	  ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER) ECO_REPORT=$(abspath $(R14_BUILD))/eco_report.txt \
	  ECO_SPEF=$(abspath $(R14_RESULTS))/5_2_eco.spef ECO_DRC_REPORT=$(abspath $(R14_BUILD))/eco_drc.rpt \
	  ECO_GRT_DB=$(abspath $(R14_RESULTS))/5_1_grt.odb \
	  ECO_OUT_DB=$(abspath $(R14_RESULTS))/5_route.odb ECO_OUT_SDC=$(abspath $(R14_RESULTS))/5_route.sdc \
	  > $(R14_BUILD)/eco.log 2>&1 || { grep -v '^\[INFO DRT' $(R14_BUILD)/eco.log | tail -20; exit 1; }
	grep -v '^rewired\|^nets routed' $(R14_BUILD)/eco_report.txt
	$(R14_ORFS) do-final do-gds > $(R14_BUILD)/final.log 2>&1 || { tail -20 $(R14_BUILD)/final.log; exit 1; }
	ODB_FILE=$(abspath $(R14_RESULTS))/6_final.odb DEF_FILE=$(abspath $@) $(PNR_RUN) flow/export_def.tcl
	cp $(R14_RESULTS)/6_final.gds $(R14_BUILD)/final.gds

# PICTURE
# The spares that the ECO uses in red over the routed block.
eco14-picture: $(R14_BUILD)/final.def
	python3 scripts/eco_picture.py --def $< --lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES)) \
	  --new $$(sed -n 's/^gate .* on \(spare_[a-z0-9_]*\) .*/\1/p; s/^register .*: \(spare_[a-z0-9_]*\) .*/\1/p' $(R14_BUILD)/plan.txt) \
	  --image $(R14_BUILD)/eco.png --detail $(R14_BUILD)/eco_detail.png

# WHOLE RELEASE
# Release 1.3 is built as it is, the patched RTL is synthesized, the ECO is planned and made, and release
# 1.4's configuration is signed off with every own check after it.
# The bench's own targets need only the sources, so they run beside the sign-off.
release-1.4:
	$(MAKE) --no-print-directory RELEASE=1.3 final
	$(MAKE) --no-print-directory RELEASE=1.4 synth
	$(MAKE) --no-print-directory eco14-plan-test eco14 eco14-picture
	mkdir -p $(R14_BUILD)/bench14; \
	  $(MAKE) --no-print-directory RELEASE=1.4 bench14 bench14-release bench14-mutants > $(R14_BUILD)/bench14/targets.log 2>&1 & \
	  bench=$$!; \
	  $(R14_MAKE) signoff; status=$$?; \
	  $(R14_MAKE) power-groups POWER_TABLE=build/signoff/trg14/power/instances.tsv || status=1; \
	  $(R14_MAKE) congestion || grep -q '^release_1.4:congestion:overflow ' signoff/pending || status=1; \
	  python3 scripts/check_views.py same-lef --lef views/1.3/trg.lef --other $(R14_BUILD)/views/trg.lef || status=1; \
	  wait $$bench || status=1; \
	  grep '^PASS\|^FAIL' $(R14_BUILD)/bench14/targets.log; \
	  exit $$status
