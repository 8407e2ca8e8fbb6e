# ============================================================================
# nsv_block.toml : sign-off settings shared by both speed grades
# ============================================================================
# Each grade's configuration includes this file with its own limits, modes
# and goals, and judges the same build.

# CI judges the placed DEF with -D layout=10_detail_place
[vars]
layout = "final"

[files]
synth = "build/synth/nsv.v"
def   = "build/flow/$layout.def"
gds   = "build/flow/final.gds"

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
# Planted faults of the project's own checks
# ============================================================================
# Each own check reads its built inputs as they are (make -o), so that a
# copy of the project needs only the files listed under needs. Every fault
# but the reset ones damages the layout and is planted at a release.

# Floorplan check
[[fault]]
name    = "floorplan_macro_in_keepout"
build   = "python3 tests/faults/damage.py macro-in-keepout build/flow/11_cts.def build/flow/11_cts.def"
command = "make -o build/flow/11_cts.def -o build/flow/scan_chains.tsv check-floorplan"
says    = "lies in the northeast corner"
needs   = ["build/flow/11_cts.def", "build/flow/scan_chains.tsv", "build/synth/nsv.v"]
release = true

[[fault]]
name    = "floorplan_pin_on_south_edge"
build   = "python3 tests/faults/damage.py pin-on-south build/flow/11_cts.def build/flow/11_cts.def"
command = "make -o build/flow/11_cts.def -o build/flow/scan_chains.tsv check-floorplan"
says    = "gate_tdata[0] is on the south edge"
needs   = ["build/flow/11_cts.def", "build/flow/scan_chains.tsv", "build/synth/nsv.v"]
release = true

# Pin table of release 1.2
[[fault]]
name    = "pins_moved_from_table"
build   = "python3 tests/faults/damage.py pin-on-south build/flow/10_detail_place.def build/flow/10_detail_place.def"
command = "make -o build/flow/10_detail_place.def check-pins"
says    = "PIN TABLE FAIL"
needs   = ["build/flow/10_detail_place.def", "flow/pin_table.tsv"]
release = true

# The synthesized area grows by about 12% against the fixed outline.
[[fault]]
name    = "floorplan_area_grown"
build   = "python3 tests/faults/damage.py grown-netlist build/synth/nsv.v build/synth/nsv.v"
command = "make -o build/flow/11_cts.def -o build/flow/scan_chains.tsv check-floorplan"
says    = "MISS outline: starting utilization"
needs   = ["build/flow/11_cts.def", "build/flow/scan_chains.tsv", "build/synth/nsv.v"]
release = true

# Scan shift
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/damage.py cut-chain build/flow/11_cts.v build/flow/11_cts.v --chains build/flow/scan_chains.tsv"
command = "make -o build/flow/11_cts.v -o build/flow/scan_chains.tsv scan-shift"
says    = "comes from"
needs   = ["build/flow/11_cts.v", "build/flow/scan_chains.tsv"]
release = true

[[fault]]
name    = "scan_chain_reordered"
build   = "python3 tests/faults/damage.py reordered-record build/flow/scan_chains.tsv build/flow/scan_chains.tsv"
command = "make -o build/flow/11_cts.v -o build/flow/scan_chains.tsv scan-shift"
says    = "comes from"
needs   = ["build/flow/11_cts.v", "build/flow/scan_chains.tsv"]
release = true

# Four-state reset check
[[fault]]
patch   = "tests/faults/unreset_next_valid.patch"
command = "make reset-xcheck"
says    = "solution sideband unknown"

# The simulator takes the unknown state as no match, so this one is seen
# through the missing solution beats and not as an unknown output.
[[fault]]
patch   = "tests/faults/unreset_step_state.patch"
command = "make reset-xcheck"
says    = "step sent 0 solution beats"

# Register fanout
[[fault]]
name    = "fanout_merged_registers"
build   = "python3 tests/faults/damage.py merged-registers build/flow/10_detail_place.def build/flow/10_detail_place.def"
command = "make -o build/flow/10_detail_place.def check-fanout"
says    = "registers drive more than 24 loads"
needs   = ["build/flow/10_detail_place.def"]
release = true

# Hand-off views. Every view is marked old, since a view that make remade
# from the database would replace the planted one.
[[fault]]
name    = "handoff_slow_as_fast"
build   = "cp build/handoff/nsv_ss.lib build/handoff/nsv_ff.lib"
command = "make -o build/handoff/nsv.gds -o build/handoff/nsv.lef -o build/handoff/nsv.v -o build/handoff/nsv_ss.lib -o build/handoff/nsv_ss.spef -o build/handoff/nsv_ff.lib -o build/handoff/nsv_ff.spef -o build/handoff/nsv_func_ss.sdc -o build/handoff/nsv_func_ff.sdc -o build/handoff/nsv_shift_ss.sdc -o build/handoff/nsv_shift_ff.sdc -o build/handoff/nsv1050_func_ss.sdc -o build/handoff/nsv1050_func_ff.sdc -o build/handoff/nsv1050_shift_ss.sdc -o build/handoff/nsv1050_shift_ff.sdc check-handoff"
says    = "HANDOFF VIEWS FAIL"
needs   = ["build/handoff/nsv.gds", "build/handoff/nsv.lef", "build/handoff/nsv.v", "build/handoff/nsv_ss.lib", "build/handoff/nsv_ss.spef", "build/handoff/nsv_ff.lib", "build/handoff/nsv_ff.spef", "build/handoff/nsv_func_ss.sdc", "build/handoff/nsv_func_ff.sdc", "build/handoff/nsv_shift_ss.sdc", "build/handoff/nsv_shift_ff.sdc", "build/handoff/nsv1050_func_ss.sdc", "build/handoff/nsv1050_func_ff.sdc", "build/handoff/nsv1050_shift_ss.sdc", "build/handoff/nsv1050_shift_ff.sdc"]
release = true
