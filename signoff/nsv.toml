# ============================================================================
# nsv.toml : sign-off configuration of the nsv block at 960 MHz
# ============================================================================

include = ["signoff/nsv.limits.toml", "signoff/nsv_block.toml"]

design = "design.json"

# Modes at the grade's core clock period
[[mode]]
name = "func"
sdc  = ["flow/constraints/nsv_func.sdc"]
vars = { CLK_PERIOD_PS = "1041.6" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/nsv_shift.sdc"]
vars = { CLK_PERIOD_PS = "1041.6" }

# ============================================================================
# Goals of release 1.4 at 960 MHz
# ============================================================================
# The project's own targets for the layout that also signs off at 1.05 GHz,
# derived in the plan's section on the speed grade from release 1.3's
# figures (sign-off run 036). Hold buffers, leakage, the SLVT share, the
# lane-to-bank distances and the pin table are the project's own records
# and checks, and judge the same layout for both grades.

# Workload power at TT (estimate), 45.3 mW in release 1.3
[[goal]]
figure = "power_mw"
max    = 48.0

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

# Setup at SS in both modes, +33.4 ps in release 1.3
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.030

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.030

# Cells after synthesis, 99,081 in release 1.3
[[goal]]
figure = "synth_cells"
max    = 99500

# Worst static IR drop of the two rails. Release 1.3 gave 0.88% on VDD and
# 0.84% on VSS, and the lower bound holds for both rails here. Each rail
# is compared in the release record.
[[goal]]
figure = "ir_drop_pct"
max    = 0.84
