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
