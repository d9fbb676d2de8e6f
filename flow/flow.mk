# Physical flow of zoom_channelizer: synthesis to GDS

FLOW_DESIGN ?= zoom_channelizer
FLOW_OUT ?= build/$(FLOW_DESIGN)
FLOW_LOGS ?= $(FLOW_OUT)/logs
# Runs repeat exactly only at a fixed thread count, and release 1.0 was
# built at 14.
FLOW_THREADS ?= 14
FLOW_PARAMS ?= HB_TAPS=7
FLOW_SYNTH_ARGS ?=
FLOW_ABC_SCRIPT ?= area
# Outline, fixed at RTL freeze: the scan netlist's cell area (um2) that sizes
# the core at 53% in 1.6:1 (core 2342.40 x 1462.86 um). Empty sizes the core
# from the netlist at hand.
FLOW_CELL_AREA ?= 877914
FLOW_SDC ?= constraints/func.sdc
FLOW_DESIGN_JSON ?= design.json
FLOW_PERIOD_PS ?= 7518
FLOW_DRT_ITERATIONS ?= 64
PYTHON ?= python3

FLOW_BLOCK_DIR := flow/$(FLOW_DESIGN)
FLOW_LIB := $(wildcard flow/lib/*.tcl)
FLOW_HASH := $(FLOW_OUT)/.hash
FLOW_FILES ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN_JSON) 2>/dev/null)

FLOW_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT_LIB := $(FLOW_PLATFORM_DIR)/lib
FLOW_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLOW_MACRO_LIBS := $(FLOW_SRAM_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(FLOW_SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

export FLOW_OUT FLOW_THREADS FLOW_SDC FLOW_CELL_AREA FLOW_DRT_ITERATIONS
OPENROAD_RUN = openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan place-global place cts global-route route eco eco-extracted eco-last final views ci-flow floorplan-check floorplan-check-bad flow-clean FORCE

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp holds the hashes of the stage's inputs and settings and is rewritten
# only when they differ.
define flow_stamp
	@mkdir -p $(FLOW_HASH) $(FLOW_LOGS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_HASH)/synth: FORCE
	@test -n "$(FLOW_FILES)" || { echo "no file list in $(FLOW_DESIGN_JSON)"; exit 1; }
	$(call flow_stamp,$(FLOW_FILES) flow/lib/synth.tcl,$(FLOW_PARAMS) $(FLOW_SYNTH_ARGS) $(FLOW_ABC_SCRIPT) $(FLOW_PERIOD_PS))

$(FLOW_HASH)/floorplan: $(FLOW_OUT)/1_synth.v FORCE
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/floorplan.tcl $(FLOW_BLOCK_DIR)/power.tcl constraints/*.sdc,$(FLOW_CELL_AREA) $(FLOW_SDC))

$(FLOW_HASH)/place-global: $(FLOW_OUT)/2_floorplan.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/place.tcl constraints/*.sdc,$(FLOW_SDC))

$(FLOW_HASH)/place: $(FLOW_OUT)/3_1_global.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/place.tcl constraints/*.sdc,$(FLOW_SDC))

$(FLOW_HASH)/cts: $(FLOW_OUT)/3_place.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/clock.tcl constraints/*.sdc,$(FLOW_SDC))

$(FLOW_HASH)/global-route: $(FLOW_OUT)/4_cts.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/global_route.tcl constraints/*.sdc,$(FLOW_SDC))

$(FLOW_HASH)/route: $(FLOW_OUT)/5_1_global_route.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/route.tcl constraints/*.sdc,$(FLOW_SDC) $(FLOW_DRT_ITERATIONS))

$(FLOW_HASH)/eco: $(FLOW_OUT)/5_route.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/eco.tcl constraints/*.sdc,$(FLOW_SDC) $(FLOW_DRT_ITERATIONS))

$(FLOW_HASH)/eco-extracted: $(FLOW_OUT)/5_2_eco.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/eco_extracted.tcl constraints/*.sdc,$(FLOW_SDC) $(FLOW_DRT_ITERATIONS))

$(FLOW_HASH)/eco-last: $(FLOW_OUT)/5_3_eco.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/eco_extracted.tcl $(FLOW_BLOCK_DIR)/eco_last.tcl constraints/*.sdc,$(FLOW_SDC) $(FLOW_DRT_ITERATIONS))

$(FLOW_HASH)/final: $(FLOW_OUT)/5_4_eco.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(FLOW_BLOCK_DIR)/final.tcl,)

# Stages
$(FLOW_OUT)/1_synth.v: $(FLOW_HASH)/synth
	FLOW_TOP=$(FLOW_DESIGN) FLOW_FILES="$(FLOW_FILES)" FLOW_PARAMS="$(FLOW_PARAMS)" FLOW_SYNTH_ARGS="$(FLOW_SYNTH_ARGS)" FLOW_ABC_SCRIPT=$(FLOW_ABC_SCRIPT) \
	FLOW_PERIOD_PS=$(FLOW_PERIOD_PS) FLOW_CELL_LIB=$(FLOW_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	FLOW_MACRO_LIBS="$(FLOW_MACRO_LIBS)" \
	yosys -c flow/lib/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	@grep -A3 "Chip area" $(FLOW_OUT)/synth_stat.txt

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_HASH)/floorplan
	$(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }
	@$(call flow_sdc_matches,$(FLOW_LOGS)/2_floorplan.log)

$(FLOW_OUT)/3_1_global.odb: $(FLOW_HASH)/place-global
	FLOW_STOP=global $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/place.tcl > $(FLOW_LOGS)/3_1_global.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_1_global.log; exit 1; }
	@$(call flow_sdc_matches,$(FLOW_LOGS)/3_1_global.log)

$(FLOW_OUT)/3_place.odb: $(FLOW_HASH)/place
	FLOW_START=global $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 || { tail -20 $(FLOW_LOGS)/3_place.log; exit 1; }

$(FLOW_OUT)/4_cts.odb: $(FLOW_HASH)/cts
	$(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/clock.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 || { tail -20 $(FLOW_LOGS)/4_cts.log; exit 1; }

$(FLOW_OUT)/5_1_global_route.odb: $(FLOW_HASH)/global-route
	FLOW_PHASE=repair $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/global_route.tcl > $(FLOW_LOGS)/5_1_repair.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_1_repair.log; exit 1; }
	FLOW_PHASE=finish $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/global_route.tcl > $(FLOW_LOGS)/5_1_global_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_1_global_route.log; exit 1; }

$(FLOW_OUT)/5_route.odb: $(FLOW_HASH)/route
	$(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/route.tcl > $(FLOW_LOGS)/5_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_route.log; exit 1; }

# ECO: extraction in one session, repair and reroute in a second
$(FLOW_OUT)/5_2_eco.odb: $(FLOW_HASH)/eco
	FLOW_PHASE=extract $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/eco.tcl > $(FLOW_LOGS)/5_2_eco_extract.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_2_eco_extract.log; exit 1; }
	FLOW_PHASE=repair $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/eco.tcl > $(FLOW_LOGS)/5_2_eco.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_2_eco.log; exit 1; }

# Second ECO round on the extraction of the first one's routed result; the
# check session extracts the result again and reports on it.
$(FLOW_OUT)/5_3_eco.odb: $(FLOW_HASH)/eco-extracted
	FLOW_PHASE=extract $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/eco_extracted.tcl > $(FLOW_LOGS)/5_3_eco_extract.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_3_eco_extract.log; exit 1; }
	FLOW_PHASE=repair $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/eco_extracted.tcl > $(FLOW_LOGS)/5_3_eco.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_3_eco.log; exit 1; }
	FLOW_PHASE=check $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/eco_extracted.tcl > $(FLOW_LOGS)/5_3_eco_check.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_3_eco_check.log; exit 1; }

# Last ECO on the check session's extraction of the second round's result:
# the nets that its reroute left over a limit.
$(FLOW_OUT)/5_4_eco.odb: $(FLOW_HASH)/eco-last
	FLOW_PHASE=repair $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/eco_last.tcl > $(FLOW_LOGS)/5_4_eco.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_4_eco.log; exit 1; }
	FLOW_PHASE=check $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/eco_last.tcl > $(FLOW_LOGS)/5_4_eco_check.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_4_eco_check.log; exit 1; }

# The chip fills its own top metals and routes over the block there, so the
# block's fill takes a run-time copy of the platform's rules without
# TopMetal1 and TopMetal2.
$(FLOW_OUT)/6_final.odb: $(FLOW_HASH)/final
	$(PYTHON) -c 'import json,sys; rules = json.load(open(sys.argv[1])); [rules["layers"].pop(name) for name in ("TopMetal1", "TopMetal2")]; json.dump(rules, open(sys.argv[2], "w"), indent=1)' \
	  $(FLOW_PLATFORM_DIR)/fill.json $(FLOW_OUT)/fill_rules.json
	$(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/final.tcl > $(FLOW_LOGS)/6_final.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_final.log; exit 1; }

# Stream-out through KLayout. The technology file gets absolute LEF paths,
# since KLayout reads relative ones from the DEF's folder and drops the vias
# with only a warning when they miss. The SRAM LEFs also define bit-cell
# kit cells that have no layout and that the design never places; the
# stream script takes that exception from GDS_ALLOW_EMPTY.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sg13g2.lyt \
	  --output $(FLOW_OUT)/klayout.lyt --reference-dir $(abspath $(FLOW_OUT)) \
	  --lef-files $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --map-files $(FLOW_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(FLOW_OUT)/6_final.def \
	  -rd in_files="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_gds.log; exit 1; }

# A constraint that matches nothing is only a warning in OpenSTA, so the
# stage's log is searched for it.
define flow_sdc_matches
	! grep -E "WARNING STA-[0-9]+.* not found" $(1)
endef

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
place-global: $(FLOW_OUT)/3_1_global.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb
global-route: $(FLOW_OUT)/5_1_global_route.odb
route: $(FLOW_OUT)/5_route.odb
eco: $(FLOW_OUT)/5_2_eco.odb
eco-extracted: $(FLOW_OUT)/5_3_eco.odb
eco-last: $(FLOW_OUT)/5_4_eco.odb
final: $(FLOW_OUT)/final.gds

# CI: synthesis, floorplan and global placement, then the floorplan targets
ci-flow: place-global floorplan-check

floorplan-check: $(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/3_1_global.odb
	CHECK_FLOORPLAN=$(FLOW_OUT)/2_floorplan.odb CHECK_PLACED=$(FLOW_OUT)/3_1_global.odb \
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

# The same check on a database with a macro turned the wrong way must fail.
floorplan-check-bad: $(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/3_1_global.odb
	BREAK_IN=$(FLOW_OUT)/3_1_global.odb BREAK_OUT=$(FLOW_OUT)/broken_global.odb \
	$(OPENROAD_RUN) tests/cases/floorplan/break_floorplan.tcl
	CHECK_FLOORPLAN=$(FLOW_OUT)/2_floorplan.odb CHECK_PLACED=$(FLOW_OUT)/broken_global.odb \
	$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_LOGS)/floorplan_check_bad.log 2>&1; \
	status=$$?; grep -E "FAIL|check_floorplan" $(FLOW_LOGS)/floorplan_check_bad.log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed a broken database"; exit 1; fi; \
	grep -q "u_ctx1 is R0, planned MX" $(FLOW_LOGS)/floorplan_check_bad.log

flow-clean:
	rm -rf $(FLOW_OUT) $(FLOW_LOGS)

# Hand-off views: GDS, abstract LEF, Liberty and SPEF for each corner, the
# final netlist and each mode's SDC as the tools read it, from the final
# database.
FLOW_VIEWS ?= build/views
FLOW_VIEWS_LOGS := $(FLOW_VIEWS)/logs
FLOW_LIMITS ?= signoff/$(FLOW_DESIGN).limits.toml
VIEWS_COMMITTED := views
VIEWS_RUN = FLOW_OUT=$(FLOW_OUT) VIEW_OUT=$(FLOW_VIEWS) $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/views.tcl

.PHONY: views-commit views-read views-abstract-bad
views: $(FLOW_OUT)/final.gds
	@mkdir -p $(FLOW_VIEWS_LOGS)
	ABSTRACT_DB=$(FLOW_OUT)/6_final.odb ABSTRACT_LIMITS=$(FLOW_LIMITS) ABSTRACT_OUT=$(FLOW_VIEWS)/$(FLOW_DESIGN).lef \
	$(OPENROAD_RUN) scripts/abstract_lef.tcl > $(FLOW_VIEWS_LOGS)/abstract.log 2>&1 || { tail -20 $(FLOW_VIEWS_LOGS)/abstract.log; exit 1; }
	@grep "^abstract_lef:" $(FLOW_VIEWS_LOGS)/abstract.log
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(VIEWS_RUN) > $(FLOW_VIEWS_LOGS)/$$corner.log 2>&1 || { tail -20 $(FLOW_VIEWS_LOGS)/$$corner.log; exit 1; }; \
	done
	VIEW_CORNER=slow VIEW_MODE=shift $(VIEWS_RUN) > $(FLOW_VIEWS_LOGS)/shift.log 2>&1 || { tail -20 $(FLOW_VIEWS_LOGS)/shift.log; exit 1; }
	cp $(FLOW_OUT)/final.gds $(FLOW_VIEWS)/$(FLOW_DESIGN).gds
	@ls -l $(FLOW_VIEWS)

# The abstract and the Liberty go into the repository; sign-off's rebuilt
# check compares them with a new build.
views-commit:
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(FLOW_VIEWS)/$(FLOW_DESIGN).lef $(foreach corner,slow typ fast,$(FLOW_VIEWS)/$(FLOW_DESIGN)_$(corner).lib) $(VIEWS_COMMITTED)/

# The abstract must refuse a tap that is not on the block's own supply pins:
# one VDD tap is moved by 10 um in a copy of the limits.
views-abstract-bad:
	@mkdir -p $(FLOW_VIEWS_LOGS)
	sed 's/\["TopMetal2", 400.48, 7.74\]/["TopMetal2", 410.48, 7.74]/' $(FLOW_LIMITS) > $(FLOW_VIEWS)/moved_tap.limits.toml
	@! cmp -s $(FLOW_LIMITS) $(FLOW_VIEWS)/moved_tap.limits.toml || { echo "the tap to move is not in $(FLOW_LIMITS)"; exit 1; }
	ABSTRACT_DB=$(FLOW_OUT)/6_final.odb ABSTRACT_LIMITS=$(FLOW_VIEWS)/moved_tap.limits.toml ABSTRACT_OUT=$(FLOW_VIEWS)/moved_tap.lef \
	$(OPENROAD_RUN) scripts/abstract_lef.tcl > $(FLOW_VIEWS_LOGS)/abstract_bad.log 2>&1; \
	status=$$?; grep "abstract_lef: FAIL" $(FLOW_VIEWS_LOGS)/abstract_bad.log; \
	if [ $$status -eq 0 ]; then echo "abstract_lef accepted a moved tap"; exit 1; fi; \
	grep -q "VDD taps of the limits" $(FLOW_VIEWS_LOGS)/abstract_bad.log

# Read-back of the built views in fresh OpenROAD and OpenSTA sessions
views-read:
	VIEWS_LEF=$(FLOW_VIEWS)/$(FLOW_DESIGN).lef VIEWS_LIBS="$(foreach corner,slow typ fast,$(FLOW_VIEWS)/$(FLOW_DESIGN)_$(corner).lib)" \
	VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	openroad -no_init -exit -threads $(FLOW_THREADS) scripts/read_views.tcl
	VIEWS_LIBS="$(foreach corner,slow typ fast,$(FLOW_VIEWS)/$(FLOW_DESIGN)_$(corner).lib)" \
	sta -no_splash -exit scripts/read_views.tcl
