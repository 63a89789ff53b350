# Karst-DLY sign-off configuration, release 3.0 (120 MHz)
include = "signoff/karst_dly_120.limits.toml"
design = "design.json"

# The build folder, which a trial run may point elsewhere with -D build=...
[vars]
build = "build/karst_dly"

[files]
synth = "$build/synth/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The approved views that the flow builds from the kit
[platform]
lef = ["$build/kit/sg13g2_tech.lef", "$build/kit/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Over 10,000 cells the kit's main rules run without its extra ones, as at a release, to keep a whole run
# within the hour
[decks]
extra_rules = false

# The store banks run on a model that adds the two-cycle access spacing to the kit's memory behaviour
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["sim/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"]

# The corner buffers run on a model that adds the specification's enable rule to the kit's memory behaviour
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["sim/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/karst_dly_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/karst_dly_shift.sdc"]

# Every port: a 4x buffer drives the inputs and clocks, as the chip's own repeaters do, and each output sees
# 10 fF, the pin of that repeater and a short wire
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The ready flag returns to the scan sequencer over the same route as the descriptor, so it gets its 5.0 ns
[[timing.port]]
name = "seq_desc_ready"
modes = ["func"]
output_ns = [0.0, 5.0]

# Scan ports carry nothing in func, and take the descriptor's 5.0 ns so that no path stays open
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The chip's test controller shifts at 20 MHz and launches and captures in 40% of the 50 ns period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan flip-flops, chains and the test enables of inferred clock gates are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after global placement"

# The delay bus carries element indices in steps of four, so the two low bits never change
[[allow]]
what = "constant_output"
names = ["dly_index[0]", "dly_index[1]"]
reason = "dly_index is 4 t in read cycle t, as the specification's delay bus section states, so bits 1 and 0 are always low"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "seq_desc_data[15]", "seq_desc_data[31]"]
reason = "a transfer is decoded on ahb_htrans[1] alone, NONSEQ and SEQ alike, and bit 15 of the x and y positions of a line descriptor is ignored, as the interface and the specification's positions section state"

# Resets are asserted asynchronously and released through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through a two-stage synchronizer on each clock"

# In shift, test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "the tester holds the resets steady through the shift, and test_mode lets them reach the flip-flops directly"

# Fabric levels into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_ahb_slave.flush"]
reason = "held request and flush levels, each through sync_bit in table_ctrl"

# Core levels into the fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_table_ctrl.ack", "u_table_ctrl.flush_ack", "u_table_ctrl.core_in_reset", "u_table_ctrl.core_idle"]
reason = "acknowledge, flush acknowledge, core-in-reset and core-idle levels, each through sync_bit in ahb_slave"

# Request payload, held while the request level is high
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_write", "u_ahb_slave.req_addr", "u_ahb_slave.req_wdata"]
reason = "held from the request until the synchronized acknowledge, and read only once the request has been synchronized"

# Answer, held while the acknowledge level is high
[[crossing]]
scheme = "qualified"
from = ["u_table_ctrl.ans_refused", "u_table_ctrl.ans_rdata"]
reason = "written before the acknowledge toggles, and read only once the acknowledge has been synchronized"

# Released hand-off views, written by make views from the routed layout
[[rebuilt]]
committed = "views/karst_dly.lef"
built = "$build/views/karst_dly.lef"

[[rebuilt]]
committed = "views/karst_dly_*.lib"
built = "$build/views/karst_dly_*.lib"

# Hold slack over every mode and corner, at least 0.045 ns, the worst of release 1.1 at the fast corner to the
# picosecond
[[goal]]
figure = "hold_slack_ns"
min = 0.045

# Power over the workload, recorded without a bound
[[goal]]
figure = "power_mw"
