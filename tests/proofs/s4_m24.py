#!/usr/bin/env python3
# ==== s4_m24.py: ground a side in degree_add, proof ========================
# Command line: python3 tests/proofs/s4_m24.py [--free-ground-field]
#
# The cone runs from the node table writes through the node table RAM, the
# device table copy, the device fields and the stage F and U registers to
# the stage U logic, cut out of the true and the mutated event unit text.
# Everything that the cut leaves outside becomes a free input: the enable
# of the event clock gate apart from its write term, the map index, the
# valid and closed bits of stage F, the joins, winners and losers of stage
# L, and the rep, label and lowest arrays. The compared outputs are the
# next rep, label and lowest arrays and the degree additions.
#
# One assumption is made. A word written to a device address of the node
# table (0 to 31) with a_ground set holds 0 in node_a (Logone-NSV Solver
# Engine: Programming Model, section 7.1). The RAM and the clock gate cell
# are their simulation models without the run checks. Every state starts at zero, which
# is a node table that keeps the rule. --free-ground-field drops the
# assumption, and the proof must then fail.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv

NAME = "s4_m24"
HEADER = """module event_cone
  import nsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          table_write,
  input  logic [6:0]    table_address,
  input  logic [63:0]   table_data,
  input  logic          active_free,
  input  logic [5:0]    map_index_free,
  input  logic [1:0]    f_valid_free,
  input  logic [31:0]   factored_closed,
  input  logic [119:0]  rep_free,
  input  logic [119:0]  label_free,
  input  logic [23:0]   lowest_free,
  input  logic [1:0]    rep_join,
  input  logic [1:0]    label_join,
  input  logic [9:0]    rep_winner_free,
  input  logic [9:0]    rep_loser_free,
  input  logic [9:0]    label_winner_free,
  input  logic [9:0]    label_loser_free,
  output logic [119:0]  rep_next_out,
  output logic [119:0]  label_next_out,
  output logic [23:0]   lowest_next_out,
  output logic [71:0]   degree_add_out
);

  logic       ready;
  logic [4:0] rep          [NODE_COUNT];
  logic [4:0] label        [NODE_COUNT];
  logic       lowest       [NODE_COUNT];
  logic [4:0] rep_winner   [2];
  logic [4:0] rep_loser    [2];
  logic [4:0] label_winner [2];
  logic [4:0] label_loser  [2];"""
FOOTER = """  assign active    = active_free;
  assign map_index = map_index_free;
  assign f_valid   = f_valid_free;

  for (genvar n = 0; n < NODE_COUNT; n++) begin : g_free_node
    assign rep[n]                      = rep_free[5*n +: 5];
    assign label[n]                    = label_free[5*n +: 5];
    assign lowest[n]                   = lowest_free[n];
    assign rep_next_out[5*n +: 5]      = rep_next[n];
    assign label_next_out[5*n +: 5]    = label_next[n];
    assign lowest_next_out[n]          = lowest_next[n];
    assign degree_add_out[3*n +: 3]    = degree_add[n];
  end

  for (genvar j = 0; j < 2; j++) begin : g_free_place
    assign rep_winner[j]   = rep_winner_free[5*j +: 5];
    assign rep_loser[j]    = rep_loser_free[5*j +: 5];
    assign label_winner[j] = label_winner_free[5*j +: 5];
    assign label_loser[j]  = label_loser_free[5*j +: 5];
  end"""
BLOCKS = [("nsv_event.sv", "  localparam int          DEVICES     = 32;", "  localparam logic [4:0]  GROUND      = 5'd31;", 0, 0),
          ("nsv_event.sv", "  logic event_clk;", ".gated_clk   (event_clk)", 1, 0),
          ("nsv_event.sv", "  logic        stale;", "    copy_read_address <= copy_address;", 1, 0),
          ("nsv_event.sv", "  // Device words and node islands", "island_seen[table_read_data[4:0]] <= 1'b1;", 3, 0),
          ("nsv_event.sv", "  // Device fields", "assign output_enable[k] = device_word[k][26];", 1, 0),
          ("nsv_event.sv", "  localparam int MAP_WIDTH = 2;", "  localparam int MAP_SHIFT", 0, 0),
          ("nsv_event.sv", "  logic       map_busy;", "  logic [4:0]             f_b [MAP_WIDTH];", 0, 0),
          ("nsv_event.sv", "    f_group <= map_index[4:MAP_SHIFT];", "f_b_ground[j] <= b_ground[", 2, 1),
          ("nsv_event.sv", "  // Stage L, into the stage U registers", "  endfunction", 0, 0),
          ("nsv_event.sv", "      u_valid      <= '0;", "      u_label_join <= label_join;", 2, 2),
          ("nsv_event.sv", "    u_group    <= f_group;", "      u_label_loser[j]  <= label_loser[j];", 2, 1),
          ("nsv_event.sv", "  // Stage U: the joins of the group in order.", "degree_add[n] = degree_add[n] + 3'd1;", 4, 0)]
SIGNALS = [("rep_next_out", 120), ("label_next_out", 120), ("lowest_next_out", 24), ("degree_add_out", 72)]
INPUTS = [("rst", 1), ("scan_en", 1), ("table_write", 1), ("table_address", 7), ("table_data", 64), ("active_free", 1),
          ("map_index_free", 6), ("f_valid_free", 2), ("factored_closed", 32), ("rep_free", 120), ("label_free", 120),
          ("lowest_free", 24), ("rep_join", 2), ("label_join", 2), ("rep_winner_free", 10), ("rep_loser_free", 10),
          ("label_winner_free", 10), ("label_loser_free", 10)]


def miter(assumed):
    ports = "\n".join(f"  input [{width - 1}:0] {name}," for name, width in INPUTS)
    wires = "\n".join(f"  wire [{width - 1}:0] gold_{name}, gate_{name};" for name, width in SIGNALS)
    inputs = ".clk(clk), " + ", ".join(f".{name}({name})" for name, _ in INPUTS)
    outputs = lambda side: ", ".join(f".{name}({side}_{name})" for name, _ in SIGNALS)
    differ = " | ".join(f"(gold_{name} != gate_{name})" for name, _ in SIGNALS)
    rule = ("table_write && table_address < 7'd32 && table_data[5] && table_data[4:0] != 5'd0"
            if assumed else "1'b0")
    return f"""
module proof_miter (
{ports}
  output bad
);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

{wires}

  gold true_cone ({inputs}, {outputs("gold")});
  gate mutated_cone ({inputs}, {outputs("gate")});

  // The rule is checked in every step of the global clock, so every value
  // that an edge can sample keeps it
  reg broken = 1'b0;
  always @($global_clock) begin
    if ({rule}) broken <= 1'b1;
  end

  assign bad = !broken && ({differ});
endmodule
"""


def main():
    assumed = "--free-ground-field" not in sys.argv[1:]
    name = NAME if assumed else NAME + "_free"
    folder = equiv.mutated_copy(name, f"tests/faults/bench/{NAME}.patch")
    cones = [equiv.cut_blocks(root, BLOCKS, HEADER, os.path.join(folder, f"cone_{label}.sv"), FOOTER + "\n")
             for label, root in (("gold", os.path.join(equiv.ROOT, "rtl")), ("gate", os.path.join(folder, "rtl")))]
    modules = ["nsv_pkg.sv", "nsv_clock_gate.sv", "nsv_table_ram.sv"]
    models = equiv.table_ram_models(folder)
    gold = models + [f"rtl/{module}" for module in modules] + [cones[0]]
    gate = models + [f"{folder}/rtl/{module}" for module in modules] + [cones[1]]
    return equiv.prove(name, gold, gate, "event_cone", miter(assumed), seconds=600,
                       memory_map="memory_map -formal")


if __name__ == "__main__":
    sys.exit(main())
