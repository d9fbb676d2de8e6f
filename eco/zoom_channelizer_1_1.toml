include = "signoff/zoom_channelizer.limits.toml"
name = "zoom_channelizer_1_1"
design = "$eco/src/design.json"
patience = 4

# Release 1.1: the ECO on release 1.0's routed database. make eco-source
# writes the patched copy of the RTL and bench, make eco-synth synthesizes it
# with the frozen script, and the ECO stages write their databases beside it.
[vars]
eco = "build/release_1_1"
flow = "build/release_1_1/zoom_channelizer"

[files]
synth = "$eco/synth/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
# The kit's own views: the flow platform's copies give A_DOUT a max_capacitance a thousand times too small
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# The kit's own views: the flow platform's copies give A_DOUT a max_capacitance a thousand times too small
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# scan ports in functional mode, where only the tester reads scan_out
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

# scan shift at 25 MHz: the tester's budget is a quarter of the period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# functional ports keep their functional budgets while shifting
[[timing.port]]
name = "ddc_*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the flow after placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite lets a slave ignore the burst and protection signals"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and the slave answers IDLE and BUSY alike with a zero-wait OKAY"

# Crossings between clk_sample and clk_fabric
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "cross_run", "u_sample_control.sticky_overflow", "u_sample_control.sticky_drop", "u_sample_control.sticky_bist_done"]
reason = "the register handshake's request and acknowledge, CTRL.RUN and the sticky status bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["held_address", "held_data", "held_write", "held_run"]
reason = "held by the fabric side from the request's rise until the acknowledge falls; the sample side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata", "access_error"]
reason = "held by the sample side while the acknowledge is high; the fabric side loads them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizers of each domain"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sample.stage1", "u_fabric_reset_sample.stage2"]
modes = ["func"]
reason = "released into the sample domain through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
modes = ["func"]
reason = "the AHB-Lite bus reset, released synchronously to clk_fabric by the system, clears the fabric registers directly; its paths keep the 7.5 ns bound"

# The kit's extra rules take over an hour on this die; a release of over
# 10,000 cells leaves them out too
[decks]
extra_rules = false

# The ECO keeps release 1.0's ports, pins, outline and every start cell in
# its place, and its tree's cells, places and sinks apart from the four new
# registers that the tree now clocks
[frozen]
start = "build/zoom_channelizer/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_output_fifo.peak_occupied*", "fifo_peak*"]
reason = "the four peak registers are new sinks of three clk_sample leaves, by the plan of the specification's release 1.1 section"

# The plan of the specification's release 1.1 section: 29 cells added, none
# resized, moved or removed, and only the 66 nets that the change touches
# routed again
[[goal]]
figure = "cells_added"
max = 29

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 66

# hand-off views: make eco-views builds them from the ECO's final database,
# and make eco-views-commit copies the abstract and the timing models into
# views/release_1_1/
[[rebuilt]]
built = "build/release_1_1/views/zoom_channelizer.lef"
committed = "views/release_1_1/zoom_channelizer.lef"

[[rebuilt]]
built = "build/release_1_1/views/zoom_channelizer_slow.lib"
committed = "views/release_1_1/zoom_channelizer_slow.lib"

[[rebuilt]]
built = "build/release_1_1/views/zoom_channelizer_typ.lib"
committed = "views/release_1_1/zoom_channelizer_typ.lib"

[[rebuilt]]
built = "build/release_1_1/views/zoom_channelizer_fast.lib"
committed = "views/release_1_1/zoom_channelizer_fast.lib"
