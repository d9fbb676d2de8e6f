# Targets that sign-off does not measure as the specification defines them:
# clock tree insertion, skew and macro lead, supply current density, and the
# outline's utilization and aspect. Each prints its figure, limit and verdict.

CHECKS_OUT ?= build/checks
PYTHON ?= python3
CHECKS_THREADS ?= 4
CHECKS_OPENROAD = openroad -no_init -exit -threads $(CHECKS_THREADS)
CHECKS_STDIN_OPENROAD = openroad -no_init -no_splash -threads $(CHECKS_THREADS)

.PHONY: clock-check current-density utilization-check clock-check-bad current-density-bad utilization-check-bad
.PHONY: power-report power-report-bad

# Clock tree at the slow corner, from a routed or clock-tree database
clock-check: ODB ?= build/zoom_channelizer/6_final.odb
clock-check: SPEF ?=
clock-check:
	CLOCK_ODB=$(ODB) CLOCK_SPEF=$(SPEF) $(CHECKS_OPENROAD) scripts/clock_tree_report.tcl

# Supply current density from sign-off's drop analysis, at 1.25 times its load
current-density: IR_DIR ?= build/signoff/zoom_channelizer/ir
current-density: ODB ?= build/zoom_channelizer/6_final.odb
current-density: SCALE ?= 1.25
current-density:
	$(PYTHON) scripts/current_density.py --ir-dir $(IR_DIR) --odb $(ODB) --scale $(SCALE) --threads $(CHECKS_THREADS)

# Drop, current density and tap currents at 1.25 times the workload's power,
# from a sign-off run that holds the power and ir checks
power-report: RUN ?= build/signoff/zoom_channelizer
power-report: ODB ?= build/zoom_channelizer/6_final.odb
power-report: SCALE ?= 1.25
power-report:
	$(PYTHON) scripts/power_report.py --run $(RUN) --odb $(ODB) --scale $(SCALE) --out $(CHECKS_OUT)/power --threads $(CHECKS_THREADS)

# Utilization and aspect of the outline
utilization-check: ODB ?= build/zoom_channelizer/2_floorplan.odb
utilization-check:
	UTILIZATION_ODB=$(ODB) $(CHECKS_OPENROAD) scripts/check_utilization.tcl

# The kit's antenna deck made stricter (no driver counts as protection), on
# one GDS: a probe beside sign-off's antenna check, not part of make signoff.
# It takes about half an hour on this die at two threads.
.PHONY: antenna-strict
antenna-strict: GDS ?= build/zoom_channelizer/final.gds
antenna-strict: OUT ?= $(CHECKS_OUT)/antenna_strict
antenna-strict:
	$(PYTHON) scripts/antenna_strict.py --gds $(GDS) --top zoom_channelizer --out $(OUT) --threads 2

# TopMetal2 space beside wide lines (rule TM2.bR), by the project's deck that
# sign-off also runs through [decks] own, on one GDS in a minute or so.
.PHONY: tm2-wide-space tm2-wide-space-bad tm2-kit-probe
tm2-wide-space: GDS ?= build/zoom_channelizer/final.gds
tm2-wide-space:
	$(PYTHON) scripts/layout_drc.py --gds $(GDS) --top zoom_channelizer --out $(CHECKS_OUT)/tm2_wide_space \
	  --deck rules/tm2_wide_space.drc --expect TM2.bR

# Bad inputs
# Each check must fail on a broken copy of its input. The clock tree gets the
# schedule SRAM's clock pins moved onto the root net, the drop analysis a
# garbled line and, separately, its first loaded TopMetal2 segment at 1 A,
# and the floorplan a core cut to 80% of its height.
clock-check-bad: ODB ?= build/zoom_channelizer/4_cts.odb
clock-check-bad:
	@mkdir -p $(CHECKS_OUT)
	printf '%s\n' 'read_db $(ODB)' 'set block [ord::get_db_block]' 'set root [[$$block findBTerm clk_sample] getNet]' \
	  'foreach pin {A_CLK A_BIST_CLK} { set iterm [[$$block findInst u_schedule.u_macro] findITerm $$pin]; $$iterm disconnect; $$iterm connect $$root }' \
	  'write_db $(CHECKS_OUT)/clock_bad.odb' 'exit' | $(CHECKS_STDIN_OPENROAD) > $(CHECKS_OUT)/clock_bad_make.log 2>&1
	CLOCK_ODB=$(CHECKS_OUT)/clock_bad.odb $(CHECKS_OPENROAD) scripts/clock_tree_report.tcl > $(CHECKS_OUT)/clock_bad.log 2>&1; \
	status=$$?; grep -E "PASS|FAIL" $(CHECKS_OUT)/clock_bad.log; \
	if [ $$status -eq 0 ]; then echo "clock_tree_report passed a broken tree"; exit 1; fi; \
	grep -q "SRAM clock lead on the register mean .* FAIL" $(CHECKS_OUT)/clock_bad.log

current-density-bad: IR_DIR ?= build/signoff/zoom_channelizer/ir
current-density-bad: ODB ?= build/zoom_channelizer/6_final.odb
current-density-bad:
	@mkdir -p $(CHECKS_OUT)/density_garbled $(CHECKS_OUT)/density_hot
	sed '5s/,[^,]*$$/,x/' $(IR_DIR)/VDD.current.csv > $(CHECKS_OUT)/density_garbled/VDD.current.csv
	cp $(IR_DIR)/VSS.current.csv $(CHECKS_OUT)/density_garbled/
	$(PYTHON) scripts/current_density.py --ir-dir $(CHECKS_OUT)/density_garbled --odb $(ODB) > $(CHECKS_OUT)/density_garbled.log 2>&1; \
	status=$$?; cat $(CHECKS_OUT)/density_garbled.log; \
	if [ $$status -eq 0 ]; then echo "current_density passed a garbled file"; exit 1; fi; \
	grep -q "unparsed line" $(CHECKS_OUT)/density_garbled.log
	awk -F, -v OFS=, 'NR == 1 || $$1 != "TopMetal2" || $$7 + 0 == 0 || done { print; next } { $$7 = 1.0; done = 1; print }' \
	  $(IR_DIR)/VDD.current.csv > $(CHECKS_OUT)/density_hot/VDD.current.csv
	cp $(IR_DIR)/VSS.current.csv $(CHECKS_OUT)/density_hot/
	$(PYTHON) scripts/current_density.py --ir-dir $(CHECKS_OUT)/density_hot --odb $(ODB) > $(CHECKS_OUT)/density_hot.log 2>&1; \
	status=$$?; grep -E "^TopMetal2|^overall|current_density:" $(CHECKS_OUT)/density_hot.log; \
	if [ $$status -eq 0 ]; then echo "current_density passed a TopMetal2 segment at 1 A"; exit 1; fi; \
	grep -q "^TopMetal2 .* FAIL" $(CHECKS_OUT)/density_hot.log

utilization-check-bad: ODB ?= build/zoom_channelizer/2_floorplan.odb
utilization-check-bad:
	@mkdir -p $(CHECKS_OUT)
	printf '%s\n' 'read_db $(ODB)' 'set block [ord::get_db_block]' 'set core [$$block getCoreArea]' \
	  '$$block setCoreArea [odb::new_Rect [$$core xMin] [$$core yMin] [$$core xMax] [expr {[$$core yMin] + 4 * [$$core dy] / 5}]]' \
	  'write_db $(CHECKS_OUT)/utilization_bad.odb' 'exit' | $(CHECKS_STDIN_OPENROAD) > $(CHECKS_OUT)/utilization_bad_make.log 2>&1
	UTILIZATION_ODB=$(CHECKS_OUT)/utilization_bad.odb $(CHECKS_OPENROAD) scripts/check_utilization.tcl > $(CHECKS_OUT)/utilization_bad.log 2>&1; \
	status=$$?; grep -E "PASS|FAIL" $(CHECKS_OUT)/utilization_bad.log; \
	if [ $$status -eq 0 ]; then echo "check_utilization passed a shrunken core"; exit 1; fi; \
	grep -q "^utilization .* FAIL" $(CHECKS_OUT)/utilization_bad.log && grep -q "^core aspect .* FAIL" $(CHECKS_OUT)/utilization_bad.log

# The drop report gets copies of the run with one file broken each: VSS
# voltages missing, a garbled VDD voltage, a VDD source moved off the ring,
# a VDD point 30 mV low (its log's worst drop to match) and the first loaded
# TopMetal2 segment at 1 A. The copies link the run's other files, so each
# broken file replaces its link before it is written.
POWER_BAD = $(CHECKS_OUT)/power_bad
power_copy = rm -rf $(POWER_BAD)/$(1) && mkdir -p $(POWER_BAD)/$(1)/ir $(POWER_BAD)/$(1)/power && \
  ln -s $(abspath $(RUN))/report.json $(POWER_BAD)/$(1)/report.json && \
  for file in $(abspath $(RUN))/power/*.tsv $(abspath $(RUN))/power/*.lib; do ln -s $$file $(POWER_BAD)/$(1)/power/; done && \
  for file in $(abspath $(RUN))/ir/*.csv $(abspath $(RUN))/ir/*.log; do ln -s $$file $(POWER_BAD)/$(1)/ir/; done
power_bad_run = $(PYTHON) scripts/power_report.py --run $(POWER_BAD)/$(1) --odb $(ODB) --limits $(2) --out $(POWER_BAD)/$(1)/maps \
  --threads $(CHECKS_THREADS) > $(POWER_BAD)/$(1).log 2>&1; status=$$?; grep -E "$(3)" $(POWER_BAD)/$(1).log; \
  if [ $$status -eq 0 ]; then echo "power_report passed $(4)"; exit 1; fi; grep -qE "$(3)" $(POWER_BAD)/$(1).log

power-report-bad: RUN ?= build/signoff/zoom_channelizer
power-report-bad: ODB ?= build/zoom_channelizer/6_final.odb
power-report-bad: LIMITS ?= signoff/zoom_channelizer.limits.toml
power-report-bad:
	$(call power_copy,missing)
	rm $(POWER_BAD)/missing/ir/VSS.voltage.csv
	$(call power_bad_run,missing,$(LIMITS),^FAIL: no file .*VSS.voltage.csv,a missing voltage file)
	$(call power_copy,garbled)
	rm $(POWER_BAD)/garbled/ir/VDD.voltage.csv
	sed '5s/,[^,]*$$/,x/' $(RUN)/ir/VDD.voltage.csv > $(POWER_BAD)/garbled/ir/VDD.voltage.csv
	$(call power_bad_run,garbled,$(LIMITS),unparsed line,a garbled voltage file)
	$(call power_copy,off_ring)
	sed '/^sources.VDD/s/\["TopMetal2", 400.48, 7.74\]/["TopMetal2", 400.48, 40.0]/' $(LIMITS) > $(POWER_BAD)/off_ring.toml
	grep -q '400.48, 40.0' $(POWER_BAD)/off_ring.toml
	$(call power_bad_run,off_ring,$(POWER_BAD)/off_ring.toml,^FAIL: VDD source .* misses the VDD ring,a source off the ring)
	$(call power_copy,low_point)
	rm $(POWER_BAD)/low_point/ir/VDD.voltage.csv $(POWER_BAD)/low_point/ir/VDD.log
	awk -F, -v OFS=, 'NR == 5 { $$6 = 1.17 } { print }' $(RUN)/ir/VDD.voltage.csv > $(POWER_BAD)/low_point/ir/VDD.voltage.csv
	sed 's/^Worstcase IR drop: .*/Worstcase IR drop: 3.00e-02 V/' $(RUN)/ir/VDD.log > $(POWER_BAD)/low_point/ir/VDD.log
	$(call power_bad_run,low_point,$(LIMITS),^VDD .* FAIL,a drop over the limit)
	$(call power_copy,hot)
	rm $(POWER_BAD)/hot/ir/VDD.current.csv
	awk -F, -v OFS=, 'NR == 1 || $$1 != "TopMetal2" || $$7 + 0 == 0 || done { print; next } { $$7 = 1.0; done = 1; print }' \
	  $(RUN)/ir/VDD.current.csv > $(POWER_BAD)/hot/ir/VDD.current.csv
	$(call power_bad_run,hot,$(LIMITS),^TopMetal2 .* FAIL,a TopMetal2 segment at 1 A)

# The deck on the written case of tests/cases/kit_drc must show exactly one
# TM2.bR marker, at the pair of 10 um lines 3 um apart.
tm2-wide-space-bad:
	@mkdir -p $(CHECKS_OUT)/tm2_case
	$(PYTHON) tests/cases/kit_drc/make_case.py $(CHECKS_OUT)/tm2_case/case.gds
	$(PYTHON) scripts/layout_drc.py --gds $(CHECKS_OUT)/tm2_case/case.gds --top kit_drc_case --out $(CHECKS_OUT)/tm2_case/own \
	  --deck rules/tm2_wide_space.drc --expect-markers TM2.bR=1

# A probe, not a check of the design: the kit's own topmetal2 table on the
# same case, which in KLayout 0.30.8 reports no TM2.bR marker. It fails once
# the kit's deck reports the rule, so that the note in the deck is revisited.
tm2-kit-probe:
	@mkdir -p $(CHECKS_OUT)/tm2_case
	$(PYTHON) tests/cases/kit_drc/make_case.py $(CHECKS_OUT)/tm2_case/case.gds
	$(PYTHON) scripts/layout_drc.py --gds $(CHECKS_OUT)/tm2_case/case.gds --top kit_drc_case --out $(CHECKS_OUT)/tm2_case/kit \
	  --kit-table topmetal2 --threads 1 --expect TM2.bR --expect-markers TM2.bR=0
