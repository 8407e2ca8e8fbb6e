// ============================================================================
// s2_m97_probe.sv : ring node with its registers brought out
// ============================================================================

module ring_probe (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         clk,
  input  logic         rst,
  output logic         register_write,
  output logic [7:0]   register_address,
  output logic [15:0]  register_write_data,
  input  logic [31:0]  register_read_data,
  output logic         store_read_request,
  output logic [6:0]   store_read_address,
  input  logic         store_read_valid,
  input  logic [63:0]  store_read_data,

  // Registers
  output logic [187:0] state,
  output logic [15:0]  held_data,
  output logic         held_write,
  output logic         request,
  output logic         request_stage1,
  output logic         request_stage2,
  output logic         write_waiting,
  output logic [1:0]   access_state,
  output logic         command_write
);

  nsv_ring u_ring (.*);

  assign held_data      = u_ring.held_data;
  assign held_write     = u_ring.held_write;
  assign request        = u_ring.request;
  assign request_stage1 = u_ring.u_request_sync.stage1;
  assign request_stage2 = u_ring.u_request_sync.stage2;
  assign write_waiting  = u_ring.write_waiting;
  assign access_state   = 2'(u_ring.access_state);
  assign command_write  = u_ring.command_write;

  // Every register but held_data and register_write_data
  assign state = {u_ring.ring_out_valid, u_ring.ring_out_data, u_ring.header_dropped, u_ring.data_phase,
                  u_ring.addressed, u_ring.node_address, u_ring.replace_data, u_ring.request,
                  u_ring.write_waiting, u_ring.read_waiting, u_ring.hold_valid, u_ring.held_write,
                  u_ring.held_register, u_ring.read_value, u_ring.hold_register, u_ring.hold_data,
                  u_ring.u_acknowledge_sync.stage1, u_ring.u_acknowledge_sync.stage2,
                  u_ring.u_core_reset_sync.stage1, u_ring.u_core_reset_sync.stage2,
                  u_ring.core_in_reset, 2'(u_ring.access_state), u_ring.acknowledge, u_ring.register_write,
                  u_ring.register_address, u_ring.command_write, u_ring.solution_address,
                  u_ring.store_read_request, u_ring.register_value_core,
                  u_ring.u_request_sync.stage1, u_ring.u_request_sync.stage2};

endmodule
