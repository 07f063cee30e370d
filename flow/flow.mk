DESIGN := sulawesi_ctr
BUILD := build/$(DESIGN)
RTL := $(sort $(wildcard rtl/*.sv))
SDC := flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/environment.sdc
SETUP := flow/setup.tcl flow/settings.tcl
OPENROAD := openroad -no_splash -threads 8 -exit
YOSYS := TMPDIR=/tmp yosys -q
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
EARLY_OUT := build/signoff/early

export FLOW_HOME PDK_ROOT

STAGES := 1_synth 2_floorplan 3_scan 4_pdn 5_global_place 6_detail_place

.PHONY: FORCE synth floorplan scan pdn global-place detail-place place ci-place synth-sizes check-floorplan \
        $(addprefix from-,synth floorplan scan pdn global-place detail-place)

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
global-place: $(BUILD)/5_global_place.odb
detail-place place: $(BUILD)/6_detail_place.odb

# Each stage reruns when the content of its own sources changes, not their
# dates, so a fresh checkout over a kept build folder redoes only what changed.
STAMPS := $(BUILD)/stamps
SOURCES_synth := $(RTL) flow/synth.tcl
SOURCES_link := flow/link.tcl $(SETUP)
SOURCES_floorplan := flow/floorplan.tcl $(SETUP) $(SDC)
SOURCES_scan := flow/scan.tcl $(SETUP)
SOURCES_pdn := flow/pdn.tcl $(SETUP)
SOURCES_global_place := flow/global_place.tcl flow/scan_stitch.tcl $(SETUP) $(SDC)
SOURCES_detail_place := flow/detail_place.tcl flow/report_timing.tcl $(SETUP) $(SDC)

$(STAMPS)/%.sum: FORCE
	@python3 flow/content_stamp.py $@ $(SOURCES_$*)

FORCE:

# synthesis
$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	mkdir -p $(BUILD)/logs
	TOP=$(DESIGN) FLAT=1 RTL="$(RTL)" OUTPUT=$@ $(YOSYS) -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

$(BUILD)/1_synth.odb: $(BUILD)/1_synth.v $(STAMPS)/link.sum
	$(OPENROAD) -log $(BUILD)/logs/1_link.log flow/link.tcl

# physical stages, each from the database of the one before
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb $(STAMPS)/floorplan.sum
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/scan.sum
	$(OPENROAD) -log $(BUILD)/logs/3_scan.log flow/scan.tcl

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb $(STAMPS)/pdn.sum
	$(OPENROAD) -log $(BUILD)/logs/4_pdn.log flow/pdn.tcl

$(BUILD)/5_global_place.odb: $(BUILD)/4_pdn.odb $(STAMPS)/global_place.sum
	$(OPENROAD) -log $(BUILD)/logs/5_global_place.log flow/global_place.tcl

$(BUILD)/6_detail_place.odb: $(BUILD)/5_global_place.odb $(STAMPS)/detail_place.sum
	$(OPENROAD) -log $(BUILD)/logs/6_detail_place.log flow/detail_place.tcl

# restart from a stage: drop its database and every later one
from-synth: ; rm -f $(BUILD)/1_synth.v $(addprefix $(BUILD)/,$(addsuffix .odb,$(STAGES))) && $(MAKE) -f flow/flow.mk place
from-floorplan: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 2,6,$(STAGES)))) && $(MAKE) -f flow/flow.mk place
from-scan: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 3,6,$(STAGES)))) && $(MAKE) -f flow/flow.mk place
from-pdn: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 4,6,$(STAGES)))) && $(MAKE) -f flow/flow.mk place
from-global-place: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 5,6,$(STAGES)))) && $(MAKE) -f flow/flow.mk place
from-detail-place: ; rm -f $(BUILD)/6_detail_place.odb && $(MAKE) -f flow/flow.mk place

# ci: synthesis through global placement, held to the constraints and the floorplan
ci-place: $(BUILD)/5_global_place.odb
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) -log $(BUILD)/logs/ci_$$mode.log flow/ci_constraints.tcl || exit 1; \
	  if grep -E '^\[WARNING STA-[0-9]+\].* not found' $(BUILD)/logs/ci_$$mode.log; then exit 1; fi; \
	done
	$(MAKE) -f flow/flow.mk check-floorplan
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(BUILD)/5_global_place.odb --out $(EARLY_OUT)

check-floorplan: $(BUILD)/5_global_place.odb
	openroad -no_splash -python -exit flow/check_floorplan.py $(BUILD)/5_global_place.odb

# cells per module at each accepted number of interpolator taps
synth-sizes: runs/synthesis_sizes.csv

runs/synthesis_sizes.csv: $(RTL) flow/synth.tcl flow/synth_sizes.py
	mkdir -p $(BUILD)/sizes
	for taps in 4 6 8; do \
	  TOP=$(DESIGN) FLAT=0 INTERP_TAPS=$$taps RTL="$(RTL)" OUTPUT=$(BUILD)/sizes/taps_$$taps.v \
	    $(YOSYS) -l $(BUILD)/sizes/taps_$$taps.log -c flow/synth.tcl || exit 1; \
	done
	python3 flow/synth_sizes.py $(BUILD)/sizes/taps_4.stat.json $(BUILD)/sizes/taps_6.stat.json \
	  $(BUILD)/sizes/taps_8.stat.json > $@
