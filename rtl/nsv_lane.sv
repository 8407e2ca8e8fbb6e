// ==== nsv_lane.sv: one solver lane with bank, index table and FMA ==========

module nsv_lane
  import nsv_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int INDEX = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Issued word
  input  logic        issue_valid,
  input  logic [4:0]  issue_class,
  input  logic [4:0]  issue_mod,
  input  logic [3:0]  issue_aux,
  input  logic [5:0]  issue_a,
  input  logic [3:0]  issue_b,
  input  logic        elimination_start,

  // Node map
  input  logic [119:0] node_rep,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  node_merged,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]  node_cleared,

  // Reciprocal
  input  logic [31:0] recip_value,

  // Vector read ports
  output logic [2:0]  vector_read_region,
  output logic [4:0]  vector_read_index,
  input  logic [31:0] vector_read_data,
  output logic [4:0]  exchange_read_index,
  input  logic [31:0] exchange_read_data,

  // Vector write port
  output logic        vector_write_enable,
  output logic [2:0]  vector_write_region,
  output logic [4:0]  vector_write_index,
  output logic [31:0] vector_write_data,

  // Vector forward, this lane's write of the next cycle and every lane's
  output logic                forward_valid,
  output logic [2:0]          forward_region,
  output logic [4:0]          forward_index,
  input  logic [LANES-1:0]    lane_forward_valid,
  input  logic [3*LANES-1:0]  lane_forward_region,
  input  logic [5*LANES-1:0]  lane_forward_index,
  input  logic [32*LANES-1:0] lane_forward_data,

  // Pivot
  output logic        pivot_valid,
  output logic [31:0] pivot_value,

  // Load port
  input  logic        load_bank_write,
  input  logic        load_index_write,
  input  logic [5:0]  load_address,
  input  logic [63:0] load_data,

  output logic        busy
);

  // ---- Operand select codes -----------------------------------------------

  // Multiplicand A, one-hot
  localparam int A_FACTOR   = 0;
  localparam int A_STAMP    = 1;
  localparam int A_VECTOR   = 2;
  localparam int A_EXCHANGE = 3;
  localparam int A_EARLY    = 4;

  // Early value of A, one-hot
  localparam int EARLY_A_PARTIAL  = 0;
  localparam int EARLY_A_SOURCE   = 1;
  localparam int EARLY_A_CONSTANT = 2;

  // Multiplier B, one-hot
  localparam int B_VECTOR = 0;
  localparam int B_EARLY  = 1;

  // Early value of B, one-hot
  localparam int EARLY_B_ONE        = 0;
  localparam int EARLY_B_RECIPROCAL = 1;
  localparam int EARLY_B_PARTIAL    = 2;

  // Own factor line in stage 2, one-hot
  localparam int LINE_FACTOR   = 0;
  localparam int LINE_STAMP    = 1;
  localparam int LINE_RESULT   = 2;
  localparam int LINE_PREVIOUS = 3;

  // Addend C in stage 5, one-hot after the partial sums
  localparam int ADDEND_RESULT = PARTIAL_COUNT;
  localparam int ADDEND_FACTOR = PARTIAL_COUNT + 1;

  // Write predicates checked in stage 2, one-hot
  localparam int CHECK_FOLD_ROW    = 0;
  localparam int CHECK_FOLD_COLUMN = 1;
  localparam int CHECK_CLEARED_ROW = 2;

  // ---- Clock gate ---------------------------------------------------------

  logic        lane_clk;
  logic        clock_enable;
  logic        entry_valid;
  logic [11:2] stage_active;

  assign clock_enable = rst | issue_valid | entry_valid | (|stage_active) | elimination_start
                      | load_bank_write | load_index_write;

  nsv_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ---- Stage 1: entry register and decode ---------------------------------

  logic [4:0] entry_class;
  logic [4:0] entry_mod;
  logic [3:0] entry_aux;
  logic [5:0] entry_a;
  logic [3:0] entry_b;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= issue_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    entry_class <= issue_class;
    entry_mod   <= issue_mod;
    entry_aux   <= issue_aux;
    entry_a     <= issue_a;
    entry_b     <= issue_b;
  end

  // Index table
  logic [9:0] index_table [64];
  logic [9:0] entry_index;
  logic [4:0] entry_row;
  logic [4:0] entry_column;

  always_ff @(posedge lane_clk) begin
    if (load_index_write) begin
      index_table[load_address] <= load_data[9:0];
    end
  end

  assign entry_index  = index_table[entry_a];
  assign entry_row    = entry_index[4:0];
  assign entry_column = entry_index[9:5];

  // Restored bit of the entry, written in stage 11
  logic [63:0] restored;
  logic        entry_restored;

  assign entry_restored = restored[entry_a];

  // Node map lookups
  function automatic logic [4:0] representative(input logic [119:0] map, input logic [5:0] node);
    logic [4:0] result;
    result = 5'd31;
    for (int n = 0; n < NODE_COUNT; n++) begin
      if (node == 6'(n)) begin
        result = map[5*n +: 5];
      end
    end
    return result;
  endfunction

  function automatic logic is_cleared(input logic [23:0] map, input logic [5:0] node);
    logic result;
    result = 1'b0;
    for (int n = 0; n < NODE_COUNT; n++) begin
      if (node == 6'(n)) begin
        result = map[n];
      end
    end
    return result;
  endfunction

  logic [4:0] mod_representative;
  logic [4:0] a_representative;
  logic       mod_is_node;
  logic       a_is_node;
  logic       a_cleared;
  logic [5:0] load_node;
  logic       load_ground;

  assign mod_representative = representative(node_rep, {1'b0, entry_mod});
  assign a_representative   = representative(node_rep, entry_a);
  assign mod_is_node        = (entry_mod < 5'(NODE_COUNT));
  assign a_is_node          = (entry_a < 6'(NODE_COUNT));
  assign a_cleared          = is_cleared(node_cleared, entry_a);

  // VLDREP reads its own index beyond the node range, and ground reads as
  // zero before the negate bit applies
  assign load_node   = a_is_node ? {1'b0, a_representative} : entry_a;
  assign load_ground = (load_node == 6'd31) | load_node[5];

  // ELIM slots name their operation in b and use no partial sum, so from
  // here on an ELIM slot decodes as the class of that operation.
  logic       elimination_slot;
  logic [4:0] operation;
  logic       operation_pubscale;
  logic       operation_publish;

  assign elimination_slot = (entry_class == CLASS_ELIM);

  always_comb begin
    operation          = entry_class;
    operation_pubscale = 1'b0;
    operation_publish  = 1'b0;
    if (elimination_slot) begin
      case (entry_b)
        ELIM_UPDATE:   operation = CLASS_UPDATE;
        ELIM_SCALE:    operation = CLASS_SCALE;
        ELIM_PUBROW:   operation = CLASS_PUBROW;
        ELIM_PUBCOL:   operation = CLASS_PUBCOL;
        ELIM_SETR:     operation = CLASS_SETR;
        ELIM_CLEAR:    operation = CLASS_CLEAR;
        ELIM_FOLDROW:  operation = CLASS_FOLDROW;
        ELIM_FOLDCOL:  operation = CLASS_FOLDCOL;
        ELIM_PIVOT:    operation = CLASS_PIVOT;
        ELIM_RESTORE:  operation = CLASS_RESTORE;
        ELIM_PUBSCALE: begin
          operation          = CLASS_SCALE;
          operation_pubscale = 1'b1;
        end
        ELIM_UPDPUB: begin
          operation         = CLASS_UPDATE;
          operation_publish = 1'b1;
        end
        default:       operation = CLASS_NOP;
      endcase
    end
  end

  // Slot activity
  logic entry_active;
  logic class_in_range;
  logic slot_in_use;

  assign class_in_range = (entry_class != CLASS_NOP) & (entry_class <= CLASS_PADD);
  assign slot_in_use    = elimination_slot ? (entry_b <= ELIM_UPDPUB) : (class_in_range & (entry_b < 4'(PARTIAL_COUNT)));
  assign entry_active   = entry_valid & slot_in_use;

  // Class decode
  logic        decode_bank_read;
  logic        decode_bank_write;
  logic        decode_partial_write;
  logic        decode_vector_write;
  logic [2:0]  decode_vector_write_region;
  logic [4:0]  decode_vector_write_index;
  logic [2:0]  decode_read_region;
  logic [4:0]  decode_read_index;
  logic        decode_pivot;
  logic        decode_negate;
  logic [4:0]  decode_select_a;
  logic [2:0]  decode_early_a;
  logic        decode_constant_one;
  logic        decode_constant_diagonal;
  logic [2:0]  decode_check;
  logic [1:0]  decode_select_b;
  logic [2:0]  decode_early_b;
  logic        decode_addend_factor;
  logic        decode_addend_partial;
  logic        decode_raw_write;

  logic        a_in_region;

  assign a_in_region = ~entry_a[5];

  always_comb begin
    decode_bank_read           = 1'b0;
    decode_bank_write          = 1'b0;
    decode_partial_write       = 1'b0;
    decode_vector_write        = 1'b0;
    decode_vector_write_region = REGION_NONE;
    decode_vector_write_index  = entry_row;
    decode_read_region         = REGION_NONE;
    decode_read_index          = entry_column;
    decode_pivot               = 1'b0;
    decode_negate              = 1'b0;
    decode_select_a            = 5'b0;
    decode_early_a             = 3'b0;
    decode_constant_one        = 1'b0;
    decode_constant_diagonal   = 1'b0;
    decode_check               = 3'b0;
    decode_select_b            = 2'b0;
    decode_early_b             = 3'b0;
    decode_addend_factor       = 1'b0;
    decode_addend_partial      = 1'b0;
    decode_raw_write           = 1'b0;

    decode_select_a[A_FACTOR]     = 1'b1;
    decode_select_b[B_EARLY]      = 1'b1;
    decode_early_b[EARLY_B_ONE]   = 1'b1;

    case (operation)
      CLASS_RESTORE: begin
        decode_bank_read         = 1'b1;
        decode_bank_write        = 1'b1;
        decode_select_a          = 5'b0;
        decode_select_a[A_STAMP] = 1'b1;
      end

      CLASS_CLEAR: begin
        decode_bank_write                = 1'b1;
        decode_check[CHECK_CLEARED_ROW]  = 1'b1;
        decode_select_a                  = 5'b0;
        decode_select_a[A_EARLY]         = 1'b1;
        decode_early_a[EARLY_A_CONSTANT] = 1'b1;
        decode_constant_diagonal         = 1'b1;
      end

      CLASS_PUBROW: begin
        decode_bank_read           = 1'b1;
        decode_vector_write        = 1'b1;
        decode_vector_write_region = REGION_XR;
        decode_vector_write_index  = entry_column;
      end

      CLASS_PUBCOL: begin
        decode_bank_read           = 1'b1;
        decode_vector_write        = 1'b1;
        decode_vector_write_region = REGION_XC;
      end

      CLASS_FOLDROW: begin
        decode_bank_read             = 1'b1;
        decode_bank_write            = 1'b1;
        decode_check[CHECK_FOLD_ROW] = 1'b1;
        decode_read_region           = REGION_XR;
        decode_select_a              = 5'b0;
        decode_select_a[A_VECTOR]    = 1'b1;
        decode_addend_factor         = 1'b1;
      end

      CLASS_FOLDCOL: begin
        decode_bank_read                = 1'b1;
        decode_bank_write               = 1'b1;
        decode_check[CHECK_FOLD_COLUMN] = 1'b1;
        decode_select_a                 = 5'b0;
        decode_select_a[A_EXCHANGE]     = 1'b1;
        decode_addend_factor            = 1'b1;
      end

      CLASS_PIVOT: begin
        decode_bank_read = 1'b1;
        decode_pivot     = 1'b1;
      end

      CLASS_SETR: begin
        decode_bank_write                  = 1'b1;
        decode_select_a                    = 5'b0;
        decode_select_a[A_EARLY]           = 1'b1;
        decode_early_a[EARLY_A_CONSTANT]   = 1'b1;
        decode_constant_one                = 1'b1;
        decode_early_b                     = 3'b0;
        decode_early_b[EARLY_B_RECIPROCAL] = 1'b1;
      end

      // PUBSCALE publishes the factor as read, from the delay line
      CLASS_SCALE: begin
        decode_bank_read                   = 1'b1;
        decode_bank_write                  = 1'b1;
        decode_vector_write                = 1'b1;
        decode_early_b                     = 3'b0;
        decode_early_b[EARLY_B_RECIPROCAL] = 1'b1;
        if (operation_pubscale) begin
          decode_vector_write_region = REGION_XR;
          decode_vector_write_index  = entry_column;
          decode_raw_write           = 1'b1;
        end else begin
          decode_vector_write_region = REGION_XC;
        end
      end

      // UPDPUB also writes its result into XR at the column
      CLASS_UPDATE: begin
        decode_bank_read            = 1'b1;
        decode_bank_write           = 1'b1;
        decode_vector_write         = operation_publish;
        decode_vector_write_region  = operation_publish ? REGION_XR : REGION_NONE;
        decode_vector_write_index   = entry_column;
        decode_read_region          = REGION_XR;
        decode_negate               = 1'b1;
        decode_select_a             = 5'b0;
        decode_select_a[A_EXCHANGE] = 1'b1;
        decode_select_b             = 2'b0;
        decode_select_b[B_VECTOR]   = 1'b1;
        decode_addend_factor        = 1'b1;
      end

      CLASS_PROD: begin
        decode_bank_read          = 1'b1;
        decode_partial_write      = 1'b1;
        decode_read_region        = REGION_XR;
        decode_read_index         = entry_row;
        decode_select_b           = 2'b0;
        decode_select_b[B_VECTOR] = 1'b1;
      end

      CLASS_PUPD: begin
        decode_bank_read                   = 1'b1;
        decode_bank_write                  = 1'b1;
        decode_negate                      = 1'b1;
        decode_select_a                    = 5'b0;
        decode_select_a[A_EARLY]           = 1'b1;
        decode_early_a[EARLY_A_PARTIAL]    = 1'b1;
        decode_early_b                     = 3'b0;
        decode_early_b[EARLY_B_RECIPROCAL] = 1'b1;
        decode_addend_factor               = 1'b1;
      end

      CLASS_MACF: begin
        decode_bank_read           = 1'b1;
        decode_partial_write       = 1'b1;
        decode_vector_write        = entry_aux[0];
        decode_vector_write_region = REGION_W;
        decode_read_region         = REGION_W;
        decode_negate              = 1'b1;
        decode_select_b            = 2'b0;
        decode_select_b[B_VECTOR]  = 1'b1;
        decode_addend_partial      = 1'b1;
      end

      CLASS_MACS: begin
        decode_bank_read           = 1'b1;
        decode_partial_write       = 1'b1;
        decode_vector_write        = entry_aux[0];
        decode_vector_write_region = REGION_W;
        decode_read_region         = REGION_W;
        decode_select_a            = 5'b0;
        decode_select_a[A_STAMP]   = 1'b1;
        decode_select_b            = 2'b0;
        decode_select_b[B_VECTOR]  = 1'b1;
        decode_addend_partial      = 1'b1;
      end

      // With aux[0] set FIN multiplies by R instead of the factor
      CLASS_FIN: begin
        decode_vector_write        = 1'b1;
        decode_vector_write_region = REGION_W;
        decode_early_b             = 3'b0;
        if (entry_aux[0]) begin
          decode_select_a                    = 5'b0;
          decode_select_a[A_EARLY]           = 1'b1;
          decode_early_a[EARLY_A_PARTIAL]    = 1'b1;
          decode_early_b[EARLY_B_RECIPROCAL] = 1'b1;
        end else begin
          decode_bank_read                = 1'b1;
          decode_early_b[EARLY_B_PARTIAL] = 1'b1;
        end
      end

      CLASS_VLD,
      CLASS_VADD,
      CLASS_VADDR: begin
        decode_partial_write      = (operation != CLASS_VADDR) | (a_is_node & (a_representative == entry_mod));
        decode_read_region        = a_in_region ? entry_aux[2:0] : REGION_NONE;
        decode_read_index         = entry_a[4:0];
        decode_negate             = entry_aux[3];
        decode_select_a           = 5'b0;
        decode_select_a[A_VECTOR] = 1'b1;
        decode_addend_partial     = (operation != CLASS_VLD);
      end

      CLASS_VLDREP: begin
        decode_partial_write      = 1'b1;
        decode_read_region        = load_ground ? REGION_NONE : entry_aux[2:0];
        decode_read_index         = load_node[4:0];
        decode_negate             = entry_aux[3];
        decode_select_a           = 5'b0;
        decode_select_a[A_VECTOR] = 1'b1;
      end

      CLASS_VMUL: begin
        decode_partial_write            = 1'b1;
        decode_read_region              = a_in_region ? entry_aux[2:0] : REGION_NONE;
        decode_read_index               = entry_a[4:0];
        decode_negate                   = entry_aux[3];
        decode_select_a                 = 5'b0;
        decode_select_a[A_VECTOR]       = 1'b1;
        decode_early_b                  = 3'b0;
        decode_early_b[EARLY_B_PARTIAL] = 1'b1;
      end

      CLASS_VST,
      CLASS_VSTC: begin
        decode_vector_write        = a_in_region;
        decode_vector_write_region = entry_aux[2:0];
        decode_vector_write_index  = entry_a[4:0];
        decode_select_a            = 5'b0;
        decode_select_a[A_EARLY]   = 1'b1;
        if ((operation == CLASS_VSTC) && a_cleared) begin
          decode_early_a[EARLY_A_CONSTANT] = 1'b1;
        end else begin
          decode_early_a[EARLY_A_PARTIAL] = 1'b1;
        end
      end

      CLASS_PADD: begin
        decode_partial_write           = 1'b1;
        decode_negate                  = entry_aux[3];
        decode_select_a                = 5'b0;
        decode_select_a[A_EARLY]       = 1'b1;
        decode_early_a[EARLY_A_SOURCE] = 1'b1;
        decode_addend_partial          = 1'b1;
      end

      default: begin
      end
    endcase

    // A factor read of an entry whose restored bit is clear takes the stamp
    if (!entry_restored) begin
      decode_select_a[A_STAMP]  = decode_select_a[A_STAMP] | decode_select_a[A_FACTOR];
      decode_select_a[A_FACTOR] = 1'b0;
    end
  end

  // Bank read address
  logic [63:0] bank_read_data;
  logic        bank_write_enable;
  logic [5:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_write_mask;

  nsv_bank_ram u_bank (
    .clk           (lane_clk),
    .test_enable   (scan_en),
    .read_enable   (entry_active & decode_bank_read),
    .read_address  (entry_a),
    .read_data     (bank_read_data),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    (bank_write_mask)
  );

  // ---- Stage 2: operand read ----------------------------------------------

  // Each select drives half of an operand word. The keep attribute stops
  // synthesis from joining the equal copies again.
  (* keep *) logic [4:0] read_select_a_low;
  (* keep *) logic [4:0] read_select_a_high;
  (* keep *) logic [1:0] read_select_b_low;
  (* keep *) logic [1:0] read_select_b_high;
  (* keep *) logic [3:0] read_line_low;
  (* keep *) logic [3:0] read_line_high;
  logic [2:0]  read_early_a;
  logic [2:0]  read_early_b;
  logic        read_constant_one;
  logic        read_constant_diagonal;
  logic        read_negate;

  // Predicates on the looked-up row and column
  logic [4:0]  read_row;
  logic [4:0]  read_column;
  logic [4:0]  read_mod_representative;
  logic        read_mod_is_node;
  logic [2:0]  read_check;

  // One-hot partial-sum selects, bit PARTIAL_COUNT taking the FMA result
  (* keep *) logic [PARTIAL_COUNT:0] read_partial_low;
  (* keep *) logic [PARTIAL_COUNT:0] read_partial_high;
  (* keep *) logic [PARTIAL_COUNT:0] read_source_low;
  (* keep *) logic [PARTIAL_COUNT:0] read_source_high;

  // Tag pipeline
  logic [11:2] stage_bank_write;
  logic [11:2] stage_partial_write;
  logic [10:2] stage_vector_write;
  logic [9:2]  stage_raw_write;
  logic [4:2]  stage_addend_factor;
  logic [4:2]  stage_addend_partial;
  logic [5:0]  stage_entry          [2:11];
  logic [3:0]  stage_partial_index  [2:11];
  logic [2:0]  stage_vector_region  [2:10];
  logic [4:0]  stage_vector_index   [2:10];

  // The result register of the op now in stage 10 is written to P at the end
  // of the next cycle, so a stage-2 read in that cycle takes it directly.
  // Matching in stage 1 keeps the compare off the stage-2 operand path.
  function automatic logic [PARTIAL_COUNT:0] partial_select(input logic [3:0] index, input logic bypass);
    logic [PARTIAL_COUNT:0] result;
    result = '0;
    if (bypass) begin
      result[PARTIAL_COUNT] = 1'b1;
    end else begin
      for (int k = 0; k < PARTIAL_COUNT; k++) begin
        result[k] = (index == 4'(k));
      end
    end
    return result;
  endfunction

  logic                   bypass_partial;
  logic                   bypass_source;
  logic [PARTIAL_COUNT:0] partial_select_next;
  logic [PARTIAL_COUNT:0] source_select_next;

  assign bypass_partial      = stage_partial_write[10] & (stage_partial_index[10] == entry_b);
  assign bypass_source       = stage_partial_write[10] & (stage_partial_index[10] == entry_a[3:0]);
  assign partial_select_next = partial_select(entry_b, bypass_partial);
  assign source_select_next  = partial_select(entry_a[3:0], bypass_source);

  // The own factor of an addend is read from the bank in stage 2, but the
  // results of the two ops now in stages 10 and 11 reach the bank too late
  // for that read. They are taken from the FMA result register in stage 2,
  // and from its copy of one cycle before.
  logic       line_from_result;
  logic       line_from_previous;
  logic [3:0] line_select_next;

  assign line_from_result   = decode_addend_factor & stage_bank_write[10] & (stage_entry[10] == entry_a);
  assign line_from_previous = decode_addend_factor & stage_bank_write[11] & (stage_entry[11] == entry_a);

  always_comb begin
    line_select_next = '0;
    if (line_from_result) begin
      line_select_next[LINE_RESULT] = 1'b1;
    end else if (line_from_previous) begin
      line_select_next[LINE_PREVIOUS] = 1'b1;
    end else if (entry_restored) begin
      line_select_next[LINE_FACTOR] = 1'b1;
    end else begin
      line_select_next[LINE_STAMP] = 1'b1;
    end
  end

  // Control flags
  logic pivot_factor;
  logic pivot_stamp;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      pivot_valid            <= 1'b0;
      pivot_factor           <= 1'b0;
      pivot_stamp            <= 1'b0;
    end else begin
      pivot_valid            <= entry_active & decode_pivot;
      pivot_factor           <= entry_active & decode_pivot & entry_restored;
      pivot_stamp            <= entry_active & decode_pivot & ~entry_restored;
    end
  end

  // Operand selects
  always_ff @(posedge lane_clk) begin
    read_select_a_low    <= decode_select_a;
    read_select_a_high   <= decode_select_a;
    read_select_b_low    <= decode_select_b;
    read_select_b_high   <= decode_select_b;
    read_line_low        <= line_select_next;
    read_line_high       <= line_select_next;
    read_early_a         <= decode_early_a;
    read_early_b         <= decode_early_b;
    read_constant_one      <= decode_constant_one;
    read_constant_diagonal <= decode_constant_diagonal;
    read_partial_low     <= partial_select_next;
    read_partial_high    <= partial_select_next;
    read_source_low      <= source_select_next;
    read_source_high     <= source_select_next;
    read_negate          <= decode_negate;
  end

  // Predicate operands
  always_ff @(posedge lane_clk) begin
    read_row                <= entry_row;
    read_column             <= entry_column;
    read_mod_representative <= mod_representative;
    read_mod_is_node        <= mod_is_node;
    read_check              <= decode_check;
  end

  // Vector read addresses
  always_ff @(posedge lane_clk) begin
    vector_read_region  <= decode_read_region;
    vector_read_index   <= decode_read_index;
    exchange_read_index <= entry_row;
  end

  // Vector forward
  // A write that reaches the vector in the next cycle is too late for this
  // read, so the FMA takes the writer's data in its first multiply stage
  // instead. The lowest lane wins, as in the vector.
  logic [LANES-1:0] vector_hit;
  logic [LANES-1:0] exchange_hit;
  logic [LANES-1:0] vector_forward;
  logic [LANES-1:0] exchange_forward;
  logic [LANES-1:0] forward_select_a;
  logic [LANES-1:0] forward_select_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_forward_hit
    assign vector_hit[lane]   = lane_forward_valid[lane]
                              & (lane_forward_region[3*lane +: 3] == vector_read_region)
                              & (lane_forward_index[5*lane +: 5] == vector_read_index);
    assign exchange_hit[lane] = lane_forward_valid[lane]
                              & (lane_forward_region[3*lane +: 3] == REGION_XC)
                              & (lane_forward_index[5*lane +: 5] == exchange_read_index);
  end

  always_comb begin
    vector_forward   = '0;
    exchange_forward = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (vector_hit[lane]) begin
        vector_forward = '0;
        vector_forward[lane] = 1'b1;
      end
      if (exchange_hit[lane]) begin
        exchange_forward = '0;
        exchange_forward[lane] = 1'b1;
      end
    end
  end

  assign forward_select_a = ({LANES{read_select_a_low[A_VECTOR]}} & vector_forward)
                          | ({LANES{read_select_a_low[A_EXCHANGE]}} & exchange_forward);
  assign forward_select_b = {LANES{read_select_b_low[B_VECTOR]}} & vector_forward;

  // Partial sums
  logic [31:0] partial_sum [PARTIAL_COUNT];
  logic [31:0] fma_result;
  logic [31:0] partial_value;
  logic [31:0] source_value;

  // Registers 12 to 15 read as +0
  function automatic logic [15:0] partial_read(input logic [PARTIAL_COUNT:0] select, input logic [15:0] registers [PARTIAL_COUNT], input logic [15:0] result);
    logic [15:0] value;
    value = {16{select[PARTIAL_COUNT]}} & result;
    for (int k = 0; k < PARTIAL_COUNT; k++) begin
      value = value | ({16{select[k]}} & registers[k]);
    end
    return value;
  endfunction

  logic [15:0] partial_low_half  [PARTIAL_COUNT];
  logic [15:0] partial_high_half [PARTIAL_COUNT];

  for (genvar k = 0; k < PARTIAL_COUNT; k++) begin : g_partial_half
    assign partial_low_half[k]  = partial_sum[k][15:0];
    assign partial_high_half[k] = partial_sum[k][31:16];
  end

  assign partial_value[15:0]  = partial_read(read_partial_low, partial_low_half, fma_result[15:0]);
  assign partial_value[31:16] = partial_read(read_partial_high, partial_high_half, fma_result[31:16]);
  assign source_value[15:0]   = partial_read(read_source_low, partial_low_half, fma_result[15:0]);
  assign source_value[31:16]  = partial_read(read_source_high, partial_high_half, fma_result[31:16]);

  // CLEAR writes 1.0 on the diagonal and +0 elsewhere, SETR multiplies 1.0 by R
  logic        constant_one;
  logic [31:0] read_constant;

  assign constant_one  = read_constant_one | (read_constant_diagonal & (read_row == read_column));
  assign read_constant = constant_one ? FLOAT_ONE : FLOAT_POSITIVE_ZERO;

  // Early operands, from registers only
  logic [31:0] early_a;
  logic [31:0] early_b;

  assign early_a = ({32{read_early_a[EARLY_A_PARTIAL]}} & partial_value)
                 | ({32{read_early_a[EARLY_A_SOURCE]}} & source_value)
                 | ({32{read_early_a[EARLY_A_CONSTANT]}} & read_constant);

  assign early_b = ({32{read_early_b[EARLY_B_ONE]}} & FLOAT_ONE)
                 | ({32{read_early_b[EARLY_B_RECIPROCAL]}} & recip_value)
                 | ({32{read_early_b[EARLY_B_PARTIAL]}} & partial_value);

  // Late operands
  // Bank and vector data arrive late in this cycle, so each of them passes
  // one AND-OR level to the operand registers of the FMA.
  logic [31:0] bank_factor;
  logic [31:0] bank_stamp;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  assign bank_factor = bank_read_data[31:0];
  assign bank_stamp  = bank_read_data[63:32];

  assign operand_a[15:0] = ({16{read_select_a_low[A_FACTOR]}} & bank_factor[15:0])
                         | ({16{read_select_a_low[A_STAMP]}} & bank_stamp[15:0])
                         | ({16{read_select_a_low[A_VECTOR]}} & vector_read_data[15:0])
                         | ({16{read_select_a_low[A_EXCHANGE]}} & exchange_read_data[15:0])
                         | ({16{read_select_a_low[A_EARLY]}} & early_a[15:0]);

  assign operand_a[31:16] = ({16{read_select_a_high[A_FACTOR]}} & bank_factor[31:16])
                          | ({16{read_select_a_high[A_STAMP]}} & bank_stamp[31:16])
                          | ({16{read_select_a_high[A_VECTOR]}} & vector_read_data[31:16])
                          | ({16{read_select_a_high[A_EXCHANGE]}} & exchange_read_data[31:16])
                          | ({16{read_select_a_high[A_EARLY]}} & early_a[31:16]);

  assign operand_b[15:0] = ({16{read_select_b_low[B_VECTOR]}} & vector_read_data[15:0])
                         | ({16{read_select_b_low[B_EARLY]}} & early_b[15:0]);

  assign operand_b[31:16] = ({16{read_select_b_high[B_VECTOR]}} & vector_read_data[31:16])
                          | ({16{read_select_b_high[B_EARLY]}} & early_b[31:16]);

  // Pivot to the reciprocal, +0 while no pivot is read
  assign pivot_value = ({32{pivot_factor}} & bank_factor)
                     | ({32{pivot_stamp}} & bank_stamp);

  // Result register of one cycle before
  logic [31:0] previous_result;

  always_ff @(posedge lane_clk) begin
    previous_result <= fma_result;
  end

  // ---- Stages 2 to 5: factor line and addend ------------------------------

  // An op that writes the entry six to eight cycles before its consumer has
  // its result in the result register while the consumer's factor line is
  // in stages 3 to 5. The line takes that result in the stage after the
  // writer's stage-10 match.
  logic [4:2] line_forward_next;
  (* keep *) logic [4:3] line_forward_low;
  (* keep *) logic [4:3] line_forward_high;

  for (genvar stage = 2; stage <= 4; stage++) begin : g_line_forward
    assign line_forward_next[stage] = stage_addend_factor[stage] & stage_bank_write[10] & (stage_entry[10] == stage_entry[stage]);
  end

  always_ff @(posedge lane_clk) begin
    line_forward_low  <= line_forward_next[3:2];
    line_forward_high <= line_forward_next[3:2];
  end

  // PUBSCALE writes the factor as read to XR as a move, while the FMA forms
  // F x R, so the line cleans it up as the FMA rounds.
  function automatic logic [31:0] moved(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    if (value[30:23] == 8'h00) begin
      result = {value[31], 31'h0};
    end
    if ((value[30:23] == 8'hff) && (value[22:0] != 23'h0)) begin
      result = FLOAT_QUIET_NAN;
    end
    return result;
  endfunction

  // The own factor as read, or a result that the bank read missed, enters
  // the line in stage 2
  logic [31:0] factor_line [3:9];

  always_ff @(posedge lane_clk) begin
    factor_line[3][15:0]  <= ({16{read_line_low[LINE_FACTOR]}} & bank_factor[15:0])
                           | ({16{read_line_low[LINE_STAMP]}} & bank_stamp[15:0])
                           | ({16{read_line_low[LINE_RESULT]}} & fma_result[15:0])
                           | ({16{read_line_low[LINE_PREVIOUS]}} & previous_result[15:0]);
    factor_line[3][31:16] <= ({16{read_line_high[LINE_FACTOR]}} & bank_factor[31:16])
                           | ({16{read_line_high[LINE_STAMP]}} & bank_stamp[31:16])
                           | ({16{read_line_high[LINE_RESULT]}} & fma_result[31:16])
                           | ({16{read_line_high[LINE_PREVIOUS]}} & previous_result[31:16]);
    for (int stage = 4; stage <= 5; stage++) begin
      factor_line[stage][15:0]  <= line_forward_low[stage-1] ? fma_result[15:0] : factor_line[stage-1][15:0];
      factor_line[stage][31:16] <= line_forward_high[stage-1] ? fma_result[31:16] : factor_line[stage-1][31:16];
    end
    for (int stage = 6; stage <= 9; stage++) begin
      factor_line[stage] <= factor_line[stage-1];
    end
  end

  // The addend is read in stage 5, a partial sum from P or from the result
  // register of the op that writes P at the end of that cycle
  logic                     addend_bypass;
  logic [PARTIAL_COUNT+1:0] addend_select_next;
  (* keep *) logic [PARTIAL_COUNT+1:0] addend_select_low;
  (* keep *) logic [PARTIAL_COUNT+1:0] addend_select_high;
  logic                     addend_negative_zero;
  logic [31:0]              addend_value;

  assign addend_bypass = stage_partial_write[10] & (stage_partial_index[10] == stage_partial_index[4]);

  always_comb begin
    addend_select_next = '0;
    if (stage_addend_partial[4]) begin
      addend_select_next[PARTIAL_COUNT:0] = partial_select(stage_partial_index[4], addend_bypass);
    end
    if (stage_addend_factor[4]) begin
      addend_select_next[ADDEND_RESULT] = line_forward_next[4];
      addend_select_next[ADDEND_FACTOR] = ~line_forward_next[4];
    end
  end

  always_ff @(posedge lane_clk) begin
    addend_select_low    <= addend_select_next;
    addend_select_high   <= addend_select_next;
    addend_negative_zero <= ~stage_addend_partial[4] & ~stage_addend_factor[4];
  end

  assign addend_value[15:0]  = partial_read(addend_select_low[PARTIAL_COUNT:0], partial_low_half, fma_result[15:0])
                             | ({16{addend_select_low[ADDEND_FACTOR]}} & factor_line[5][15:0]);
  assign addend_value[31:16] = partial_read(addend_select_high[PARTIAL_COUNT:0], partial_high_half, fma_result[31:16])
                             | ({16{addend_select_high[ADDEND_FACTOR]}} & factor_line[5][31:16])
                             | ({16{addend_negative_zero}} & FLOAT_NEGATIVE_ZERO[31:16]);

  // ---- Stages 3 to 9: FMA and tag pipeline --------------------------------

  logic [31:0] fma_round;

  nsv_fma #(
    .LANES (LANES)
  ) u_fma (
    .clk              (lane_clk),
    .enable           (1'b1),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .operand_c        (addend_value),
    .negate           (read_negate),
    .forward_select_a (forward_select_a),
    .forward_select_b (forward_select_b),
    .forward_data     (lane_forward_data),
    .raw_write        (stage_raw_write[9]),
    .raw_value        (moved(factor_line[9])),
    .result           (fma_round),
    .write_data       (vector_write_data)
  );

  // The bank and partial-sum writes keep the lane latency, so the rounded
  // result waits one register before them.
  always_ff @(posedge lane_clk) begin
    fma_result <= fma_round;
  end

  // The fold and clear predicates need the looked-up row and column, so they
  // are applied here rather than in the address stage.
  logic row_matches;
  logic column_matches;
  logic row_cleared;
  logic write_allowed;

  assign row_matches    = read_mod_is_node & (read_mod_representative == read_row);
  assign column_matches = read_mod_is_node & (read_mod_representative == read_column);
  assign row_cleared    = is_cleared(node_cleared, {1'b0, read_row});
  assign write_allowed  = ~(read_check[CHECK_FOLD_ROW] & ~row_matches)
                        & ~(read_check[CHECK_FOLD_COLUMN] & ~column_matches)
                        & ~(read_check[CHECK_CLEARED_ROW] & ~row_cleared);

  // Tags enter in stage 2, each register written in one block
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      stage_active              <= '0;
      stage_bank_write          <= '0;
      stage_partial_write       <= '0;
      stage_vector_write        <= '0;
    end else begin
      stage_active[2]           <= entry_active;
      stage_bank_write[2]       <= entry_active & decode_bank_write;
      stage_partial_write[2]    <= entry_active & decode_partial_write;
      stage_vector_write[2]     <= entry_active & decode_vector_write;
      stage_active[11:3]        <= stage_active[10:2];
      stage_bank_write[3]       <= stage_bank_write[2] & write_allowed;
      stage_bank_write[11:4]    <= stage_bank_write[10:3];
      stage_partial_write[11:3] <= stage_partial_write[10:2];
      stage_vector_write[10:3]  <= stage_vector_write[9:2];
    end
  end

  always_ff @(posedge lane_clk) begin
    stage_entry[2]          <= entry_a;
    stage_partial_index[2]  <= entry_b;
    stage_vector_region[2]  <= decode_vector_write_region;
    stage_vector_index[2]   <= decode_vector_write_index;
    stage_raw_write[2]      <= decode_raw_write;
    stage_addend_factor[2]  <= entry_active & decode_addend_factor;
    stage_addend_partial[2] <= entry_active & decode_addend_partial;
    for (int stage = 3; stage <= 11; stage++) begin
      stage_entry[stage]         <= stage_entry[stage-1];
      stage_partial_index[stage] <= stage_partial_index[stage-1];
    end
    for (int stage = 3; stage <= 10; stage++) begin
      stage_vector_region[stage] <= stage_vector_region[stage-1];
      stage_vector_index[stage]  <= stage_vector_index[stage-1];
    end
    for (int stage = 3; stage <= 9; stage++) begin
      stage_raw_write[stage] <= stage_raw_write[stage-1];
    end
    stage_addend_factor[4:3]  <= stage_addend_factor[3:2];
    stage_addend_partial[4:3] <= stage_addend_partial[3:2];
  end

  // ---- Stage 11: bank and partial-sum writes ------------------------------

  // Partial-sum write
  always_ff @(posedge lane_clk) begin
    if (stage_partial_write[11]) begin
      partial_sum[stage_partial_index[11]] <= fma_result;
    end
  end

  // Bank write, factor half for results and both halves for loads
  assign bank_write_enable      = stage_bank_write[11] | load_bank_write;
  assign bank_write_address     = load_bank_write ? load_address : stage_entry[11];
  assign bank_write_data[63:32] = load_data[63:32];
  assign bank_write_data[31:0]  = load_bank_write ? load_data[31:0] : fma_result;
  assign bank_write_mask        = {{32{load_bank_write}}, 32'hffffffff};

  // ---- Stage 10: vector write ---------------------------------------------

  assign vector_write_enable = stage_vector_write[10];
  assign vector_write_region = stage_vector_region[10];
  assign vector_write_index  = stage_vector_index[10];

  // The vector ignores writes to INJ and BG and beyond a region's size, and
  // the forward of the cycle before must ignore the same writes.
  logic [2:0] next_region;
  logic [4:0] next_index;

  assign next_region    = stage_vector_region[9];
  assign next_index     = stage_vector_index[9];
  assign forward_valid  = stage_vector_write[9]
                        & ((next_region == REGION_BR)
                        | (((next_region == REGION_W) | (next_region == REGION_XR) | (next_region == REGION_XC))
                        & (next_index < 5'(NODE_COUNT))));
  assign forward_region = next_region;
  assign forward_index  = next_index;

  // Restored bits, cleared as an elimination section starts
  always_ff @(posedge lane_clk) begin
    if (rst || elimination_start) begin
      restored <= '0;
    end else if (stage_bank_write[11]) begin
      restored[stage_entry[11]] <= 1'b1;
    end
  end

  // Activity
  assign busy = entry_active | (|stage_active);

endmodule
