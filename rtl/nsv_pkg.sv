// ==== nsv_pkg.sv: operation class and vector region codes ==================

package nsv_pkg;

  // Operation classes
  localparam logic [4:0] CLASS_NOP     = 5'd0;
  localparam logic [4:0] CLASS_RESTORE = 5'd1;
  localparam logic [4:0] CLASS_CLEAR   = 5'd2;
  localparam logic [4:0] CLASS_PUBROW  = 5'd3;
  localparam logic [4:0] CLASS_PUBCOL  = 5'd4;
  localparam logic [4:0] CLASS_FOLDROW = 5'd5;
  localparam logic [4:0] CLASS_FOLDCOL = 5'd6;
  localparam logic [4:0] CLASS_PIVOT   = 5'd7;
  localparam logic [4:0] CLASS_SETR    = 5'd8;
  localparam logic [4:0] CLASS_SCALE   = 5'd9;
  localparam logic [4:0] CLASS_UPDATE  = 5'd10;
  localparam logic [4:0] CLASS_PROD    = 5'd11;
  localparam logic [4:0] CLASS_PUPD    = 5'd12;
  localparam logic [4:0] CLASS_MACF    = 5'd13;
  localparam logic [4:0] CLASS_MACS    = 5'd14;
  localparam logic [4:0] CLASS_FIN     = 5'd15;
  localparam logic [4:0] CLASS_VLD     = 5'd16;
  localparam logic [4:0] CLASS_VLDREP  = 5'd17;
  localparam logic [4:0] CLASS_VADD    = 5'd18;
  localparam logic [4:0] CLASS_VADDR   = 5'd19;
  localparam logic [4:0] CLASS_VMUL    = 5'd20;
  localparam logic [4:0] CLASS_VST     = 5'd21;
  localparam logic [4:0] CLASS_VSTC    = 5'd22;
  localparam logic [4:0] CLASS_PADD    = 5'd23;
  localparam logic [4:0] CLASS_ELIM    = 5'd24;
  localparam logic [4:0] CLASS_MARK    = 5'd25;

  // Operations of an ELIM slot, in its b field
  localparam logic [3:0] ELIM_UPDATE   = 4'd0;
  localparam logic [3:0] ELIM_SCALE    = 4'd1;
  localparam logic [3:0] ELIM_PUBROW   = 4'd2;
  localparam logic [3:0] ELIM_PUBCOL   = 4'd3;
  localparam logic [3:0] ELIM_SETR     = 4'd4;
  localparam logic [3:0] ELIM_CLEAR    = 4'd5;
  localparam logic [3:0] ELIM_FOLDROW  = 4'd6;
  localparam logic [3:0] ELIM_FOLDCOL  = 4'd7;
  localparam logic [3:0] ELIM_PIVOT    = 4'd8;
  localparam logic [3:0] ELIM_PUBSCALE = 4'd9;
  localparam logic [3:0] ELIM_RESTORE  = 4'd10;
  localparam logic [3:0] ELIM_UPDPUB   = 4'd11;

  // Vector regions
  localparam logic [2:0] REGION_W    = 3'd0;
  localparam logic [2:0] REGION_INJ  = 3'd1;
  localparam logic [2:0] REGION_BR   = 3'd2;
  localparam logic [2:0] REGION_XR   = 3'd3;
  localparam logic [2:0] REGION_XC   = 3'd4;
  localparam logic [2:0] REGION_BG   = 3'd5;
  localparam logic [2:0] REGION_NONE = 3'd7;

  // Region sizes
  localparam int NODE_COUNT   = 24;
  localparam int BRANCH_COUNT = 32;

  // Partial-sum registers of a lane
  localparam int PARTIAL_COUNT = 12;

  // Dependency distances of the Programming Model, which the host reads
  // from DISTANCES before a load
  localparam logic [3:0] VECTOR_DISTANCE     = 4'd7;
  localparam logic [3:0] REGISTER_DISTANCE   = 4'd9;
  localparam logic [3:0] ACCUMULATE_DISTANCE = 4'd6;
  localparam logic [3:0] RECIPROCAL_LATENCY  = 4'd7;

  // Pipeline depth from the address stage to the write stage
  localparam int LANE_LATENCY = 11;

  // MARK word fields: W flags, XR flags, BR flag
  localparam int MARK_BITS = 49;
  localparam int MARK_XR   = 24;
  localparam int MARK_BR   = 48;

  // Constants in binary32
  localparam logic [31:0] FLOAT_ONE           = 32'h3f800000;
  localparam logic [31:0] FLOAT_POSITIVE_ZERO = 32'h00000000;
  localparam logic [31:0] FLOAT_NEGATIVE_ZERO = 32'h80000000;
  localparam logic [31:0] FLOAT_QUIET_NAN     = 32'h7fc00000;

endpackage
