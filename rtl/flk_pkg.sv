// ============================================================================
// flk_pkg.sv : Bansko-FLK sizes, codes and tag layout
// ============================================================================

package flk_pkg;

  // Sizing
  localparam int PIXELS_PER_CYCLE = 2;
  localparam int STREAMS          = 4;
  localparam int PIXEL_W          = 30;
  localparam int WORD_W           = 128;
  localparam int TAG_W            = 7;
  localparam int IN_TAG_W         = 5;
  localparam int REF_COUNT_W      = 24;
  localparam int NCO_W            = 40;
  localparam int DEPTH_W          = 10;
  localparam int FILL_W           = 11;
  localparam int MVID_W           = 24;

  // Scan chains
  localparam int STREAM_CHAINS    = 2;
  localparam int TOP_CHAINS       = 3;
  localparam int SCAN_CHAINS      = TOP_CHAINS + STREAMS * STREAM_CHAINS;

  // Framelock
  localparam int REF_LEAD         = 4;
  localparam int DEPTH_MIN        = 128;
  localparam int DEPTH_MAX        = 896;
  localparam int NUDGE_MAX        = 64;

  // Mvid measurement
  localparam int MVID_WINDOW_TX   = 8192;
  localparam int MVID_WINDOWS     = 4;
  localparam int MVID_NVID        = 32768;

  // Line buffer
  localparam int LB_READ_LATENCY  = 3;

  // Control codes, K flag set
  localparam logic [7:0] K_MTPH   = 8'h1C;
  localparam logic [7:0] K_ACT    = 8'h3C;
  localparam logic [7:0] K_SF     = 8'hFE;
  localparam logic [7:0] K_BS     = 8'hBC;
  localparam logic [7:0] K_BE     = 8'hFB;
  localparam logic [7:0] K_BF     = 8'hF7;
  localparam logic [7:0] K_SS     = 8'h5C;
  localparam logic [7:0] K_SE     = 8'hFD;

  // Word kinds
  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_LINE  = 2'd1;
  localparam logic [1:0] KIND_MSA   = 2'd2;
  localparam logic [1:0] KIND_FRAME = 2'd3;

endpackage
