# BENCH OF RELEASE 1.4
# The patched bench of this release on its own RTL, on release 1.3's RTL and on the mutants of
# tests/cases/mutants14. The design file's twelve runs are kept, and the dictionary run holds the
# record pairs and the pair rate.
BENCH14_DIR = $(BUILD)/bench14
BENCH14_RUN = dictionary
BENCH14_OLD_SOURCES = build/trg13/src
BENCH14_OLD_RTL = $(patsubst $(RELEASE_SOURCES)/%,$(BENCH14_OLD_SOURCES)/%,$(RTL_FILES))

# Each mutant with the run that must fail on it and a word of the check that must fail there.
BENCH14_MUTANTS = occ_window:registers:captures rebuilder_placed:dictionary:pairs \
  rebuilder_placed_second:dictionary:rate scan_out_gate:registers:scan_en

.PHONY: bench14 bench14-release bench14-mutants bench14-four-state

bench14: $(RELEASE_SOURCES)/applied
	@rm -rf $(BENCH14_DIR)/patched && mkdir -p $(BENCH14_DIR)
	@if bash eco/bench.sh $(BENCH14_DIR)/patched "$(RTL_FILES)" $(RELEASE_SOURCES) $(BENCH14_RUN) pass; then \
	  echo "PASS  bench14: every run on release 1.4's RTL"; \
	else \
	  echo "FAIL  bench14: a run fails or did not run on release 1.4's RTL ($(BENCH14_DIR)/patched)"; exit 1; \
	fi

# Release 1.3 has no REPLAY_TIMER, so replay must fail there on a check other than the identifier.
bench14-release: $(RELEASE_SOURCES)/applied
	@$(MAKE) --no-print-directory RELEASE=1.3 release-sources
	@rm -rf $(BENCH14_DIR)/release13 && mkdir -p $(BENCH14_DIR)
	@if bash eco/bench.sh $(BENCH14_DIR)/release13 "$(BENCH14_OLD_RTL)" $(RELEASE_SOURCES) replay fail; then \
	  echo "PASS  bench14_release: replay fails on release 1.3's RTL"; \
	else \
	  echo "FAIL  bench14_release: replay does not fail on release 1.3's RTL ($(BENCH14_DIR)/release13)"; exit 1; \
	fi

bench14-mutants: $(RELEASE_SOURCES)/applied
	@failed=""; \
	for entry in $(BENCH14_MUTANTS); do \
	  name=$${entry%%:*}; run=$$(echo $$entry | cut -d: -f2); word=$${entry##*:}; \
	  dir=$(BENCH14_DIR)/mutants/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(RELEASE_SOURCES)/rtl $$dir/; \
	  if ! patch -d $$dir -p1 --no-backup-if-mismatch < tests/cases/mutants14/$$name.patch > $$dir/patch.log 2>&1; then \
	    echo "FAIL  bench14_mutants: tests/cases/mutants14/$$name.patch does not apply"; failed="$$failed $$name"; continue; \
	  fi; \
	  if ! bash eco/bench.sh $$dir/bench "$(patsubst $(RELEASE_SOURCES)/%,$$dir/%,$(RTL_FILES))" $(RELEASE_SOURCES) $$run fail; then \
	    echo "FAIL  bench14_mutants: $$name is not killed by $$run"; failed="$$failed $$name"; \
	  elif ! grep '^BENCH FAIL' $$dir/bench/$$run.log | grep -q "$$word"; then \
	    echo "FAIL  bench14_mutants: $$run fails on $$name, but not on its check of $$word"; failed="$$failed $$name"; \
	  else \
	    echo "PASS  bench14_mutants: $$name is killed by $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  bench14_mutants:$$failed"; exit 1; fi; \
	echo "PASS  bench14_mutants: $(words $(BENCH14_MUTANTS)) mutants killed"

bench14-four-state: $(RELEASE_SOURCES)/applied
	@$(MAKE) --no-print-directory bench-four-state BENCH4_DIR=$(BENCH14_DIR)/four_state \
	  BENCH_TB_FILES='$(addprefix $(RELEASE_SOURCES)/,$(shell cat tb/trg_tb_files.f))' \
	  BENCH_RUNS='$(BENCH_RUNS)'
