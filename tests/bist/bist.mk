# SRAM BIST on the final netlist
#   make bist-sim NETLIST=build/scan/zoom_channelizer_6_final.v
#   make bist-sim-fault NETLIST=build/scan/zoom_channelizer_6_final.v
# The fault run plants a stuck cell (wrapper instance, word, bit, value) in
# a copy of the kit's SRAM core model and passes only when BIST_RESULT holds
# exactly that macro's bit.

BIST_DIR ?= build/bist
BIST_FAULT ?= u_ctx5:167:41:1

.PHONY: bist-sim bist-sim-fault

bist-sim:
	@test -n "$(NETLIST)" || { echo "bist-sim needs NETLIST=<gate-level Verilog>"; exit 1; }
	$(PYTHON) scripts/bist_sim.py $(NETLIST) --out $(BIST_DIR)/clean

bist-sim-fault:
	@test -n "$(NETLIST)" || { echo "bist-sim-fault needs NETLIST=<gate-level Verilog>"; exit 1; }
	$(PYTHON) scripts/bist_sim.py $(NETLIST) --out $(BIST_DIR)/fault --stuck $(BIST_FAULT)
