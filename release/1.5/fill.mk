# LINK FILL
# The requirement asks for full rate at every TLP size of 32 bytes or more at 1.8:1 or better. Each
# workload of model/fill_cases.py runs on its own, and its figure is judged here. A workload that
# misses stays open only with a row release_1.5:fill:<workload> in signoff/pending.
BENCH15_FILL_DIR = $(BUILD)/bench15_fill
FILL_SIZES = 32 40 48 64 72 80 104 136 144 256 512
FILL_RUNS = $(foreach size,$(FILL_SIZES),fill_$(size)B_fill fill_$(size)B_copy)
FILL_LIMIT = 98.0
FILL_PENDING = signoff/pending

# Release 1.4's RTL and bench with the fill patch alone. That bench's CRCs are those of release 1.4's
# RTL, so the fill can be measured there without release 1.5's bench patch.
FILL14_SOURCES = $(BENCH15_FILL_DIR)/release14/src
FILL14_RTL = $(patsubst $(RELEASE_SOURCES)/%,$(FILL14_SOURCES)/%,$(RTL_FILES))

.PHONY: bench15-fill bench15-fill-release14

# Builds the bench in $(1) from the sources in $(2) with the RTL files $(3), runs every workload and
# judges each figure. The build and the runs are those of eco/bench.sh, with the file list of the
# patched bench, which holds the fill runs' own file.
define fill_bench
	@rm -rf $(1) && mkdir -p $(1)
	@test -f $(FILL_PENDING) || { echo "FAIL  bench15_fill: no $(FILL_PENDING)"; exit 1; }
	@if ! verilator --binary --timing -Wno-fatal -j 4 --top-module trg_tb -Mdir $(1)/obj -o simv \
	    $(3) $$(ls tb/models/*.sv) $$(sed "s#^tb/#$(2)/tb/#" $(2)/tb/trg_tb_files.f) > $(1)/build.log 2>&1; then \
	  tail -20 $(1)/build.log; \
	  echo "FAIL  bench15_fill: the bench did not build ($(1)/build.log)"; exit 1; \
	fi
	@open_runs=$$(sed -n 's/^release_1\.5:fill:\(fill_[0-9]*B_[a-z]*\) .*/\1/p' $(FILL_PENDING)); \
	failed=""; open=""; \
	for run in $(FILL_RUNS); do \
	  log=$(1)/$$run.log; \
	  timeout 600 $(1)/obj/simv +test=$$run +period_ns=0.8889 > $$log 2>&1; status=$$?; \
	  figure=$$(sed -n "s/^FIGURE $$run \([0-9][0-9]*\.[0-9][0-9]\)$$/\1/p" $$log); \
	  if [ $$status -ne 0 ] || ! grep '^BENCH ' $$log | tail -1 | grep -q '^BENCH PASS'; then \
	    echo "FAIL  $$run: the run failed (exit $$status): $$(grep -m1 '^BENCH FAIL' $$log)"; failed="$$failed $$run"; \
	  elif [ $$(grep -c '^FIGURE ' $$log) -ne 1 ] || [ -z "$$figure" ]; then \
	    echo "FAIL  $$run: no single figure in $$log"; failed="$$failed $$run"; \
	  elif awk "BEGIN { exit !($$figure >= $(FILL_LIMIT)) }"; then \
	    echo "PASS  $$run $$figure%"; \
	  elif echo " $$open_runs " | tr '\n' ' ' | grep -q " $$run "; then \
	    echo "OPEN  $$run $$figure%, below $(FILL_LIMIT)% ($(FILL_PENDING))"; open="$$open $$run"; \
	  else \
	    echo "FAIL  $$run $$figure%, below $(FILL_LIMIT)%"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  bench15_fill ($(4)):$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "PASS  bench15_fill ($(4)): $(words $(FILL_RUNS)) workloads, open in $(FILL_PENDING):$$open"; \
	else echo "PASS  bench15_fill ($(4)): $(words $(FILL_RUNS)) workloads at $(FILL_LIMIT)% or more"; fi
endef

bench15-fill: $(RELEASE_SOURCES)/applied
	$(call fill_bench,$(BENCH15_FILL_DIR)/release15,$(RELEASE_SOURCES),$(RTL_FILES),release 1.5)

bench15-fill-release14:
	@$(MAKE) --no-print-directory RELEASE=1.4 release-sources
	@rm -rf $(FILL14_SOURCES) && mkdir -p $(FILL14_SOURCES)
	@cp -r build/trg14/src/rtl build/trg14/src/tb $(FILL14_SOURCES)
	@patch -d $(FILL14_SOURCES) -p1 --no-backup-if-mismatch < release/1.5/tb_fill.patch > $(FILL14_SOURCES)/patch.log 2>&1 \
	  || { cat $(FILL14_SOURCES)/patch.log; echo "FAIL  bench15_fill: release/1.5/tb_fill.patch does not apply to release 1.4's bench"; exit 1; }
	$(call fill_bench,$(BENCH15_FILL_DIR)/release14/bench,$(FILL14_SOURCES),$(FILL14_RTL),release 1.4)
