# Scan shift and reset simulations in Icarus, outside sign-off
#   make scan-netlist ODB=build/zoom_channelizer/6_final.odb
#   make scan-sim NETLIST=build/scan/zoom_channelizer_6_final.v
#   make reset-x-sim NETLIST=rtl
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
