# Scan shift and reset simulations in Icarus, outside sign-off
#   make scan-netlist ODB=build/zoom_channelizer/6_final.odb
#   make scan-sim NETLIST=build/scan/zoom_channelizer_6_final.v
#   make reset-x-sim NETLIST=rtl
#   make scan-sim-sdf NETLIST=build/scan/zoom_channelizer_6_final.v CORNER=slow
# NETLIST for reset-x-sim is rtl (the sources of design.json), another
# design.json, or a gate-level netlist.

PYTHON ?= python3
SCAN_DIR := build/scan
SCAN_FILLERS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
SCAN_NETLIST = $(SCAN_DIR)/$(notdir $(patsubst %/,%,$(dir $(ODB))))_$(basename $(notdir $(ODB))).v

.PHONY: scan-netlist scan-sim reset-x-sim

# Netlist of a placed or routed database, without fillers
scan-netlist:
	@test -n "$(ODB)" || { echo "scan-netlist needs ODB=<database>"; exit 1; }
	mkdir -p $(SCAN_DIR)
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' "$(ODB)" "$(SCAN_FILLERS)" "$(SCAN_NETLIST)" \
	  > $(SCAN_DIR)/write_netlist.tcl
	openroad -no_init -exit -threads 4 $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/write_netlist.log; exit 1; }
	@echo "wrote $(SCAN_NETLIST)"

scan-sim:
	@test -n "$(NETLIST)" || { echo "scan-sim needs NETLIST=<gate-level Verilog>"; exit 1; }
	$(PYTHON) scripts/scan_shift_sim.py $(NETLIST)

reset-x-sim:
	@test -n "$(NETLIST)" || { echo "reset-x-sim needs NETLIST=rtl or NETLIST=<gate-level Verilog>"; exit 1; }
	$(PYTHON) scripts/reset_x_sim.py $(NETLIST)

# Bad inputs
# The scan simulation must fail on a netlist with one chain cut (the first
# scan flop's scan input tied low), and the reset simulation on a netlist
# whose out_valid register has lost its reset (its RESET_B tied high).
.PHONY: scan-sim-bad reset-x-sim-bad
scan-sim-bad:
	@test -n "$(NETLIST)" || { echo "scan-sim-bad needs NETLIST=<gate-level Verilog>"; exit 1; }
	mkdir -p $(SCAN_DIR)
	awk '!done && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1 } { print }' $(NETLIST) > $(SCAN_DIR)/scan_cut.v
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_DIR)/scan_cut.v > $(SCAN_DIR)/scan_cut.log 2>&1; \
	status=$$?; tail -3 $(SCAN_DIR)/scan_cut.log; \
	if [ $$status -eq 0 ]; then echo "scan_shift_sim passed a cut chain"; exit 1; fi; \
	grep -q "FAIL" $(SCAN_DIR)/scan_cut.log

reset-x-sim-bad:
	@test -n "$(NETLIST)" || { echo "reset-x-sim-bad needs NETLIST=<gate-level Verilog>"; exit 1; }
	mkdir -p $(SCAN_DIR)
	awk '/sg13g2_sdfrbpq_[0-9] .out_valid\$$_DFF_PN0_/ { inside = 1 } inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0 } { print }' $(NETLIST) > $(SCAN_DIR)/reset_lost.v
	cmp -s $(NETLIST) $(SCAN_DIR)/reset_lost.v && { echo "no out_valid register found to break"; exit 1; } || true
	$(PYTHON) scripts/reset_x_sim.py $(SCAN_DIR)/reset_lost.v > $(SCAN_DIR)/reset_lost.log 2>&1; \
	status=$$?; grep -E "out_valid|passed" $(SCAN_DIR)/reset_lost.log; \
	if [ $$status -eq 0 ]; then echo "reset_x_sim passed a register without reset"; exit 1; fi; \
	grep -q "out_valid: FAIL" $(SCAN_DIR)/reset_lost.log

# Scan shift with SDF
# OpenSTA writes the SDF from the netlist, the corner's Liberty and sign-off's
# extracted SPEF, which must come from the same database as the netlist.
# Both domains shift at 25 MHz. The kit's fast SRAM views are characterized
# at -55 C and its fast cells at -40 C, the nearest pair the kit has.
CORNER ?= slow
PARASITICS ?= build/signoff/zoom_channelizer/parasitics
SCAN_SDF_DIR ?= $(SCAN_DIR)/sdf
SDF_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SDF_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SDF_CELL_CORNER_slow := slow_1p08V_125C
SDF_SRAM_CORNER_slow := slow_1p08V_125C
SDF_CELL_CORNER_fast := fast_1p32V_m40C
SDF_SRAM_CORNER_fast := fast_1p32V_m55C
SDF_CELL_CORNER = $(SDF_CELL_CORNER_$(CORNER))
SDF_SRAM_CORNER = $(SDF_SRAM_CORNER_$(CORNER))
SDF_FILE = $(SCAN_SDF_DIR)/$(CORNER).sdf

.PHONY: scan-sdf scan-sim-sdf scan-sim-sdf-bad

scan-sdf:
	@test -n "$(NETLIST)" || { echo "scan-sdf needs NETLIST=<gate-level Verilog>"; exit 1; }
	@test -n "$(SDF_CELL_CORNER)" || { echo "CORNER must be slow or fast"; exit 1; }
	@test -f $(PARASITICS)/$(SDF_CELL_CORNER).spef || { echo "no $(PARASITICS)/$(SDF_CELL_CORNER).spef"; exit 1; }
	mkdir -p $(SCAN_SDF_DIR)
	SDF_NETLIST=$(NETLIST) SDF_SPEF=$(PARASITICS)/$(SDF_CELL_CORNER).spef SDF_OUT=$(SDF_FILE) \
	SDF_LIBERTY="$(SDF_CELL_LIB)/sg13g2_stdcell_$(SDF_CELL_CORNER).lib \
	  $(SDF_SRAM_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_$(SDF_SRAM_CORNER).lib \
	  $(SDF_SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_$(SDF_SRAM_CORNER).lib" \
	  sta -no_splash -threads 1 -exit tests/scan/write_sdf.tcl > $(SCAN_SDF_DIR)/$(CORNER)_sdf.log 2>&1 \
	  || { tail -5 $(SCAN_SDF_DIR)/$(CORNER)_sdf.log; exit 1; }
	@! grep -i -m5 "warning\|error" $(SCAN_SDF_DIR)/$(CORNER)_sdf.log || { echo "SDF not clean"; exit 1; }
	@grep "unannotated drivers" $(SCAN_SDF_DIR)/$(CORNER)_sdf.log
	@echo "wrote $(SDF_FILE)"

scan-sim-sdf: scan-sdf
	$(PYTHON) scripts/scan_shift_sim.py $(NETLIST) --sdf $(SDF_FILE) --periods-ns 40 40 --out $(SCAN_SDF_DIR)/$(CORNER)

# Bad input: one scan-data net made 50 ns late, more than a shift period, so
# that chain must fail in simulation while it still traces.
scan-sim-sdf-bad: scan-sdf
	awk '!done && /INTERCONNECT .*\.SCD / { gsub(/\([0-9.:]+\)/, "(50.0:50.0:50.0)"); print "late:", $$0 > "/dev/stderr"; done = 1 } { print }' \
	  $(SDF_FILE) > $(SCAN_SDF_DIR)/$(CORNER)_late.sdf
	$(PYTHON) scripts/scan_shift_sim.py $(NETLIST) --sdf $(SCAN_SDF_DIR)/$(CORNER)_late.sdf --periods-ns 40 40 \
	  --out $(SCAN_SDF_DIR)/$(CORNER)_late > $(SCAN_SDF_DIR)/$(CORNER)_late.log 2>&1; \
	status=$$?; grep "FAIL\|passed" $(SCAN_SDF_DIR)/$(CORNER)_late.log; \
	if [ $$status -eq 0 ]; then echo "scan_shift_sim passed a late scan-data net"; exit 1; fi; \
	grep -q -E "^chain [0-7] on clk_(sample|fabric): FAIL, [0-9]+ flops" $(SCAN_SDF_DIR)/$(CORNER)_late.log
