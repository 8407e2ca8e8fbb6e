// ============================================================================
// nsv_stream_out.sv : solution stream master and solution store
// ============================================================================

module nsv_stream_out
  import nsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Pins
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic [1:0]  tuser,
  input  logic        tready,

  // Step control
  input  logic        start,
  input  logic        beats_release,
  input  logic        last_release,
  input  logic [4:0]  node_count,
  input  logic [5:0]  branch_count,
  input  logic        overrun,
  input  logic        singular,
  output logic        done,

  // Final elements
  input  logic [23:0] final_w,
  input  logic        final_br,
  input  logic        currents_done,

  // Vector output port
  output logic [2:0]  read_region,
  output logic [3:0]  read_pair,
  input  logic [63:0] read_data,

  // Solution store reads from the ring
  input  logic        store_read_request,
  input  logic [6:0]  store_read_address,
  output logic        store_read_valid,
  output logic [63:0] store_read_data
);

  // ==========================================================================
  // Beat fetch
  // ==========================================================================

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_VOLTAGE,
    FETCH_CURRENT,
    FETCH_ZERO
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [4:0]   fetch_pair;
  logic [4:0]   voltage_beats;
  logic [5:0]   current_beats;
  logic         voltage_odd;
  logic         current_odd;

  logic [4:0]   start_voltage_beats;
  logic [5:0]   start_current_beats;

  assign start_voltage_beats = 5'((6'(node_count) + 6'd1) >> 1);
  assign start_current_beats = 6'((7'(branch_count) + 7'd1) >> 1);

  // Next beat register
  logic        next_valid;
  logic [63:0] next_data;
  logic        next_last;
  logic [1:0]  next_user;

  // Output register at the pins, loaded straight from the fetch when the
  // next beat register is empty
  logic consume;
  logic fetch_more;
  logic fetch_direct;
  logic fetch_to_next;
  logic fetch_take;

  logic beat_final;

  assign consume       = ~tvalid | tready;
  assign fetch_more    = (fetch_state != FETCH_IDLE) & beat_final;
  assign fetch_direct  = fetch_more & ~next_valid & consume;
  assign fetch_to_next = fetch_more & (next_valid == consume);
  assign fetch_take    = fetch_direct | fetch_to_next;

  // Beat contents
  logic        fetch_last_pair;
  logic        fetch_final;
  logic        fetch_mask_high;
  logic [63:0] fetch_data;

  always_comb begin
    fetch_last_pair = 1'b0;
    fetch_final     = 1'b0;
    fetch_mask_high = 1'b0;
    read_region     = REGION_NONE;
    case (fetch_state)
      FETCH_VOLTAGE: begin
        read_region     = REGION_W;
        fetch_last_pair = (fetch_pair == voltage_beats - 5'd1);
        fetch_final     = fetch_last_pair & (current_beats == 6'd0);
        fetch_mask_high = fetch_last_pair & voltage_odd;
      end
      FETCH_CURRENT: begin
        read_region     = REGION_BR;
        fetch_last_pair = (6'(fetch_pair) == current_beats - 6'd1);
        fetch_final     = fetch_last_pair;
        fetch_mask_high = fetch_last_pair & current_odd;
      end
      FETCH_ZERO: begin
        fetch_last_pair = 1'b1;
        fetch_final     = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign read_pair  = fetch_pair[3:0];
  assign fetch_data = {read_data[63:32] & {32{~fetch_mask_high}}, read_data[31:0]};

  // A beat is fetched once its elements are final: both voltages of a pair
  // (the +0 high half of an odd count needs nothing), or every current. The
  // tlast beat also waits for the decision of the last pass.
  logic [15:0] pair_final;
  logic        elements_final;

  logic [15:0] low_final;

  for (genvar p = 0; p < 12; p++) begin : g_pair_final
    assign pair_final[p] = final_w[2*p] & final_w[2*p+1];
    assign low_final[p]  = final_w[2*p];
  end
  assign pair_final[15:12] = 4'd0;
  assign low_final[15:12]  = 4'd0;

  always_comb begin
    case (fetch_state)
      FETCH_VOLTAGE: elements_final = pair_final[fetch_pair[3:0]]
                                    | (fetch_mask_high & low_final[fetch_pair[3:0]]);
      FETCH_CURRENT: elements_final = final_br & currents_done;
      default:       elements_final = 1'b1;
    endcase
  end

  assign beat_final = beats_release & elements_final & (~fetch_final | last_release);

  // Fetch state
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state <= FETCH_IDLE;
    end else if (start) begin
      fetch_pair    <= 5'd0;
      voltage_beats <= start_voltage_beats;
      current_beats <= start_current_beats;
      voltage_odd   <= node_count[0];
      current_odd   <= branch_count[0];
      if (start_voltage_beats != 5'd0) begin
        fetch_state <= FETCH_VOLTAGE;
      end else if (start_current_beats != 6'd0) begin
        fetch_state <= FETCH_CURRENT;
      end else begin
        fetch_state <= FETCH_ZERO;
      end
    end else if (fetch_take) begin
      fetch_pair <= fetch_pair + 5'd1;
      if (fetch_final) begin
        fetch_state <= FETCH_IDLE;
      end else if (fetch_last_pair) begin
        fetch_pair  <= 5'd0;
        fetch_state <= FETCH_CURRENT;
      end
    end
  end

  // ==========================================================================
  // Next beat and output register
  // ==========================================================================

  logic [63:0] fetch_beat;
  logic [1:0]  fetch_user;
  logic        step_singular;

  assign fetch_beat = (fetch_state == FETCH_ZERO) ? 64'd0 : fetch_data;
  assign fetch_user = {fetch_final & overrun, step_singular};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      tvalid     <= 1'b0;
      done       <= 1'b0;
    end else begin
      next_valid <= fetch_to_next | (next_valid & ~consume);
      if (consume) begin
        tvalid <= next_valid | fetch_direct;
      end
      done <= tvalid & tready & tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_to_next) begin
      next_data <= fetch_beat;
      next_last <= fetch_final;
      next_user <= fetch_user;
    end
    if (consume) begin
      tdata <= next_valid ? next_data : fetch_beat;
    end
  end

  // Sideband, known from reset on. The singular mark is final once the last
  // elimination has ended, before the output starts, and goes on every beat.
  // The overrun mark goes on the tlast beat only.
  always_ff @(posedge clk) begin
    if (rst) begin
      tlast         <= 1'b0;
      tuser         <= 2'd0;
      step_singular <= 1'b0;
    end else begin
      if (consume) begin
        tlast <= next_valid ? next_last : fetch_final;
        tuser <= next_valid ? next_user : fetch_user;
      end
      if (start) begin
        step_singular <= singular;
      end
    end
  end

  // ==========================================================================
  // Solution store
  // ==========================================================================

  // Each beat is written one cycle after it enters the output register,
  // from that register, so the store sees no pin timing.
  logic       store_write;
  logic [5:0] store_beat;
  logic       step_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write <= 1'b0;
      store_beat  <= 6'd0;
      step_parity <= 1'b0;
    end else begin
      store_write <= consume & (next_valid | fetch_direct);
      if (start) begin
        store_beat <= 6'd0;
      end else if (store_write) begin
        store_beat <= store_beat + 6'd1;
      end
      if (done) begin
        step_parity <= ~step_parity;
      end
    end
  end

  // Ring reads take the cycles without a beat write
  logic store_read_issue;

  assign store_read_issue = store_read_request & ~store_write & ~store_read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_read_valid <= 1'b0;
    end else begin
      store_read_valid <= store_read_issue;
    end
  end

  nsv_table_ram u_solution_store (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (store_write | store_read_issue),
    .write       (store_write),
    .address     (store_write ? {step_parity, store_beat} : store_read_address),
    .write_data  (tdata),
    .read_data   (store_read_data)
  );

endmodule
