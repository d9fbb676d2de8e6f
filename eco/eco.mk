# Release 1.1: the frozen RTL and bench with eco/release_1_1.patch applied,
# in a copy under build/, and that copy synthesized by the frozen script.
ECO_NAME := release_1_1
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_OUT := $(ECO_DIR)/synth
ECO_FLOW_OUT := $(ECO_DIR)/$(FLOW_DESIGN)
ECO_CONFIG := eco/zoom_channelizer_1_1.toml

.PHONY: eco-source eco-synth

# The copy is remade whenever the frozen files or the patch change; the
# design description names the copy's files.
$(ECO_SRC)/design.json: design.json $(ECO_PATCH) $(shell find rtl tb -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_SRC)

eco-source: $(ECO_SRC)/design.json

eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_OUT=$(ECO_SYNTH_OUT) FLOW_DESIGN_JSON=$(ECO_SRC)/design.json

# ECO stages on release 1.0's routed database
# Each stage's stamp holds its inputs' content, as in the flow. Each stamp
# rule makes the stage's folders, since the flow's stamp makes only the
# flow's own.
ECO_START := $(FLOW_OUT)/5_4_eco.odb
ECO_SCRIPT := $(FLOW_BLOCK_DIR)/eco_release_1_1.tcl
ECO_HASH := $(ECO_FLOW_OUT)/.hash
ECO_LOGS := $(ECO_FLOW_OUT)/logs
ECO_RUN = FLOW_OUT=$(ECO_FLOW_OUT) ECO_START=$(ECO_START) $(OPENROAD_RUN) $(ECO_SCRIPT)

.PHONY: eco-cells eco-route eco-check eco-final

ECO_CLEAR := scripts/eco_clear_pin_access.py
ECO_WIRES := scripts/eco_wires.py
OPENROAD_PYTHON = openroad -no_init -exit -threads $(FLOW_THREADS) -python

$(ECO_HASH)/cells: $(ECO_START) FORCE
	@mkdir -p $(ECO_HASH) $(ECO_LOGS)
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(ECO_SCRIPT) $(ECO_CLEAR) $(ECO_WIRES) constraints/*.sdc,$(FLOW_SDC))

# Routing of the touched nets: the untouched nets are held as special wiring
# in a copy read from DEF, the routers route the touched nets there, and
# their wiring is spliced back into the cells stage's database. ECO_KEEPOUT
# keeps new wires 1.3 um (three Metal3 tracks) clear of the schedule SRAM's
# read enable, whose slew had 6 ps of margin in release 1.0 and broke its
# limit when a new count net ran beside it.
ECO_HOLD := scripts/eco_hold_nets.py
ECO_SPLICE := scripts/eco_splice_wires.py
ECO_SCRATCH_SCRIPT := $(FLOW_BLOCK_DIR)/eco_release_1_1_scratch.tcl
ECO_SCRATCH := $(ECO_FLOW_OUT)/scratch
ECO_KEEPOUT ?= u_schedule.u_macro/A_REN:Metal3:1.3
ECO_DRT_ITERATIONS ?= 24

$(ECO_HASH)/route: $(ECO_FLOW_OUT)/6_1_eco_cells.odb FORCE
	@mkdir -p $(ECO_HASH) $(ECO_LOGS)
	$(call flow_stamp,$< $(FLOW_LIB) $(FLOW_BLOCK_DIR)/setup.tcl $(ECO_SCRIPT) $(ECO_HOLD) $(ECO_SPLICE) $(ECO_WIRES) $(ECO_SCRATCH_SCRIPT),$(ECO_DRT_ITERATIONS) $(ECO_KEEPOUT))

ECO_KEEP_FILL := scripts/eco_keep_fill.py

$(ECO_HASH)/final: $(ECO_FLOW_OUT)/6_2_eco_route.odb $(FLOW_OUT)/6_final.odb FORCE
	@mkdir -p $(ECO_HASH) $(ECO_LOGS)
	$(call flow_stamp,$< $(FLOW_OUT)/6_final.odb $(FLOW_BLOCK_DIR)/setup.tcl $(ECO_SCRIPT) $(ECO_KEEP_FILL) $(ECO_WIRES),)

$(ECO_FLOW_OUT)/6_1_eco_cells.odb: $(ECO_HASH)/cells
	FLOW_PHASE=cells $(ECO_RUN) > $(ECO_LOGS)/6_1_eco_cells.log 2>&1 || { tail -20 $(ECO_LOGS)/6_1_eco_cells.log; exit 1; }
	@grep "^ECO plan: [0-9]" $(ECO_LOGS)/6_1_eco_cells.log
	ECO_IN=$(ECO_FLOW_OUT)/6_1_eco_placed.odb ECO_OUT=$@ \
	  $(OPENROAD_PYTHON) $(ECO_CLEAR) > $(ECO_LOGS)/6_1_eco_clear.log 2>&1 || { tail -20 $(ECO_LOGS)/6_1_eco_clear.log; exit 1; }
	@grep "^eco_clear_pin_access: [0-9]" $(ECO_LOGS)/6_1_eco_clear.log

$(ECO_FLOW_OUT)/6_2_eco_route.odb: $(ECO_HASH)/route
	rm -rf $(ECO_SCRATCH) && mkdir -p $(ECO_SCRATCH)
	ECO_IN=$(ECO_FLOW_OUT)/6_1_eco_cells.odb ECO_HELD_DEF=$(ECO_SCRATCH)/held.def ECO_KEEPOUT=$(ECO_KEEPOUT) \
	  $(OPENROAD_PYTHON) $(ECO_HOLD) > $(ECO_LOGS)/6_2_eco_hold.log 2>&1 || { tail -20 $(ECO_LOGS)/6_2_eco_hold.log; exit 1; }
	@grep "^eco_hold_nets:" $(ECO_LOGS)/6_2_eco_hold.log
	ECO_HELD_DEF=$(ECO_SCRATCH)/held.def ECO_DRT_ITERATIONS=$(ECO_DRT_ITERATIONS) ECO_SCRATCH_DB=$(ECO_SCRATCH)/routed.odb ECO_SCRATCH_DRC=$(ECO_SCRATCH)/drc.rpt \
	  $(OPENROAD_RUN) $(ECO_SCRATCH_SCRIPT) > $(ECO_LOGS)/6_2_eco_scratch.log 2>&1 || { tail -20 $(ECO_LOGS)/6_2_eco_scratch.log; exit 1; }
	@grep "^ECO scratch:" $(ECO_LOGS)/6_2_eco_scratch.log
	ECO_IN=$(ECO_FLOW_OUT)/6_1_eco_cells.odb ECO_SCRATCH_DB=$(ECO_SCRATCH)/routed.odb ECO_OUT=$(ECO_FLOW_OUT)/6_2_eco_spliced.odb \
	  $(OPENROAD_PYTHON) $(ECO_SPLICE) > $(ECO_LOGS)/6_2_eco_splice.log 2>&1 || { tail -20 $(ECO_LOGS)/6_2_eco_splice.log; exit 1; }
	@grep "^eco_splice_wires:" $(ECO_LOGS)/6_2_eco_splice.log
	FLOW_PHASE=route $(ECO_RUN) > $(ECO_LOGS)/6_2_eco_route.log 2>&1 || { tail -20 $(ECO_LOGS)/6_2_eco_route.log; exit 1; }

$(ECO_FLOW_OUT)/6_final.odb: $(ECO_HASH)/final
	$(PYTHON) -c 'import json,sys; rules = json.load(open(sys.argv[1])); [rules["layers"].pop(name) for name in ("TopMetal1", "TopMetal2")]; json.dump(rules, open(sys.argv[2], "w"), indent=1)' \
	  $(FLOW_PLATFORM_DIR)/fill.json $(ECO_FLOW_OUT)/fill_rules.json
	ECO_IN=$(ECO_FLOW_OUT)/6_2_eco_route.odb ECO_FILL_FROM=$(FLOW_OUT)/6_final.odb ECO_FILL_RULES=$(ECO_FLOW_OUT)/fill_rules.json \
	  ECO_OUT=$(ECO_FLOW_OUT)/6_2_eco_filled.odb $(OPENROAD_PYTHON) $(ECO_KEEP_FILL) > $(ECO_LOGS)/6_2_eco_fill.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_2_eco_fill.log; exit 1; }
	@grep "^eco_keep_fill:" $(ECO_LOGS)/6_2_eco_fill.log
	FLOW_PHASE=final $(ECO_RUN) > $(ECO_LOGS)/6_final.log 2>&1 || { tail -20 $(ECO_LOGS)/6_final.log; exit 1; }

# Stream-out as in the flow, from the ECO's own folder
$(ECO_FLOW_OUT)/final.gds: $(ECO_FLOW_OUT)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/sg13g2.lyt \
	  --output $(ECO_FLOW_OUT)/klayout.lyt --reference-dir $(abspath $(ECO_FLOW_OUT)) \
	  --lef-files $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --map-files $(FLOW_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(ECO_FLOW_OUT)/6_final.def \
	  -rd in_files="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(ECO_FLOW_OUT)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds.log; exit 1; }

eco-cells: $(ECO_FLOW_OUT)/6_1_eco_cells.odb
eco-route: $(ECO_FLOW_OUT)/6_2_eco_route.odb
eco-final: $(ECO_FLOW_OUT)/final.gds

eco-check: $(ECO_FLOW_OUT)/6_2_eco_route.odb
	FLOW_OUT=$(ECO_FLOW_OUT) $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/eco_release_1_1_check.tcl > $(ECO_LOGS)/6_2_eco_check.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_2_eco_check.log; exit 1; }
	@grep -E "^(worst slack|ECO check)" $(ECO_LOGS)/6_2_eco_check.log

# Hand-off views of release 1.1, as make views writes release 1.0's, and the
# copy of its abstract and Liberty that the repository keeps
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEWS_COMMITTED := views/release_1_1
ECO_VIEWS_RUN = FLOW_OUT=$(ECO_FLOW_OUT) VIEW_OUT=$(ECO_VIEWS) $(OPENROAD_RUN) $(FLOW_BLOCK_DIR)/views.tcl

.PHONY: eco-views eco-views-commit eco-views-compare eco-signoff

# Built again only when the GDS changes
eco-views: $(ECO_VIEWS)/$(FLOW_DESIGN).gds

$(ECO_VIEWS)/$(FLOW_DESIGN).gds: $(ECO_FLOW_OUT)/final.gds
	@mkdir -p $(ECO_VIEWS)/logs
	ABSTRACT_DB=$(ECO_FLOW_OUT)/6_final.odb ABSTRACT_LIMITS=$(FLOW_LIMITS) ABSTRACT_OUT=$(ECO_VIEWS)/$(FLOW_DESIGN).lef \
	$(OPENROAD_RUN) scripts/abstract_lef.tcl > $(ECO_VIEWS)/logs/abstract.log 2>&1 || { tail -20 $(ECO_VIEWS)/logs/abstract.log; exit 1; }
	@grep "^abstract_lef:" $(ECO_VIEWS)/logs/abstract.log
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(ECO_VIEWS_RUN) > $(ECO_VIEWS)/logs/$$corner.log 2>&1 || { tail -20 $(ECO_VIEWS)/logs/$$corner.log; exit 1; }; \
	done
	VIEW_CORNER=slow VIEW_MODE=shift $(ECO_VIEWS_RUN) > $(ECO_VIEWS)/logs/shift.log 2>&1 || { tail -20 $(ECO_VIEWS)/logs/shift.log; exit 1; }
	cp $(ECO_FLOW_OUT)/final.gds $(ECO_VIEWS)/$(FLOW_DESIGN).gds

eco-views-commit:
	@mkdir -p $(ECO_VIEWS_COMMITTED)
	cp $(ECO_VIEWS)/$(FLOW_DESIGN).lef $(foreach corner,slow typ fast,$(ECO_VIEWS)/$(FLOW_DESIGN)_$(corner).lib) $(ECO_VIEWS_COMMITTED)/

# Sign-off of release 1.1 and the own checks on its database, the census
# against release 1.0's included. Utilization is a property of the
# floorplan, which the ECO leaves as release 1.0 fixed it.
ECO_OWN = FINAL_ODB=$(ECO_FLOW_OUT)/6_final.odb SIGNOFF_OUT=build/signoff/zoom_channelizer_1_1 SCAN_DIR=$(ECO_DIR)/scan \
  CHECKS_OUT=$(ECO_DIR)/checks BIST_DIR=$(ECO_DIR)/bist OWN_RTL=$(ECO_SRC)/design.json

eco-signoff: eco-synth eco-final eco-views
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO_OWN) || { echo "$$check failed"; status=1; }; done; \
	$(MAKE) --no-print-directory eco-census || { echo "eco-census failed"; status=1; }; \
	exit $$status

# Release 1.1's views against release 1.0's: the abstract byte for byte, and
# the largest change of each kind of Liberty table
eco-views-compare:
	@if cmp -s $(VIEWS_COMMITTED)/$(FLOW_DESIGN).lef $(ECO_VIEWS_COMMITTED)/$(FLOW_DESIGN).lef; then echo "abstract: identical"; else echo "abstract: differs"; fi
	for corner in slow typ fast; do \
	  echo "$$corner:"; $(PYTHON) scripts/compare_liberty.py $(VIEWS_COMMITTED)/$(FLOW_DESIGN)_$$corner.lib $(ECO_VIEWS_COMMITTED)/$(FLOW_DESIGN)_$$corner.lib || exit 1; \
	done

# The route stage's own checks, each seen to refuse a planted bad input: an
# untouched net without wiring (eco_hold_nets.py), and a routed held copy
# with one held shape more or one cell moved (eco_splice_wires.py). Each bad
# copy must be refused with the message for what was planted. It reads the
# route stage's databases as they stand (make eco-route first), rebuilds
# nothing and writes nothing that a stage reads.
ECO_BAD := $(ECO_DIR)/bad_inputs
ECO_PLANT := scripts/eco_plant_bad.py

.PHONY: eco-bad-inputs
eco-bad-inputs:
	@for db in $(ECO_FLOW_OUT)/6_1_eco_cells.odb $(ECO_SCRATCH)/routed.odb; do \
	  test -f $$db || { echo "eco-bad-inputs: no $$db (make eco-route first)"; exit 1; }; done
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	PLANT_IN=$(ECO_FLOW_OUT)/6_1_eco_cells.odb PLANT_OUT=$(ECO_BAD)/unwired.odb PLANT_KIND=unwired_net \
	  $(OPENROAD_PYTHON) $(ECO_PLANT) > $(ECO_BAD)/plant_unwired.log 2>&1 || { tail -5 $(ECO_BAD)/plant_unwired.log; exit 1; }
	net=$$(sed -n 's/^eco_plant_bad: unwired_net planted on //p' $(ECO_BAD)/plant_unwired.log); test -n "$$net" || exit 1; \
	if ECO_IN=$(ECO_BAD)/unwired.odb ECO_HELD_DEF=$(ECO_BAD)/unwired.def ECO_KEEPOUT=$(ECO_KEEPOUT) \
	  $(OPENROAD_PYTHON) $(ECO_HOLD) > $(ECO_BAD)/hold_unwired.log 2>&1; then echo "eco_hold_nets accepted an unwired net"; exit 1; fi; \
	grep -F "eco_hold_nets: FAIL: untouched net $$net has" $(ECO_BAD)/hold_unwired.log
	for kind in held_shape moved_cell; do \
	  PLANT_IN=$(ECO_SCRATCH)/routed.odb PLANT_OUT=$(ECO_BAD)/$$kind.odb PLANT_KIND=$$kind \
	    $(OPENROAD_PYTHON) $(ECO_PLANT) > $(ECO_BAD)/plant_$$kind.log 2>&1 || { tail -5 $(ECO_BAD)/plant_$$kind.log; exit 1; }; \
	  name=$$(sed -n "s/^eco_plant_bad: $$kind planted on //p" $(ECO_BAD)/plant_$$kind.log); test -n "$$name" || exit 1; \
	  if ECO_IN=$(ECO_FLOW_OUT)/6_1_eco_cells.odb ECO_SCRATCH_DB=$(ECO_BAD)/$$kind.odb ECO_OUT=$(ECO_BAD)/$$kind.spliced.odb \
	    $(OPENROAD_PYTHON) $(ECO_SPLICE) > $(ECO_BAD)/splice_$$kind.log 2>&1; then echo "eco_splice_wires accepted $$kind"; exit 1; fi; \
	  case $$kind in \
	    held_shape) expect="eco_splice_wires: FAIL: the copy's held wiring of $$name is not its wiring in ECO_IN";; \
	    moved_cell) expect="eco_splice_wires: FAIL: $$name differs between the copy and ECO_IN";; \
	  esac; \
	  grep -F "$$expect" $(ECO_BAD)/splice_$$kind.log || { tail -5 $(ECO_BAD)/splice_$$kind.log; exit 1; }; \
	done
	@echo "eco-bad-inputs: 3 planted inputs refused"

# Census of the ECO's final database against release 1.0's: every class of
# object that differs, with its count and names, against the plan of the
# specification's release 1.1 section (eco/release_1_1_census.toml). It reads
# the two final databases as they stand and rebuilds nothing.
ECO_CENSUS := scripts/db_census.py
ECO_CENSUS_PLAN := eco/release_1_1_census.toml
ECO_CENSUS_FINAL ?= $(ECO_FLOW_OUT)/6_final.odb
ECO_CENSUS_OUT := $(ECO_DIR)/census

.PHONY: eco-census eco-census-bad-input
eco-census:
	@for db in $(FLOW_OUT)/6_final.odb $(ECO_CENSUS_FINAL); do \
	  test -f $$db || { echo "eco-census: no $$db (make eco-final first)"; exit 1; }; done
	@mkdir -p $(ECO_CENSUS_OUT)
	CENSUS_START=$(FLOW_OUT)/6_final.odb CENSUS_FINAL=$(ECO_CENSUS_FINAL) CENSUS_PLAN=$(ECO_CENSUS_PLAN) \
	  $(OPENROAD_PYTHON) $(ECO_CENSUS) > $(ECO_CENSUS_OUT)/census.log 2>&1; status=$$?; \
	  grep -E "^(db_census|census)" $(ECO_CENSUS_OUT)/census.log | grep -v "ok (none, not in the plan)"; \
	  grep -q "^db_census: PASS" $(ECO_CENSUS_OUT)/census.log && exit $$status; \
	  grep -q "^db_census: FAIL" $(ECO_CENSUS_OUT)/census.log || tail -5 $(ECO_CENSUS_OUT)/census.log; exit 1

# The census seen to refuse a final database with one change beyond the
# plan: one antenna diode more, on a net that the ECO did not touch
eco-census-bad-input:
	@test -f $(ECO_FLOW_OUT)/6_final.odb || { echo "eco-census-bad-input: no $(ECO_FLOW_OUT)/6_final.odb (make eco-final first)"; exit 1; }
	@mkdir -p $(ECO_CENSUS_OUT)
	PLANT_IN=$(ECO_FLOW_OUT)/6_final.odb PLANT_OUT=$(ECO_CENSUS_OUT)/extra_diode.odb PLANT_KIND=extra_diode \
	  $(OPENROAD_PYTHON) $(ECO_PLANT) > $(ECO_CENSUS_OUT)/plant_extra_diode.log 2>&1 || { tail -5 $(ECO_CENSUS_OUT)/plant_extra_diode.log; exit 1; }
	net=$$(sed -n 's/^eco_plant_bad: extra_diode planted on //p' $(ECO_CENSUS_OUT)/plant_extra_diode.log); test -n "$$net" || exit 1; \
	if CENSUS_START=$(FLOW_OUT)/6_final.odb CENSUS_FINAL=$(ECO_CENSUS_OUT)/extra_diode.odb CENSUS_PLAN=$(ECO_CENSUS_PLAN) \
	  $(OPENROAD_PYTHON) $(ECO_CENSUS) > $(ECO_CENSUS_OUT)/census_extra_diode.log 2>&1; then echo "db_census accepted the extra diode on $$net"; exit 1; fi; \
	grep -F "census nets_changed_not_touched 1 (plan 0) MISS: $$net" $(ECO_CENSUS_OUT)/census_extra_diode.log && \
	grep -E "^census insts_only_final.sg13g2_antennanp " $(ECO_CENSUS_OUT)/census_extra_diode.log && \
	grep "^db_census: FAIL" $(ECO_CENSUS_OUT)/census_extra_diode.log || { tail -5 $(ECO_CENSUS_OUT)/census_extra_diode.log; exit 1; }
	@echo "eco-census-bad-input: the extra diode was refused"
