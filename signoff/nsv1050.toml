# ============================================================================
# nsv1050.toml : sign-off configuration of the nsv block at 1.05 GHz
# ============================================================================

include = ["signoff/nsv1050.limits.toml", "signoff/nsv_block.toml"]

# The bench and the gate-level runs take the grade's core clock period from
# a copy of design.json that scripts/grade_design.py writes (make
# grade-design), and CI checks that the copy is current.
design = "signoff/nsv1050.design.json"

# Modes at the grade's core clock period
[[mode]]
name = "func"
sdc  = ["flow/constraints/nsv_func.sdc"]
vars = { CLK_PERIOD_PS = "952.3" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/nsv_shift.sdc"]
vars = { CLK_PERIOD_PS = "952.3" }

# ============================================================================
# Goals of release 1.4 at 1.05 GHz
# ============================================================================
# The project's own targets for the speed grade, derived in the plan's
# section on the speed grade from release 1.3's figures (sign-off run 036).
# Hold buffers, leakage, the SLVT share, the lane-to-bank distances and the
# pin table are the project's own records and checks, and judge the same
# layout for both grades.

# Workload power at TT (estimate), 45.3 mW at 960 MHz in release 1.3
[[goal]]
figure = "power_mw"
max    = 53.0

# Routed wire length, 790,834 um in release 1.3
[[goal]]
figure = "wire_length_um"
max    = 850000

# Hold at FF in both modes, +11.0 ps in release 1.3
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

# Setup at SS in both modes, +33.4 ps in release 1.3 at 960 MHz
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.005

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.005

# Cells after synthesis, 99,081 in release 1.3
[[goal]]
figure = "synth_cells"
max    = 99500

# Worst static IR drop of the two rails. The chip's grid leaves the block
# about 0.78% on VDD and 0.73% on VSS at this grade's power, and the lower
# bound holds for both rails here. The release record derives each rail's
# bound again from the measured power.
[[goal]]
figure = "ir_drop_pct"
max    = 0.73
