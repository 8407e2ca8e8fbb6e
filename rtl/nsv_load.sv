// ============================================================================
// nsv_load.sv : load port, packet decode and port arbitration
// ============================================================================

module nsv_load #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Pins
  input  logic [63:0]      tdata,
  input  logic             tvalid,
  input  logic             tlast,
  input  logic             header,
  output logic             tready,

  // Arbitration with the gate port
  input  logic             gate_tvalid,
  input  logic             gate_transfer,
  output logic             gate_open,
  input  logic             step_done,
  output logic             engine_idle,

  // Packet events
  output logic             beat,
  output logic             error,

  // Writes
  output logic [LANES-1:0] bank_write,
  output logic [LANES-1:0] index_write,
  output logic             schedule_write,
  output logic             table_write,
  output logic             config_write,
  output logic             conductance_write,
  output logic [8:0]       write_address,
  output logic [63:0]      write_data
);

  // Load targets
  localparam logic [3:0] TARGET_BANK        = 4'd0;
  localparam logic [3:0] TARGET_INDEX       = 4'd1;
  localparam logic [3:0] TARGET_SCHEDULE    = 4'd2;
  localparam logic [3:0] TARGET_TABLE       = 4'd3;
  localparam logic [3:0] TARGET_CONFIG      = 4'd4;
  localparam logic [3:0] TARGET_CONDUCTANCE = 4'd5;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic step_active;
  logic gate_pending;
  logic arbitrating;
  logic load_transfer;

  assign load_transfer = tvalid & tready;
  assign arbitrating   = ~step_active & ~gate_pending & ~tready;
  assign gate_open     = arbitrating & ~tvalid & gate_tvalid;
  assign engine_idle   = arbitrating;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_active  <= 1'b0;
      gate_pending <= 1'b0;
      tready       <= 1'b0;
    end else begin
      if (gate_open) begin
        gate_pending <= 1'b1;
      end else if (gate_transfer) begin
        gate_pending <= 1'b0;
      end

      if (gate_transfer) begin
        step_active <= 1'b1;
      end else if (step_done) begin
        step_active <= 1'b0;
      end

      if (arbitrating & tvalid) begin
        tready <= 1'b1;
      end else if (load_transfer & tlast) begin
        tready <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic load_clk;
  logic beat_valid;
  logic write_active;

  nsv_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | tready | beat_valid | write_active),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_header;

  always_ff @(posedge load_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load_transfer;
    end
  end

  always_ff @(posedge load_clk) begin
    beat_data   <= tdata;
    beat_last   <= tlast;
    beat_header <= header;
  end

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  logic       expect_header;
  logic       faulted;
  logic [3:0] target;
  logic [3:0] lane;
  logic [9:0] address;

  // Header checks
  logic [3:0] header_target;
  logic [3:0] header_lane;
  logic       header_bad;

  assign header_target = beat_data[63:60];
  assign header_lane   = beat_data[59:56];
  assign header_bad    = (header_target > TARGET_CONDUCTANCE)
                       | ((header_target <= TARGET_INDEX) & (header_lane >= 4'(LANES)));

  // Last address of the target
  logic [9:0] last_address;

  always_comb begin
    case (target)
      TARGET_BANK,
      TARGET_INDEX:       last_address = 10'd63;
      TARGET_SCHEDULE:    last_address = 10'd511;
      TARGET_TABLE:       last_address = 10'd127;
      TARGET_CONFIG:      last_address = 10'd8;
      default:            last_address = 10'd31;
    endcase
  end

  // Beat outcome
  logic header_fault;
  logic data_fault;
  logic data_write;

  assign header_fault = beat_valid & expect_header & (~beat_header | header_bad);
  assign data_fault   = beat_valid & ~expect_header & ~faulted
                      & (beat_header | (address > last_address));
  assign data_write   = beat_valid & ~expect_header & ~faulted & ~data_fault;

  always_ff @(posedge load_clk) begin
    if (rst) begin
      expect_header <= 1'b1;
      faulted       <= 1'b0;
    end else if (beat_valid) begin
      expect_header <= beat_last;
      if (beat_last) begin
        faulted <= 1'b0;
      end else if (header_fault | data_fault) begin
        faulted <= 1'b1;
      end
    end
  end

  always_ff @(posedge load_clk) begin
    if (beat_valid & expect_header) begin
      target  <= header_target;
      lane    <= header_lane;
      address <= {1'b0, beat_data[8:0]};
    end else if (data_write) begin
      address <= address + 10'd1;
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  always_ff @(posedge load_clk) begin
    if (rst) begin
      bank_write        <= '0;
      index_write       <= '0;
      schedule_write    <= 1'b0;
      table_write       <= 1'b0;
      config_write      <= 1'b0;
      conductance_write <= 1'b0;
      beat              <= 1'b0;
      error             <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        bank_write[l]  <= data_write & (target == TARGET_BANK) & (lane == 4'(l));
        index_write[l] <= data_write & (target == TARGET_INDEX) & (lane == 4'(l));
      end
      schedule_write    <= data_write & (target == TARGET_SCHEDULE);
      table_write       <= data_write & (target == TARGET_TABLE);
      config_write      <= data_write & (target == TARGET_CONFIG);
      conductance_write <= data_write & (target == TARGET_CONDUCTANCE);
      beat              <= beat_valid;
      error             <= header_fault | data_fault;
    end
  end

  always_ff @(posedge load_clk) begin
    if (data_write) begin
      write_address <= address[8:0];
      write_data    <= beat_data;
    end
  end

  assign write_active = beat | (|bank_write) | (|index_write) | schedule_write | table_write
                      | config_write | conductance_write | error;

endmodule
