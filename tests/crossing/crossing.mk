# Gate-level sweep of each reset across the register crossing's decision edges
#   make crossing-sweep RTL=rtl
# RTL is a folder of sources with the top and the crossing's modules, such as
# rtl/ of another checkout. The run fails on any broken rule.

RTL ?= rtl
CROSSING_DIR ?= build/crossing

.PHONY: crossing-sweep

crossing-sweep:
	$(PYTHON) tests/crossing/crossing_sweep.py $(RTL) --out $(CROSSING_DIR)
