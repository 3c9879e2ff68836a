# BENCH OF RELEASE 1.5
# The patched bench of this release on its own RTL, on its RTL less one mend at a time, on release
# 1.4's RTL and on the mutants of tests/cases/mutants14. The design file's twelve runs are kept, and
# the new checks live in registers, credits, core_reset, link_reset and replay.
BENCH15_DIR = $(BUILD)/bench15
BENCH15_RUN = registers
BENCH15_OLD_SOURCES = build/trg14/src
BENCH15_OLD_RTL = $(patsubst $(RELEASE_SOURCES)/%,$(BENCH15_OLD_SOURCES)/%,$(RTL_FILES))

# Release 1.4's patches in their order, then this release's RTL patches, each of which applies alone.
BENCH15_CHAIN = eco/rtl.patch eco/tb.patch release/1.3/memory_gates.patch release/1.4/replay_timer.patch \
  release/1.4/tb.patch
BENCH15_RTL_PATCHES = $(RELEASE_RTL_MENDS) $(RELEASE_TIMING) release/1.5/identifier.patch

# Each mend with a run that must fail without it and the word of the check that must fail there.
BENCH15_FAULTS = lcrc:registers:lcrc_example lcrc:registers:ack_crc credit_load:credits:enable_credit \
  flush_drop:link_reset:flush_order flush_drop:core_reset:flush_order replay_start:replay:replay_head \
  replay_restart:replay:replay_restart

# A mend written on the lines of another is left out with it.
BENCH15_LAYERS = replay_restart:replay_start

# The checks that must also fail on release 1.4's RTL with every fault in it. The DLLP receiver of
# that RTL drops every Ack and UpdateFC of the bench, so only the first checks of registers are
# reached there.
BENCH15_OLD_CHECKS = registers:lcrc_example registers:ack_crc

# Each mutant with the run that must fail on it and a word of the check that must fail there.
BENCH15_MUTANTS = occ_window:registers:captures rebuilder_placed:dictionary:pairs \
  rebuilder_placed_second:dictionary:rate scan_out_gate:registers:scan_en

# A run fails on a check when it does not end with BENCH PASS and a BENCH FAIL line names the check.
bench15_fails = { test -f $(1) && ! grep '^BENCH ' $(1) | tail -1 | grep -q '^BENCH PASS' \
  && grep '^BENCH FAIL' $(1) | grep -q "$(2)"; }

# The package's CRC functions built alone under a small top, from a copy of the bench in $(1).
BENCH15_CRC_TOP = tests/cases/crc_selftest/crc_selftest_tb.sv
bench15_crc = verilator --binary -Wno-fatal -j 4 --top-module crc_selftest_tb -Mdir $(1)/obj -o simv \
  $(1)/tb/trg_tb_pkg.sv $(BENCH15_CRC_TOP) > $(1)/build.log 2>&1 && timeout 60 $(1)/obj/simv > $(1)/run.log 2>&1

.PHONY: bench15 bench15-release bench15-crc bench15-mutants bench15-four-state

bench15: $(RELEASE_SOURCES)/applied
	@rm -rf $(BENCH15_DIR)/patched && mkdir -p $(BENCH15_DIR)
	@if bash eco/bench.sh $(BENCH15_DIR)/patched "$(RTL_FILES)" $(RELEASE_SOURCES) $(BENCH15_RUN) pass; then \
	  echo "PASS  bench15: every run on release 1.5's RTL"; \
	else \
	  echo "FAIL  bench15: a run fails or did not run on release 1.5's RTL ($(BENCH15_DIR)/patched)"; exit 1; \
	fi

# The self-test must pass on the bench's functions and fail on release 1.4's, which give the LCRC
# 68D50A1A and the DLLP CRC 542F of the two constants.
bench15-crc: $(RELEASE_SOURCES)/applied
	@test -f $(BENCH15_CRC_TOP) -a -f tests/cases/crc_selftest/old_functions.patch \
	  || { echo "FAIL  bench15_crc: a file of tests/cases/crc_selftest is missing"; exit 1; }
	@failed=""; \
	for kind in bench old; do \
	  dir=$(BENCH15_DIR)/crc_$$kind; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(RELEASE_SOURCES)/tb $$dir/; \
	  if [ $$kind = old ] && ! patch -d $$dir -p1 --no-backup-if-mismatch \
	      < tests/cases/crc_selftest/old_functions.patch > $$dir/patch.log 2>&1; then \
	    echo "FAIL  bench15_crc: tests/cases/crc_selftest/old_functions.patch does not apply"; failed="$$failed $$kind"; \
	    continue; \
	  fi; \
	  $(call bench15_crc,$$dir); \
	  if [ $$kind = bench ] && grep '^BENCH ' $$dir/run.log | tail -1 | grep -q '^BENCH PASS'; then \
	    echo "PASS  bench15_crc: crc_selftest passes on the bench's CRC functions"; \
	  elif [ $$kind = old ] && $(call bench15_fails,$$dir/run.log,crc_selftest); then \
	    grep '^BENCH FAIL' $$dir/run.log; \
	    echo "PASS  bench15_crc: crc_selftest fails on release 1.4's CRC functions"; \
	  else \
	    echo "FAIL  bench15_crc: crc_selftest on the $$kind functions ($$dir)"; failed="$$failed $$kind"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi

# Every run is built and run once for each RTL, and the logs of the named runs are judged. A bench
# that does not build judges no run, so each of its checks fails. Variables set on the command line
# belong to this release, so MAKEFLAGS is emptied for the make that builds release 1.4's sources.
bench15-release: $(RELEASE_SOURCES)/applied bench15-crc
	@MAKEFLAGS= $(MAKE) --no-print-directory RELEASE=1.4 release-sources
	@failed=""; \
	for mend in $(sort $(foreach fault,$(BENCH15_FAULTS),$(firstword $(subst :, ,$(fault))))); do \
	  dir=$(BENCH15_DIR)/without_$$mend; \
	  rm -rf $$dir && mkdir -p $$dir/src && cp -r rtl tb $$dir/src/; \
	  test -f release/1.5/$$mend.patch || { echo "FAIL  bench15_release: release/1.5/$$mend.patch is missing"; \
	    failed="$$failed $$mend"; continue; }; \
	  left_out=" release/1.5/$$mend.patch "; \
	  for layer in $(BENCH15_LAYERS); do \
	    if [ $${layer##*:} = $$mend ]; then left_out="$$left_out release/1.5/$${layer%%:*}.patch "; fi; \
	  done; \
	  for patch in $(BENCH15_CHAIN) $(BENCH15_RTL_PATCHES); do \
	    if ! echo "$$left_out" | grep -q " $$patch "; then \
	      patch -d $$dir/src -p1 --no-backup-if-mismatch < $$patch >> $$dir/patch.log 2>&1 \
	        || { echo "FAIL  bench15_release: $$patch does not apply without $$mend.patch"; failed="$$failed $$mend"; }; \
	    fi; \
	  done; \
	  bash eco/bench.sh $$dir/bench "$(patsubst $(RELEASE_SOURCES)/%,$$dir/src/%,$(RTL_FILES))" $(RELEASE_SOURCES) \
	    $(BENCH15_RUN) pass > $$dir/bench.log 2>&1; \
	done; \
	for entry in $(BENCH15_FAULTS); do \
	  mend=$${entry%%:*}; run=$$(echo $$entry | cut -d: -f2); word=$${entry##*:}; \
	  if $(call bench15_fails,$(BENCH15_DIR)/without_$$mend/bench/$$run.log,$$word); then \
	    echo "PASS  bench15_release: $$run fails on $$word without $$mend.patch"; \
	  else \
	    echo "FAIL  bench15_release: $$run does not fail on $$word without $$mend.patch"; failed="$$failed $$mend:$$run"; \
	  fi; \
	done; \
	bash eco/bench.sh $(BENCH15_DIR)/release14 "$(BENCH15_OLD_RTL)" $(RELEASE_SOURCES) $(BENCH15_RUN) pass \
	  > $(BENCH15_DIR)/release14.log 2>&1; \
	for entry in $(BENCH15_OLD_CHECKS); do \
	  run=$${entry%%:*}; word=$${entry##*:}; \
	  if $(call bench15_fails,$(BENCH15_DIR)/release14/$$run.log,$$word); then \
	    echo "PASS  bench15_release: $$run fails on $$word on release 1.4's RTL"; \
	  else \
	    echo "FAIL  bench15_release: $$run does not fail on $$word on release 1.4's RTL"; failed="$$failed 1.4:$$word"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  bench15_release:$$failed"; exit 1; fi; \
	echo "PASS  bench15_release: $(words $(BENCH15_FAULTS)) checks without their mends, $(words $(BENCH15_OLD_CHECKS)) on release 1.4's RTL"

bench15-mutants: $(RELEASE_SOURCES)/applied
	@failed=""; \
	for entry in $(BENCH15_MUTANTS); do \
	  name=$${entry%%:*}; run=$$(echo $$entry | cut -d: -f2); word=$${entry##*:}; \
	  dir=$(BENCH15_DIR)/mutants/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(RELEASE_SOURCES)/rtl $$dir/; \
	  if ! patch -d $$dir -p1 --no-backup-if-mismatch < tests/cases/mutants14/$$name.patch > $$dir/patch.log 2>&1; then \
	    echo "FAIL  bench15_mutants: tests/cases/mutants14/$$name.patch does not apply"; failed="$$failed $$name"; continue; \
	  fi; \
	  if ! bash eco/bench.sh $$dir/bench "$(patsubst $(RELEASE_SOURCES)/%,$$dir/%,$(RTL_FILES))" $(RELEASE_SOURCES) $$run fail; then \
	    echo "FAIL  bench15_mutants: $$name is not killed by $$run"; failed="$$failed $$name"; \
	  elif ! grep '^BENCH FAIL' $$dir/bench/$$run.log | grep -q "$$word"; then \
	    echo "FAIL  bench15_mutants: $$run fails on $$name, but not on its check of $$word"; failed="$$failed $$name"; \
	  else \
	    echo "PASS  bench15_mutants: $$name is killed by $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  bench15_mutants:$$failed"; exit 1; fi; \
	echo "PASS  bench15_mutants: $(words $(BENCH15_MUTANTS)) mutants killed"

bench15-four-state: $(RELEASE_SOURCES)/applied
	@$(MAKE) --no-print-directory bench-four-state BENCH4_DIR=$(BENCH15_DIR)/four_state \
	  BENCH_TB_FILES='$(addprefix $(RELEASE_SOURCES)/,$(shell cat $(RELEASE_SOURCES)/tb/trg_tb_files.f))' \
	  BENCH_RUNS='$(BENCH_RUNS)'
