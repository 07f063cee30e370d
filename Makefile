CONFIG := signoff/sulawesi_ctr.toml

include flow/flow.mk

.PHONY: test model-check function reset-xcheck cases scan-shift implementation-checks signoff signoff-a signoff-revb signoff-b \
        antenna-check-a antenna-check-b antenna-check-bad \
        release release-a release-b

# what CI runs
test: model-check function reset-xcheck ci-place

model-check:
	python3 -m model.check

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# four-state simulation in Icarus: no control output unknown after reset
reset-xcheck:
	tests/reset_xcheck/run.sh

cases:
	python3 -m model.generate

# the README's picture and the pin order for chip integration, from the
# final database
runs/layout.png: $(BUILD)/final.odb flow/layout_picture.py
	openroad -no_splash -python -exit flow/layout_picture.py $< $@

runs/pin_order.csv: $(BUILD)/final.odb flow/pin_order.py
	openroad -no_splash -python -exit flow/pin_order.py $< $@

# scan shift through every chain, against the flow's chain listing
DB ?= $(BUILD)/final.odb
scan-shift:
	tests/scan_shift/run.py $(DB)

# Targets that sign-off does not measure, on the final database and its
# parasitics at each corner.
RESULTS := $(BUILD)/reports/implementation_checks.txt
BENCH_LOG := build/signoff/function/bench/run.test=latency.log
implementation-checks:
	mkdir -p $(dir $(RESULTS))
	rm -f $(RESULTS)
	status=0; \
	openroad -no_splash -python -exit flow/check_implementation.py $(BUILD)/final.odb \
	  --spef-slow $(BUILD)/final.slow.spef --spef-fast $(BUILD)/final.fast.spef \
	  --bench-log "$(BENCH_LOG)" --results $(RESULTS) || status=1; \
	openroad -no_splash -python -exit flow/check_clear_paths.py $(BUILD)/final.odb --results $(RESULTS) || status=1; \
	cat $(RESULTS); exit $$status

# Antennas on each revision's GDS, the memories' own gates and wiring
# included, which check_antennas does not see
ANTENNA_THREADS ?= 3
antenna-check-a: ANTENNA_DIR := $(BUILD)/antenna
antenna-check-a: ANTENNA_GDS := $(BUILD)/final.gds
antenna-check-a: ANTENNA_DB := --db $(BUILD)/final.odb
antenna-check-b: ANTENNA_DIR := $(REVB)/antenna
antenna-check-b: ANTENNA_GDS := $(REVB)/final.gds
antenna-check-b: ANTENNA_DB := --db $(REVB)/final.odb
antenna-check-bad: ANTENNA_DIR := build/antenna_bad
antenna-check-bad: ANTENNA_GDS := build/antenna_bad/antenna_bad.gds
antenna-check-bad: ANTENNA_DB :=
antenna-check-a antenna-check-b antenna-check-bad:
	mkdir -p $(ANTENNA_DIR)
	rm -f $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/results.txt
	if [ $@ = antenna-check-bad ]; then $(PYTHON_EXE) flow/antenna_bad_gds.py $(ANTENNA_GDS); fi
	flow/antenna_deck.sh $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$$(basename $(ANTENNA_GDS) .gds | sed 's/final/$(DESIGN)/') \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/klayout.log 2>&1
	openroad -no_splash -python -exit flow/check_antennas_gds.py $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DB) --results $(ANTENNA_DIR)/results.txt

# The whole level from a clean checkout: the flow to GDS and the hand-off
# views, the sign-off command, and the project's own checks. Revision B's
# ECO runs beside revision A's sign-off, and revision B's sign-off beside the
# project's checks.
SIGNOFF_OUT := build/signoff/full
RECORD ?=
signoff:
	$(MAKE) function
	$(MAKE) handoff
	$(MAKE) -j 2 signoff-a handoff-revb
	$(MAKE) -j 6 signoff-b scan-shift implementation-checks reset-xcheck antenna-check-a antenna-check-b
	test "$$(cat build/signoff/full.status)" = 0
	test "$$(cat build/signoff/revb.status)" = 0

signoff-a:
	signoff run $(CONFIG) -j 8 --out $(SIGNOFF_OUT) $(RECORD); echo $$? > build/signoff/full.status

# Revision B: the ECO on revision A's final database, its hand-off views,
# its own sign-off configuration, and the ECO targets that sign-off does not
# measure
REVB_CONFIG := signoff/sulawesi_ctr_revb.toml
REVB_RESULTS := $(REVB)/reports/revb_checks.txt
signoff-revb:
	$(MAKE) handoff-revb
	$(MAKE) -j 2 signoff-b antenna-check-b
	test "$$(cat build/signoff/revb.status)" = 0

signoff-b:
	signoff run $(REVB_CONFIG) -j 8 --out build/signoff/revb $(RECORD); echo $$? > build/signoff/revb.status
	rm -f $(REVB_RESULTS)
	openroad -no_splash -python -exit flow/check_revb.py $(BUILD)/final.odb $(REVB)/final.odb --results $(REVB_RESULTS)

# the release bars on both configurations, on what make signoff built
release:
	$(MAKE) -j 2 release-a release-b

release-a:
	signoff run $(CONFIG) -j 8 --release --out build/signoff/release_a

release-b:
	signoff run $(REVB_CONFIG) -j 8 --release --out build/signoff/release_b
