// ==== nsv_vector.sv: working vector regions and their ports ================

module nsv_vector
  import nsv_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // Lane read ports, lane l at [l*width +: width]
  input  logic [3*LANES-1:0]    vector_read_region,
  input  logic [5*LANES-1:0]    vector_read_index,
  output logic [32*LANES-1:0]   vector_read_data,
  input  logic [5*LANES-1:0]    exchange_read_index,
  output logic [32*LANES-1:0]   exchange_read_data,

  // Lane write ports
  input  logic [LANES-1:0]      vector_write_enable,
  input  logic [3*LANES-1:0]    vector_write_region,
  input  logic [5*LANES-1:0]    vector_write_index,
  input  logic [32*LANES-1:0]   vector_write_data,

  // Injection
  input  logic                  inject_write,
  input  logic [3:0]            inject_pair,
  input  logic [63:0]           inject_data,
  input  logic                  inject_fill_zero,
  input  logic                  arrival_clear,
  output logic [23:0]           arrived,

  // Event unit
  input  logic [2:0]            event_read_region,
  input  logic [4:0]            event_read_index,
  output logic [31:0]           event_read_data,
  input  logic                  event_write,
  input  logic [4:0]            event_write_index,
  input  logic [31:0]           event_write_data,
  input  logic [2:0]            event_second_region,
  input  logic [4:0]            event_second_index,
  output logic [31:0]           event_second_data,
  input  logic                  event_zero,
  input  logic [BRANCH_COUNT-1:0] event_zero_mask,

  // Output
  input  logic [2:0]            output_read_region,
  input  logic [3:0]            output_read_pair,
  output logic [63:0]           output_read_data,

  // Branch conductance load
  input  logic                  bg_write,
  input  logic [4:0]            bg_index,
  input  logic [31:0]           bg_data
);

  // ---- Storage ------------------------------------------------------------

  logic [31:0] working            [NODE_COUNT];
  logic [31:0] injection          [NODE_COUNT];
  logic [31:0] branch             [BRANCH_COUNT];
  logic [31:0] row_exchange       [NODE_COUNT];
  logic [31:0] column_exchange    [NODE_COUNT];
  logic [31:0] branch_conductance [BRANCH_COUNT];

  // ---- Reads --------------------------------------------------------------

  // Element of a region, +0 beyond its size and for codes 6 and 7
  typedef logic [31:0] node_array_t   [NODE_COUNT];
  typedef logic [31:0] branch_array_t [BRANCH_COUNT];

  function automatic logic [31:0] node_element(input node_array_t elements, input logic [4:0] index);
    logic [31:0] result;
    result = 32'h0;
    for (int e = 0; e < NODE_COUNT; e++) begin
      if (index == 5'(e)) begin
        result = elements[e];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] read_element(
    input logic [2:0]    region,
    input logic [4:0]    index,
    input node_array_t   w_elements,
    input node_array_t   inj_elements,
    input branch_array_t br_elements,
    input node_array_t   xr_elements,
    input node_array_t   xc_elements,
    input branch_array_t bg_elements
  );
    logic [31:0] result;
    case (region)
      REGION_W:   result = node_element(w_elements, index);
      REGION_INJ: result = node_element(inj_elements, index);
      REGION_BR:  result = br_elements[index];
      REGION_XR:  result = node_element(xr_elements, index);
      REGION_XC:  result = node_element(xc_elements, index);
      REGION_BG:  result = bg_elements[index];
      default:    result = 32'h0;
    endcase
    return result;
  endfunction

  // Lane ports
  // Every lane decodes the same word, whose class and aux fix the region, so
  // in a cycle the lanes read one region or none (codes 6 and 7). The region
  // is selected once, as the AND of the lanes' codes, and each lane picks its
  // element from those 32. A lane that presents another region in the same
  // cycle reads wrong data.
  logic [2:0]  shared_region;
  logic [31:0] region_row [BRANCH_COUNT];

  always_comb begin
    shared_region = 3'b111;
    for (int lane = 0; lane < LANES; lane++) begin
      shared_region = shared_region & vector_read_region[3*lane +: 3];
    end
  end

  for (genvar e = 0; e < BRANCH_COUNT; e++) begin : g_region_row
    assign region_row[e] = read_element(shared_region, 5'(e), working, injection, branch, row_exchange, column_exchange, branch_conductance);
  end

  // A lane write is forwarded to a read of its element in its own write
  // cycle, the lowest lane first. The match runs beside the element
  // multiplexer, so only the last select is added to the read path.
  logic [LANES-1:0] write_effective;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write_effective
    logic [2:0] region;
    logic [4:0] index;

    assign region = vector_write_region[3*lane +: 3];
    assign index  = vector_write_index[5*lane +: 5];

    assign write_effective[lane] = vector_write_enable[lane]
                                 & ((region == REGION_BR)
                                 | (((region == REGION_W) | (region == REGION_XR) | (region == REGION_XC)) & (index < 5'(NODE_COUNT))));
  end

  function automatic logic [31:0] forwarded(
    input logic [2:0]          region,
    input logic [4:0]          index,
    input logic [31:0]         stored,
    input logic [LANES-1:0]    effective,
    input logic [3*LANES-1:0]  regions,
    input logic [5*LANES-1:0]  indices,
    input logic [32*LANES-1:0] data
  );
    logic [31:0] value;
    logic        taken;
    logic        hit;
    value = 32'h0;
    taken = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      hit   = effective[lane] & (regions[3*lane +: 3] == region) & (indices[5*lane +: 5] == index) & ~taken;
      value = value | ({32{hit}} & data[32*lane +: 32]);
      taken = taken | hit;
    end
    return taken ? value : stored;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_read
    logic [2:0] region;
    logic [4:0] index;
    logic [4:0] exchange_index;

    assign region         = vector_read_region[3*lane +: 3];
    assign index          = vector_read_index[5*lane +: 5];
    assign exchange_index = exchange_read_index[5*lane +: 5];

    assign vector_read_data[32*lane +: 32]   = (region > REGION_BG) ? 32'h0
                                             : forwarded(region, index, region_row[index], write_effective, vector_write_region, vector_write_index, vector_write_data);
    assign exchange_read_data[32*lane +: 32] = forwarded(REGION_XC, exchange_index, node_element(column_exchange, exchange_index),
                                                         write_effective, vector_write_region, vector_write_index, vector_write_data);
  end

  // Event unit ports
  assign event_read_data   = read_element(event_read_region, event_read_index, working, injection, branch, row_exchange, column_exchange, branch_conductance);
  assign event_second_data = (event_second_region == REGION_W) ? node_element(working, event_second_index) : FLOAT_POSITIVE_ZERO;

  // Output port, two elements a pair
  // Only W and BR are streamed out, so the other regions read +0 here to
  // keep this port's multiplexer small.
  logic [2:0] output_region;

  assign output_region = (output_read_region == REGION_W || output_read_region == REGION_BR) ? output_read_region : REGION_NONE;

  assign output_read_data[31:0]  = read_element(output_region, {output_read_pair, 1'b0}, working, injection, branch, row_exchange, column_exchange, branch_conductance);
  assign output_read_data[63:32] = read_element(output_region, {output_read_pair, 1'b1}, working, injection, branch, row_exchange, column_exchange, branch_conductance);

  // ---- Writes -------------------------------------------------------------

  // Each element takes the lowest lane that writes it, else keeps its value.
  // The select is resolved once for each element and shared by its 32 bits.
  function automatic logic [LANES:0] element_select(
    input logic [2:0]         region,
    input logic [4:0]         element,
    input logic [LANES-1:0]   enables,
    input logic [3*LANES-1:0] regions,
    input logic [5*LANES-1:0] indices
  );
    logic [LANES:0] select;
    logic           taken;
    taken = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      select[lane] = enables[lane]
                   & (regions[3*lane +: 3] == region)
                   & (indices[5*lane +: 5] == element)
                   & ~taken;
      taken = taken | select[lane];
    end
    select[LANES] = ~taken;
    return select;
  endfunction

  function automatic logic [31:0] element_next(input logic [LANES:0] select, input logic [32*LANES-1:0] data, input logic [31:0] held);
    logic [31:0] value;
    value = {32{select[LANES]}} & held;
    for (int lane = 0; lane < LANES; lane++) begin
      value = value | ({32{select[lane]}} & data[32*lane +: 32]);
    end
    return value;
  endfunction

  // Node-indexed regions
  for (genvar e = 0; e < NODE_COUNT; e++) begin : g_node_write
    logic [LANES:0] working_select;
    logic [LANES:0] row_select;
    logic [LANES:0] column_select;

    assign working_select = element_select(REGION_W, 5'(e), vector_write_enable, vector_write_region, vector_write_index);
    assign row_select     = element_select(REGION_XR, 5'(e), vector_write_enable, vector_write_region, vector_write_index);
    assign column_select  = element_select(REGION_XC, 5'(e), vector_write_enable, vector_write_region, vector_write_index);

    always_ff @(posedge clk) begin
      working[e]         <= element_next(working_select, vector_write_data, working[e]);
      row_exchange[e]    <= element_next(row_select, vector_write_data, row_exchange[e]);
      column_exchange[e] <= element_next(column_select, vector_write_data, column_exchange[e]);
    end
  end

  // Branch buffer, lane writes over event writes
  for (genvar e = 0; e < BRANCH_COUNT; e++) begin : g_branch_write
    logic [LANES:0] branch_select;
    logic [31:0]    branch_held;

    assign branch_select = element_select(REGION_BR, 5'(e), vector_write_enable, vector_write_region, vector_write_index);
    assign branch_held   = (event_write && (event_write_index == 5'(e))) ? event_write_data
                         : (event_zero && event_zero_mask[e]) ? FLOAT_POSITIVE_ZERO : branch[e];

    always_ff @(posedge clk) begin
      branch[e] <= element_next(branch_select, vector_write_data, branch_held);
    end
  end

  // Branch conductances
  always_ff @(posedge clk) begin
    for (int e = 0; e < BRANCH_COUNT; e++) begin
      if (bg_write && (bg_index == 5'(e))) begin
        branch_conductance[e] <= bg_data;
      end
    end
  end

  // Injection copy, a write taking precedence over the zero fill
  always_ff @(posedge clk) begin
    for (int e = 0; e < NODE_COUNT; e++) begin
      if (inject_fill_zero && (4'(e / 2) >= inject_pair)) begin
        injection[e] <= 32'h0;
      end
      if (inject_write && (4'(e / 2) == inject_pair)) begin
        injection[e] <= inject_data[32*(e % 2) +: 32];
      end
    end
  end

  // Arrival flags
  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= '0;
    end else begin
      for (int e = 0; e < NODE_COUNT; e++) begin
        if (arrival_clear) begin
          arrived[e] <= 1'b0;
        end
        if (inject_fill_zero && (4'(e / 2) >= inject_pair)) begin
          arrived[e] <= 1'b1;
        end
        if (inject_write && (4'(e / 2) == inject_pair)) begin
          arrived[e] <= 1'b1;
        end
      end
    end
  end

endmodule
