# ============================================================================
# nsv-eco1.toml : sign-off configuration of the release 1.2 ECO
# ============================================================================

include = ["signoff/nsv.limits.toml", "signoff/nsv-eco1.frozen.toml"]
name    = "nsv-eco1"
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/nsv.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/nsv_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/nsv_shift.sdc"]

# Ports that the locked budgets leave out
# Scan ports carry the output stream's budget in functional mode.
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.52]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.52]
load_ff   = 5

[[timing.port]]
name      = "*rst_n"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"

# Shift mode runs every port at 100 MHz, with the ring's budget.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Macros with the project's own simulation models
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset input is asynchronous to both clocks and enters through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request*", "u_ring.acknowledge*", "u_ring.core_in_reset*"]
reason = "four-phase request and acknowledge of the ring handshake, and the core reset state seen by the ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held*", "u_ring.register_value_core*"]
reason = "access address, write data and read data are held while the request or acknowledge is high"

# Reserved input
[[allow]]
what   = "unread_input"
names  = ["load_tuser[1]"]
reason = "reserved by the interface and ignored; the port stays so that the load stream keeps its two user bits"

# Scan added in layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; functional mode holds scan_en low"



# ============================================================================
# ECO on the routed release 1.1 block
# ============================================================================
# The frozen table is generated from the two routed DEFs (make eco-frozen),
# since it names every cell that the ECO removed.

# The bounds below were set from the edit list before the first routed run.
# The patch copies 1,234 gates and 95 registers (1,329 cells); timing repair
# on placement estimates added about 150 buffers to them, so cells_added
# allows about a quarter more. Every start cell is fixed while the ECO
# places and repairs, so none may move. The nets whose pins change are the
# 1,329 new nets, the 690 start nets that the copied cones read, the nets
# left by the 183 replaced register inputs and the swept gates, and the
# clock, scan and repair nets, about 2,900, so nets_rerouted allows 3,600.
[[goal]]
figure = "cells_added"
max    = 1700

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3600

# ============================================================================
# Planted faults of the project's own checks on the release 1.2 build
# ============================================================================
# The same faults as for release 1.1, planted in the ECO's routed DEF and
# netlist, its chain record, its hand-off views and the patched copy of the
# sources. Each check runs on the ECO build as make signoff runs it, and
# reads its inputs as they are (make -o), since a copy of the project holds
# only the files listed under needs and not the ECO's database.

# Floorplan check
[[fault]]
name    = "floorplan_macro_in_keepout"
build   = "python3 tests/faults/damage.py macro-in-keepout build/eco/flow/final.def build/eco/flow/final.def"
command = "make -o build/eco/flow/final.def -o build/eco/flow/final.v -o build/eco/flow/scan_chains.tsv check-floorplan FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth CHECK_DEF=build/eco/flow/final.def"
says    = "lies in the northeast corner"
needs   = ["build/eco/flow/final.def", "build/eco/flow/scan_chains.tsv", "build/eco/synth/nsv.v"]
release = true

[[fault]]
name    = "floorplan_pin_on_south_edge"
build   = "python3 tests/faults/damage.py pin-on-south build/eco/flow/final.def build/eco/flow/final.def"
command = "make -o build/eco/flow/final.def -o build/eco/flow/final.v -o build/eco/flow/scan_chains.tsv check-floorplan FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth CHECK_DEF=build/eco/flow/final.def"
says    = "gate_tdata[0] is on the south edge"
needs   = ["build/eco/flow/final.def", "build/eco/flow/scan_chains.tsv", "build/eco/synth/nsv.v"]
release = true

[[fault]]
name    = "floorplan_area_grown"
build   = "python3 tests/faults/damage.py grown-netlist build/eco/synth/nsv.v build/eco/synth/nsv.v"
command = "make -o build/eco/flow/final.def -o build/eco/flow/final.v -o build/eco/flow/scan_chains.tsv check-floorplan FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth CHECK_DEF=build/eco/flow/final.def"
says    = "MISS outline: starting utilization"
needs   = ["build/eco/flow/final.def", "build/eco/flow/scan_chains.tsv", "build/eco/synth/nsv.v"]
release = true

# Scan shift, through the chains with the ECO's segments
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/damage.py cut-chain build/eco/flow/final.v build/eco/flow/final.v --chains build/eco/flow/scan_chains.tsv"
command = "make -o build/eco/flow/final.def -o build/eco/flow/final.v -o build/eco/flow/scan_chains.tsv scan-shift FLOW_DIR=build/eco/flow SCAN_NETLIST=build/eco/flow/final.v SCAN_DIR=build/eco/scan"
says    = "comes from"
needs   = ["build/eco/flow/final.v", "build/eco/flow/scan_chains.tsv"]
release = true

[[fault]]
name    = "scan_chain_reordered"
build   = "python3 tests/faults/damage.py reordered-record build/eco/flow/scan_chains.tsv build/eco/flow/scan_chains.tsv"
command = "make -o build/eco/flow/final.def -o build/eco/flow/final.v -o build/eco/flow/scan_chains.tsv scan-shift FLOW_DIR=build/eco/flow SCAN_NETLIST=build/eco/flow/final.v SCAN_DIR=build/eco/scan"
says    = "comes from"
needs   = ["build/eco/flow/final.v", "build/eco/flow/scan_chains.tsv"]
release = true

# Four-state reset check of the patched copy. The copy under build/eco/src
# is damaged in place, because make would apply the patches again to a
# damaged checkout.
[[fault]]
name    = "reset_next_valid_unreset"
build   = "perl -0pi -e 's/      next_valid <= 1.b0;\\n//' build/eco/src/rtl/nsv_stream_out.sv"
command = "make reset-xcheck DESIGN_JSON=build/eco/design.json RESET_DIR=build/eco/reset"
says    = "solution sideband unknown"
needs   = ["build/eco/design.json", "build/eco/src/rtl/nsv_stream_out.sv"]

[[fault]]
name    = "reset_step_state_unreset"
build   = "perl -0pi -e 's/      state         <= STEP_IDLE;\\n//' build/eco/src/rtl/nsv_sequencer.sv"
command = "make reset-xcheck DESIGN_JSON=build/eco/design.json RESET_DIR=build/eco/reset"
says    = "step sent 0 solution beats"
needs   = ["build/eco/design.json", "build/eco/src/rtl/nsv_sequencer.sv"]

# Register fanout
[[fault]]
name    = "fanout_merged_registers"
build   = "python3 tests/faults/damage.py merged-registers build/eco/flow/final.def build/eco/flow/final.def"
command = "make -o build/eco/flow/final.def -o build/eco/flow/final.v -o build/eco/flow/scan_chains.tsv check-fanout FLOW_DIR=build/eco/flow CHECK_DEF=build/eco/flow/final.def"
says    = "registers drive more than 24 loads"
needs   = ["build/eco/flow/final.def"]
release = true

# Hand-off views of the ECO's database. The views have no rule in the ECO
# folder but are marked old all the same.
[[fault]]
name    = "handoff_slow_as_fast"
build   = "cp build/eco/handoff/nsv_ss.lib build/eco/handoff/nsv_ff.lib"
command = "make -o build/eco/handoff/nsv.gds -o build/eco/handoff/nsv.lef -o build/eco/handoff/nsv.v -o build/eco/handoff/nsv_ss.lib -o build/eco/handoff/nsv_ss.spef -o build/eco/handoff/nsv_ff.lib -o build/eco/handoff/nsv_ff.spef -o build/eco/handoff/nsv_func_ss.sdc -o build/eco/handoff/nsv_func_ff.sdc -o build/eco/handoff/nsv_shift_ss.sdc -o build/eco/handoff/nsv_shift_ff.sdc check-handoff FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth HANDOFF_DIR=build/eco/handoff HANDOFF_TOP_DIR=build/eco/handoff_top"
says    = "HANDOFF VIEWS FAIL"
needs   = ["build/eco/handoff/nsv.gds", "build/eco/handoff/nsv.lef", "build/eco/handoff/nsv.v", "build/eco/handoff/nsv_ss.lib", "build/eco/handoff/nsv_ss.spef", "build/eco/handoff/nsv_ff.lib", "build/eco/handoff/nsv_ff.spef", "build/eco/handoff/nsv_func_ss.sdc", "build/eco/handoff/nsv_func_ff.sdc", "build/eco/handoff/nsv_shift_ss.sdc", "build/eco/handoff/nsv_shift_ff.sdc"]
release = true
