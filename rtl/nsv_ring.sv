// ============================================================================
// nsv_ring.sv : register ring node and core register access
// ============================================================================

module nsv_ring (
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Core domain
  input  logic        clk,
  input  logic        rst,

  // Register access in the core
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [15:0] register_write_data,
  input  logic [31:0] register_read_data,

  // Solution store
  output logic        store_read_request,
  output logic [6:0]  store_read_address,
  input  logic        store_read_valid,
  input  logic [63:0] store_read_data
);

  // Flit kinds
  localparam logic [3:0] KIND_ENUMERATE = 4'd1;
  localparam logic [3:0] KIND_READ      = 4'd2;
  localparam logic [3:0] KIND_WRITE     = 4'd3;

  // Status codes
  localparam logic [3:0] STATUS_DONE     = 4'd1;
  localparam logic [3:0] STATUS_ACCEPTED = 4'd2;
  localparam logic [3:0] STATUS_PENDING  = 4'd3;
  localparam logic [3:0] STATUS_BUSY     = 4'd4;
  localparam logic [3:0] STATUS_IN_RESET = 4'd5;

  // Registers served in the ring module
  localparam logic [7:0] ADDRESS_SOLUTION_ADDR = 8'd24;
  localparam logic [7:0] ADDRESS_SOLUTION_LOW  = 8'd25;
  localparam logic [7:0] ADDRESS_SOLUTION_HIGH = 8'd26;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        core_in_reset;
  logic        core_in_reset_ring;
  logic [31:0] register_value_core;

  nsv_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_core)
  );

  nsv_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  nsv_sync u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_ring)
  );

  // ==========================================================================
  // Ring domain: flit decode
  // ==========================================================================

  logic        data_phase;
  logic        addressed;
  logic [5:0]  node_address;

  logic [3:0]  flit_kind;
  logic [5:0]  flit_node;
  logic [7:0]  flit_register;
  logic        header_flit;
  logic        data_flit;
  logic        for_this_node;

  assign flit_kind     = ring_in_data[31:28];
  assign flit_node     = ring_in_data[27:22];
  assign flit_register = ring_in_data[21:14];
  assign header_flit   = ring_in_valid & ~data_phase;
  assign data_flit     = ring_in_valid & data_phase;
  assign for_this_node = header_flit & addressed & (flit_node == node_address);

  // Handshake state
  logic        write_waiting;
  logic        read_waiting;
  logic        handshake_open;
  logic        held_write;
  logic [7:0]  held_register;
  logic [15:0] held_data;

  logic        hold_valid;
  logic [7:0]  hold_register;
  logic [31:0] hold_data;
  logic [31:0] read_value;

  // The closing cycle is still part of the handshake, since the hold is
  // loaded at its edge
  assign handshake_open = request | acknowledge_ring | write_waiting | read_waiting;

  // Answer to an access for this node
  logic       read_access;
  logic       write_access;
  logic       answer_done;
  logic       start_read;
  logic       start_write;
  logic [3:0] answer;

  assign read_access  = for_this_node & (flit_kind == KIND_READ);
  assign write_access = for_this_node & (flit_kind == KIND_WRITE);

  always_comb begin
    answer      = STATUS_BUSY;
    answer_done = 1'b0;
    start_read  = 1'b0;
    start_write = 1'b0;
    if (core_in_reset_ring) begin
      answer = STATUS_IN_RESET;
    end else if (read_access & hold_valid & (hold_register == flit_register)) begin
      answer      = STATUS_DONE;
      answer_done = 1'b1;
    end else if (handshake_open) begin
      answer = STATUS_BUSY;
    end else if (read_access) begin
      answer     = STATUS_PENDING;
      start_read = 1'b1;
    end else begin
      answer      = STATUS_ACCEPTED;
      start_write = write_access;
    end
  end

  // ==========================================================================
  // Ring domain: output flit
  // ==========================================================================

  logic replace_data;

  // A packet whose header came in reset is dropped whole, so its data flit
  // goes too when the reset ends between the two.
  logic header_dropped;

  always_ff @(posedge ring_clk) begin
    header_dropped <= header_flit & ring_rst;
    ring_out_valid <= ring_in_valid & ~ring_rst & ~(data_flit & header_dropped);
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_in_data;
    if (header_flit & (flit_kind == KIND_ENUMERATE)) begin
      ring_out_data[27:22] <= flit_node + 6'd1;
    end
    if (read_access | write_access) begin
      ring_out_data[13:10] <= answer;
    end
    if (data_flit & replace_data) begin
      ring_out_data <= hold_data;
    end
  end

  // ==========================================================================
  // Ring domain: node state
  // ==========================================================================

  // The flit phase follows the input in reset as well, and settles on the
  // first cycle without a flit.
  always_ff @(posedge ring_clk) begin
    data_phase <= header_flit;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      addressed    <= 1'b0;
      node_address <= 6'd0;
      replace_data <= 1'b0;
    end else begin
      replace_data <= answer_done;
      if (header_flit & (flit_kind == KIND_ENUMERATE) & ~addressed) begin
        addressed    <= 1'b1;
        node_address <= flit_node;
      end
    end
  end

  // Handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_in_reset_ring) begin
      request       <= 1'b0;
      write_waiting <= 1'b0;
      read_waiting  <= 1'b0;
      hold_valid    <= 1'b0;
    end else begin
      if (start_read) begin
        request       <= 1'b1;
        held_write    <= 1'b0;
        held_register <= flit_register;
        hold_valid    <= 1'b0;
      end

      // A write raises the request once its data flit is held
      if (start_write) begin
        write_waiting <= 1'b1;
        held_write    <= 1'b1;
        held_register <= flit_register;
        hold_valid    <= 1'b0;
      end
      if (write_waiting) begin
        write_waiting <= 1'b0;
        request       <= data_flit;
        held_data     <= ring_in_data[15:0];
      end

      if (answer_done) begin
        hold_valid <= 1'b0;
      end

      // The core's value is taken at the acknowledge and held at the close
      if (request & acknowledge_ring) begin
        request      <= 1'b0;
        read_waiting <= ~held_write;
        read_value   <= register_value_core;
      end
      if (~request & ~acknowledge_ring & read_waiting) begin
        read_waiting  <= 1'b0;
        hold_valid    <= 1'b1;
        hold_register <= held_register;
        hold_data     <= read_value;
      end
    end
  end

  // ==========================================================================
  // Core domain: register access
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_STORE,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic          command_write;
  logic [6:0]    solution_address;

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state       <= ACCESS_IDLE;
      acknowledge        <= 1'b0;
      register_write     <= 1'b0;
      store_read_request <= 1'b0;
      solution_address   <= 7'd0;
    end else begin
      register_write <= 1'b0;
      case (access_state)
        // Address and data are held in the ring domain while the request is high
        ACCESS_IDLE: begin
          if (request_core) begin
            command_write       <= held_write;
            register_address    <= held_register;
            register_write_data <= held_data;
            access_state        <= ACCESS_EXECUTE;
          end
        end

        ACCESS_EXECUTE: begin
          if (command_write) begin
            if (register_address == ADDRESS_SOLUTION_ADDR) begin
              solution_address <= register_write_data[6:0];
            end else begin
              register_write <= 1'b1;
            end
            acknowledge  <= 1'b1;
            access_state <= ACCESS_DONE;
          end else if ((register_address == ADDRESS_SOLUTION_LOW)
                     | (register_address == ADDRESS_SOLUTION_HIGH)) begin
            store_read_request <= 1'b1;
            access_state       <= ACCESS_STORE;
          end else begin
            if (register_address == ADDRESS_SOLUTION_ADDR) begin
              register_value_core <= {25'd0, solution_address};
            end else begin
              register_value_core <= register_read_data;
            end
            acknowledge  <= 1'b1;
            access_state <= ACCESS_DONE;
          end
        end

        ACCESS_STORE: begin
          if (store_read_valid) begin
            store_read_request  <= 1'b0;
            register_value_core <= register_address[0] ? store_read_data[31:0]
                                                       : store_read_data[63:32];
            acknowledge         <= 1'b1;
            access_state        <= ACCESS_DONE;
          end
        end

        default: begin
          if (~request_core) begin
            acknowledge  <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign store_read_address = solution_address;

endmodule
