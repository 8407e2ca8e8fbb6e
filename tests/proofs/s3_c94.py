#!/usr/bin/env python3
# ==== s3_c94.py: second read kind loaded off the peel entry, proof ==========
# Command line: python3 tests/proofs/s3_c94.py [--no-reset]
#
# The cone is the read stage of the event unit's pass (request_valid,
# second_pending and every register of the stage), cut out of the true and
# the mutated text of the event unit together with its two type
# definitions. Every input of the stage is free, generate_peel,
# generate_scan and read_advance included, and both cones start from any
# equal state.
#
# The true stage loads second_kind with READ_OTHER on a peel entry, which
# is also the only way to set second_pending, and reads it only while
# second_pending is set. The mutated stage loads it in every cycle without a
# peel entry or a second read. It then holds READ_OTHER once such a cycle
# has passed, which the assumptions below give. A core reset lasts at least
# 64 clk cycles (Logone-NSV Solver Engine: Interface, section 6), so every
# run begins with two cycles in reset. The device state is DEVICE_IDLE in
# every cycle after a reset cycle, since the reset loads it, and
# generate_peel and generate_scan need DEVICE_PEEL and DEVICE_SCAN, so both
# are low in a reset cycle that follows a reset cycle. The first part of
# the proof checks that fact on the whole event unit.
#
# The miter asserts that every register of the stage but second_kind is
# equal in both cones, that the true second_kind is READ_OTHER while
# second_pending is set, and that the mutated one is READ_OTHER from the
# third cycle on. All of these are proved together by induction.
#
# --no-reset drops the assumption on the reset and the two invariants of
# second_kind, which rest on it. The equality of the stages must then fail.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv_invariants as equiv

NAME = "s3_c94"

HEADER = """module request_cone
  import nsv_pkg::*;
(
  input  logic                 event_clk,
  input  logic                 rst,
  input  logic                 generate_peel,
  input  logic                 generate_scan,
  input  logic                 read_advance,
  input  logic [2:0]           device_state,
  input  logic [31:0]          work_next,
  input  logic [31:0]          peel_n_is_b_view,
  input  logic [31:0][4:0]     peel_device_view,
  input  logic [4:0]           selected_a,
  input  logic [4:0]           selected_b,
  input  logic                 selected_a_ground,
  input  logic                 selected_b_ground,
  input  logic                 selected_output,
  input  logic [4:0]           selected_slot,
  input  logic                 selected_diode,
  input  logic                 selected_anode_b,
  input  logic [4:0]           work_lowest,
  input  logic                 anode_ground,
  input  logic [4:0]           anode_rep,
  input  logic                 cathode_ground,
  input  logic [4:0]           cathode_rep,
  output logic [1:0]           second_kind_out,
  output logic [78:0]          state
);
"""

STAGE = """
  logic [4:0]  entry;
  logic [31:0] work_left;
  logic        request_valid;
  read_kind_t  request_kind;
  logic [2:0]  request_region;
  logic [4:0]  request_index;
  logic [4:0]  request_device;
  logic        request_n_is_b;
  logic        request_output;
  logic [4:0]  request_slot;
  logic        request_diode;
  logic        request_anode_b;
  logic [2:0]  request_cathode_region;
  logic [4:0]  request_cathode_index;
  logic        second_pending;
  read_kind_t  second_kind;
  logic [2:0]  second_region;
  logic [4:0]  second_index;

  assign second_kind_out = second_kind;
  assign state = {request_valid, second_pending, entry, work_left, request_kind, request_region, request_index,
                  request_device, request_n_is_b, request_output, request_slot, request_diode, request_anode_b,
                  request_cathode_region, request_cathode_index, second_region, second_index};
"""


def cut(source, target):
    lines = open(source).read().splitlines()
    types_first = next(i for i, line in enumerate(lines) if line.strip() == "DEVICE_IDLE,") - 1
    types_last = next(i for i in range(types_first, len(lines)) if "} read_kind_t;" in lines[i])
    reset = next(i for i, line in enumerate(lines) if "request_valid  <= 1'b0;" in line)
    first = reset - 2
    last = next(i for i in range(reset, len(lines)) if lines[i].strip() == "// Use stage") - 1
    if "always_ff" not in lines[first]:
        sys.exit(f"{NAME}: the read stage of {source} does not begin where expected")
    text = (HEADER + "\n".join(lines[types_first:types_last + 1]) + "\n" + STAGE + "\n"
            + "\n".join(lines[first:last]) + "\n\nendmodule\n")
    with open(target, "w") as handle:
        handle.write(text)
    return target


INPUTS = [("rst", 1), ("generate_peel", 1), ("generate_scan", 1), ("read_advance", 1), ("device_state", 3),
          ("work_next", 32), ("peel_n_is_b_view", 32), ("peel_device_view", 160), ("selected_a", 5),
          ("selected_b", 5), ("selected_a_ground", 1), ("selected_b_ground", 1), ("selected_output", 1),
          ("selected_slot", 5), ("selected_diode", 1), ("selected_anode_b", 1), ("work_lowest", 5),
          ("anode_ground", 1), ("anode_rep", 5), ("cathode_ground", 1), ("cathode_rep", 5)]


def miter(reset_assumed):
    ports = "\n".join(f"  input [{width - 1}:0] {name}," for name, width in INPUTS)
    connect = ", ".join(f".{name}({name})" for name, _ in INPUTS)
    reset = "1'b1" if reset_assumed else "1'b0"
    return f"""
module proof_miter (
  input clk,
{ports}
  output unused
);
  assign unused = 1'b0;
  localparam [1:0] READ_OTHER = 2'd1;

  wire [1:0]  gold_kind, gate_kind;
  wire [78:0] gold_state, gate_state;

  gold true_cone (.event_clk(clk), {connect}, .second_kind_out(gold_kind), .state(gold_state));
  gate mutated_cone (.event_clk(clk), {connect}, .second_kind_out(gate_kind), .state(gate_state));

  // Cycle count, saturated at 3, and the reset of the cycle before
  reg [1:0] age = 2'd0;
  reg       reset_before = 1'b0;
  always @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
    reset_before <= rst;
  end

  always @* begin
    if (age == 2'd0) assume(gold_state == gate_state && gold_kind == gate_kind);
    if ({reset}) begin
      if (age < 2'd2) assume(rst);
      if (age != 2'd0 && reset_before && rst) assume(!generate_peel && !generate_scan);
    end
    assert(gold_state == gate_state);
    if ({reset} && age != 2'd0 && gold_state[77]) assert(gold_kind == READ_OTHER);
    if ({reset} && age >= 2'd2) assert(gate_kind == READ_OTHER);
  end
endmodule
"""


# In a reset cycle that follows a reset cycle, the event unit generates no
# peel and no scan read. Every input of the unit is free and held over its
# clk cycle.
EVENT_INPUTS = [("rst", 1), ("scan_en", 1), ("table_write", 1), ("table_address", 7), ("table_data", 64),
                ("device_count", 6), ("gate_bits", 64), ("map_start", 1), ("device_start", 1), ("final_w", 24),
                ("final_xr", 24), ("read_data", 32), ("cathode_data", 32)]


def idle_miter():
    ports = "\n".join(f"  input [{width - 1}:0] {name}," for name, width in EVENT_INPUTS)
    connect = ", ".join(f".{name}({name})" for name, _ in EVENT_INPUTS)
    inputs = ", ".join(name for name, _ in EVENT_INPUTS)
    held = "\n".join(f"  reg [{width - 1}:0] low_{name} = {width}'d0;" for name, width in EVENT_INPUTS)
    store = "\n".join(f"    low_{name} <= {name};" for name, _ in EVENT_INPUTS)
    lows = ", ".join(f"low_{name}" for name, _ in EVENT_INPUTS)
    return f"""
module proof_miter (
{ports}
  output bad
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  wire peel, scan;

  gold unit ({connect}, .clk(clk), .\\generate_peel (peel), .\\generate_scan (scan));

  // A clk cycle is a low step and a high step of the global clock. The
  // inputs hold over both.
{held}
  reg reset_before = 1'b0;
  reg broken       = 1'b0;
  always @($global_clock) begin
    if (!clk) begin
      reset_before <= rst;
    end else if ({{{inputs}}} != {{{lows}}}) begin
      broken <= 1'b1;
    end
{store}
  end

  assign bad = !broken && !clk && reset_before && rst && (peel || scan);
endmodule
"""


def main():
    reset_assumed = "--no-reset" not in sys.argv[1:]
    folder = equiv.mutated_copy(NAME, f"tests/faults/bench/{NAME}.patch")
    gold = cut(os.path.join(equiv.ROOT, "rtl", "nsv_event.sv"), os.path.join(folder, "cone_gold.sv"))
    gate = cut(os.path.join(folder, "rtl", "nsv_event.sv"), os.path.join(folder, "cone_gate.sv"))
    files = [equiv.CELL_MODEL, equiv.TABLE_RAM_MODEL, "rtl/nsv_pkg.sv", "rtl/nsv_clock_gate.sv",
             "rtl/nsv_table_ram.sv", "rtl/nsv_fadd.sv", "rtl/nsv_event.sv"]
    idle = equiv.prove(f"{NAME}_idle", files, files, "nsv_event", idle_miter(), seconds=300, engine="pdr",
                       expose=["generate_peel", "generate_scan"])
    stage = equiv.prove_induction(NAME, ["rtl/nsv_pkg.sv", gold], ["rtl/nsv_pkg.sv", gate], "request_cone",
                                  miter(reset_assumed))
    return idle | stage


if __name__ == "__main__":
    sys.exit(main())
