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
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_read
    logic [2:0] region;
    logic [4:0] index;
    logic [4:0] exchange_index;

    assign region         = vector_read_region[3*lane +: 3];
    assign index          = vector_read_index[5*lane +: 5];
    assign exchange_index = exchange_read_index[5*lane +: 5];

    assign vector_read_data[32*lane +: 32]   = read_element(region, index, working, injection, branch, row_exchange, column_exchange, branch_conductance);
    assign exchange_read_data[32*lane +: 32] = node_element(column_exchange, exchange_index);
  end

  // Event unit port
  assign event_read_data = read_element(event_read_region, event_read_index, working, injection, branch, row_exchange, column_exchange, branch_conductance);

  // Output port, two elements a pair
  // Only W and BR are streamed out, so the other regions read +0 here to
  // keep this port's multiplexer small.
  logic [2:0] output_region;

  assign output_region = (output_read_region == REGION_W || output_read_region == REGION_BR) ? output_read_region : REGION_NONE;

  assign output_read_data[31:0]  = read_element(output_region, {output_read_pair, 1'b0}, working, injection, branch, row_exchange, column_exchange, branch_conductance);
  assign output_read_data[63:32] = read_element(output_region, {output_read_pair, 1'b1}, working, injection, branch, row_exchange, column_exchange, branch_conductance);

  // ---- Writes -------------------------------------------------------------

  // Lane write decode
  logic [LANES-1:0] lane_enable;
  logic [2:0]       lane_region [LANES];
  logic [4:0]       lane_index  [LANES];
  logic [31:0]      lane_data   [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_write
    assign lane_enable[lane] = vector_write_enable[lane];
    assign lane_region[lane] = vector_write_region[3*lane +: 3];
    assign lane_index[lane]  = vector_write_index[5*lane +: 5];
    assign lane_data[lane]   = vector_write_data[32*lane +: 32];
  end

  // Lanes are applied from the highest down, so the lowest lane wins a
  // collision on one element.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NODE_COUNT; e++) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_enable[lane] && (lane_index[lane] == 5'(e))) begin
          if (lane_region[lane] == REGION_W) begin
            working[e] <= lane_data[lane];
          end
          if (lane_region[lane] == REGION_XR) begin
            row_exchange[e] <= lane_data[lane];
          end
          if (lane_region[lane] == REGION_XC) begin
            column_exchange[e] <= lane_data[lane];
          end
        end
      end
    end
  end

  // Branch buffer, lane writes over event writes
  always_ff @(posedge clk) begin
    for (int e = 0; e < BRANCH_COUNT; e++) begin
      if (event_write && (event_write_index == 5'(e))) begin
        branch[e] <= event_write_data;
      end
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_enable[lane] && (lane_region[lane] == REGION_BR) && (lane_index[lane] == 5'(e))) begin
          branch[e] <= lane_data[lane];
        end
      end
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
