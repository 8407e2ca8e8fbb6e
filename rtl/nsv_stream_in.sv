// ============================================================================
// nsv_stream_in.sv : AXI4-Stream slave with skid buffer
// ============================================================================

module nsv_stream_in #(
  parameter bit PACKET = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // Pins
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready,

  // Acceptance window
  input  logic        open,
  output logic        transfer,

  // Consumer
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  // A packet port keeps its window open until the tlast beat, a single-beat
  // port closes it after one beat.
  logic window;
  logic window_next;
  logic closing;

  assign transfer = tvalid & tready;
  assign closing  = transfer & (tlast | ~PACKET);

  always_comb begin
    window_next = window;
    if (closing) begin
      window_next = 1'b0;
    end
    if (open) begin
      window_next = 1'b1;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        main_free;
  logic        skid_valid_next;

  assign main_free = ~out_valid | out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = skid_valid & transfer;
    end else if (transfer) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      window     <= 1'b0;
      tready     <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      window     <= window_next;
      tready     <= window_next & ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (main_free) begin
        out_valid <= skid_valid | transfer;
      end
    end
  end

  // Data, held until the next beat
  always_ff @(posedge clk) begin
    if (main_free & (skid_valid | transfer)) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
      end else begin
        out_data <= tdata;
        out_last <= tlast;
      end
    end
    if (transfer & (skid_valid | ~main_free)) begin
      skid_data <= tdata;
      skid_last <= tlast;
    end
  end

endmodule
