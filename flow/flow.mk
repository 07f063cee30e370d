DESIGN := sulawesi_ctr
BUILD ?= build/$(DESIGN)
REVB := build/$(DESIGN)_revb
FLOW_BUILD := $(BUILD)
export FLOW_BUILD
RTL := $(sort $(wildcard rtl/*.sv))
SDC := flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/environment.sdc
SETUP := flow/setup.tcl flow/settings.tcl flow/layer_rc.tcl flow/extract.tcl
FLOW_THREADS ?= 8
export FLOW_THREADS
OPENROAD := openroad -no_splash -threads $(FLOW_THREADS) -exit
YOSYS := TMPDIR=/tmp yosys -q
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
EARLY_OUT := build/signoff/early

export FLOW_HOME PDK_ROOT

STAGES := 1_synth 2_floorplan 3_scan 4_pdn 5_global_place 6_detail_place 7_cts 8_global_route 9_detail_route 10_route_repair 11_route_repair_2 12_route_repair_3

.PHONY: FORCE synth floorplan scan pdn global-place detail-place place cts global-route detail-route route \
        route-repair route-repair-2 route-repair-3 finish gds handoff handoff-revb eco-trial revb ci-place synth-sizes check-floorplan \
        $(addprefix from-,synth floorplan scan pdn global-place detail-place cts global-route detail-route route-repair finish)

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
global-place: $(BUILD)/5_global_place.odb
detail-place place: $(BUILD)/6_detail_place.odb
cts: $(BUILD)/7_cts.odb
global-route: $(BUILD)/8_global_route.odb
detail-route route: $(BUILD)/9_detail_route.odb
route-repair: $(BUILD)/10_route_repair.odb
route-repair-2: $(BUILD)/11_route_repair_2.odb
route-repair-3: $(BUILD)/12_route_repair_3.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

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
SOURCES_cts := flow/cts.tcl flow/clock_tree.tcl flow/clock_settings.tcl flow/clock_gap.tcl flow/one_corner.tcl flow/report_timing.tcl $(SETUP) $(SDC)
SOURCES_global_route := flow/global_route.tcl flow/memory_diodes.tcl flow/report_timing.tcl $(SETUP) $(SDC)
SOURCES_detail_route := flow/detail_route.tcl $(SETUP) $(SDC)
SOURCES_route_repair := flow/route_repair.tcl flow/memory_diodes.tcl flow/clock_settings.tcl flow/downsize.tcl flow/eco_route.tcl flow/clock_gap.tcl flow/one_corner.tcl flow/report_timing.tcl $(SETUP) $(SDC)
SOURCES_finish := flow/finish.tcl flow/memory_diodes.tcl $(SETUP) $(SDC)
SOURCES_gds := flow/flow.mk flow/gds_timestamps.py
SOURCES_revb := flow/eco_revb.tcl flow/memory_diodes.tcl flow/eco_route.tcl flow/report_timing.tcl flow/constraints/revb.sdc $(SETUP) $(SDC)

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

$(BUILD)/7_cts.odb: $(BUILD)/6_detail_place.odb $(STAMPS)/cts.sum
	$(OPENROAD) -log $(BUILD)/logs/7_cts.log flow/cts.tcl

$(BUILD)/8_global_route.odb: $(BUILD)/7_cts.odb $(STAMPS)/global_route.sum
	$(OPENROAD) -log $(BUILD)/logs/8_global_route.log flow/global_route.tcl

$(BUILD)/9_detail_route.odb: $(BUILD)/8_global_route.odb $(STAMPS)/detail_route.sum
	$(OPENROAD) -log $(BUILD)/logs/9_detail_route.log flow/detail_route.tcl

$(BUILD)/10_route_repair.odb: $(BUILD)/9_detail_route.odb $(STAMPS)/route_repair.sum
	INPUT=9_detail_route OUTPUT=10_route_repair $(OPENROAD) -log $(BUILD)/logs/10_route_repair.log flow/route_repair.tcl

# a second repair round on the first one's routes
$(BUILD)/11_route_repair_2.odb: $(BUILD)/10_route_repair.odb $(STAMPS)/route_repair.sum
	INPUT=10_route_repair OUTPUT=11_route_repair_2 $(OPENROAD) -log $(BUILD)/logs/11_route_repair_2.log flow/route_repair.tcl

# A third round, since the first round's downsizing routes thousands of
# nets again and the second round's own routes can still cost a few ps.
$(BUILD)/12_route_repair_3.odb: $(BUILD)/11_route_repair_2.odb $(STAMPS)/route_repair.sum
	INPUT=11_route_repair_2 OUTPUT=12_route_repair_3 $(OPENROAD) -log $(BUILD)/logs/12_route_repair_3.log flow/route_repair.tcl

$(BUILD)/final.odb: $(BUILD)/12_route_repair_3.odb $(STAMPS)/finish.sum
	$(OPENROAD) -log $(BUILD)/logs/11_finish.log flow/finish.tcl

# GDS: the routed DEF streamed with the kit's cell and memory layouts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORIES := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach memory,$(MEMORIES),$(KIT)/sg13g2_sram/lef/$(memory).lef)
LAYOUT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach memory,$(MEMORIES),$(KIT)/sg13g2_sram/gds/$(memory).gds)

# Stream a folder's final.def with the kit's cell and memory layouts. KLayout
# dates every structure with the time of writing, so the dates are then set to
# zero to make two streams of one DEF identical byte for byte.
define stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(1)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(1)) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/final.def -rd in_files="$(LAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/12_gds.log 2>&1 || { tail -20 $(1)/logs/12_gds.log; exit 1; }
	python3 flow/gds_timestamps.py $(1)/final.gds
endef

$(BUILD)/final.gds: $(BUILD)/final.odb $(STAMPS)/gds.sum
	$(call stream,$(BUILD))

# views for chip integration, of a revision's folder with its extra
# constraints
define views
	mkdir -p $(1)/handoff
	cp $(1)/final.gds $(1)/handoff/sulawesi_ctr.gds
	cp $(1)/final.v $(1)/handoff/sulawesi_ctr.v
	cp $(1)/final.slow.spef $(1)/handoff/sulawesi_ctr_slow.spef
	cp $(1)/final.fast.spef $(1)/handoff/sulawesi_ctr_fast.spef
	rm -f $(1)/handoff/*.sdc
	for mode in func shift; do \
	  FLOW_BUILD=$(1) MODE=$$mode EXTRA_SDC="$(2)" openroad -no_splash -exit -log $(1)/logs/13_sdc_$$mode.log flow/handoff_sdc.tcl || exit 1; \
	done
	FLOW_BUILD=$(1) openroad -no_splash -exit -log $(1)/logs/13_abstract.log flow/abstract.tcl
	for corner in slow fast; do \
	  FLOW_BUILD=$(1) CORNER=$$corner EXTRA_SDC="$(2)" openroad -no_splash -exit -log $(1)/logs/13_timing_$$corner.log flow/timing_view.tcl || exit 1; \
	done
endef

handoff: $(BUILD)/final.gds
	$(call views,$(BUILD),)

handoff-revb: $(REVB)/final.gds
	$(call views,$(REVB),flow/constraints/revb.sdc)

# Power of a stage database at the typical corner, on the activity that a
# sign-off power run wrote for the workload (make power-estimate-7_cts)
ACTIVITY ?= build/signoff/full/activity/activity.tcl
power-estimate-%: $(BUILD)/%.odb
	STAGE=$* ACTIVITY=$(ACTIVITY) $(OPENROAD) -log $(BUILD)/logs/power_$*.log flow/power_estimate.tcl

# revision B trial on the routed database, as a measurement only
eco-trial: $(BUILD)/final.odb
	$(OPENROAD) -log $(BUILD)/logs/14_eco_trial.log flow/eco_trial.tcl

# Revision B: the hold and transition ECO on a copy of revision A's final
# database, in a folder of its own
revb: $(REVB)/final.gds

$(REVB)/final.odb: $(BUILD)/final.odb $(STAMPS)/revb.sum
	mkdir -p $(REVB)/logs
	cp $(BUILD)/final.odb $(REVB)/revision_a.odb
	$(OPENROAD) -log $(REVB)/logs/eco_revb.log flow/eco_revb.tcl

$(REVB)/final.gds: $(REVB)/final.odb $(STAMPS)/gds.sum
	$(call stream,$(REVB))

# restart from a stage: drop its database and every later one
LAST := gds
from-synth: ; rm -f $(BUILD)/1_synth.v $(addprefix $(BUILD)/,$(addsuffix .odb,$(STAGES))) $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)
from-floorplan: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 2,12,$(STAGES)))) $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)
from-scan: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 3,12,$(STAGES)))) $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)
from-pdn: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 4,12,$(STAGES)))) $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)
from-global-place: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 5,12,$(STAGES)))) $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)
from-detail-place: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 6,12,$(STAGES)))) $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)
from-cts: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 7,12,$(STAGES)))) $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)
from-global-route: ; rm -f $(addprefix $(BUILD)/,$(addsuffix .odb,$(wordlist 8,12,$(STAGES)))) $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)
from-detail-route: ; rm -f $(BUILD)/9_detail_route.odb $(BUILD)/10_route_repair.odb $(BUILD)/11_route_repair_2.odb $(BUILD)/12_route_repair_3.odb $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)
from-route-repair: ; rm -f $(BUILD)/10_route_repair.odb $(BUILD)/11_route_repair_2.odb $(BUILD)/12_route_repair_3.odb $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)
from-finish: ; rm -f $(BUILD)/final.* && $(MAKE) -f flow/flow.mk $(LAST)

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
