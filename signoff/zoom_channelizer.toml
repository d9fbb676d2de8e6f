include = "signoff/zoom_channelizer.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder; an experiment names its own with -D flow=FOLDER
[vars]
flow = "build/zoom_channelizer"

[files]
synth = "$flow/1_synth.v"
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

# the AHB-Lite bus reset is released synchronously to clk_fabric and has
# an AHB input's budget in both modes
[[timing.port]]
name = "rst_fabric_n"
modes = ["func", "shift"]
input_ns = [0.0, 9.0]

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
reason = "asserted asynchronously and released through the reset synchronizer of each domain; in the fabric domain a two-flop synchronizer follows, so that the level clears no fabric register asynchronously"

[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
modes = ["func"]
reason = "the AHB-Lite bus reset, released synchronously to clk_fabric by the system, clears fabric registers only and is timed like an AHB input"

# The kit's extra rules take over an hour on this die; a release of over
# 10,000 cells leaves them out too
[decks]
extra_rules = false
# TopMetal2 space beside wide lines (TM2.bR of the kit's layout rules), which
# the kit's deck as run by sign-off does not report on this die
own = ["rules/tm2_wide_space.drc"]

# hand-off views: make views builds them from the final database, and make
# views-commit copies the abstract and the timing models into views/
[[rebuilt]]
built = "build/views/zoom_channelizer.lef"
committed = "views/zoom_channelizer.lef"

[[rebuilt]]
built = "build/views/zoom_channelizer_slow.lib"
committed = "views/zoom_channelizer_slow.lib"

[[rebuilt]]
built = "build/views/zoom_channelizer_typ.lib"
committed = "views/zoom_channelizer_typ.lib"

[[rebuilt]]
built = "build/views/zoom_channelizer_fast.lib"
committed = "views/zoom_channelizer_fast.lib"
