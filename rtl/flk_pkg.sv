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
  localparam int REF_FRACTION_W   = 4;
  localparam int REF_AVERAGE      = 1 << REF_FRACTION_W;
  localparam int REF_STEP         = 8;
  localparam int DEPTH_MIN        = 128;
  localparam int DEPTH_MAX        = 896;
  localparam int NUDGE_MAX        = 64;
  localparam int LOCK_FRAMES      = 3;
  localparam int LOCK_TOLERANCE   = 4;
  localparam int LOCK_HOLD        = 8;

  // Core clock of the grade, from flk_grade_pkg
  localparam int CORE_CLK_MHZ     = flk_grade_pkg::CORE_CLK_MHZ;

  // Clock recovery, 270 MHz link symbols over core cycles, as a reduced
  // fraction (27/26 at 130 MHz, 9/10 at 150 MHz)
  localparam int LINK_SYMBOL_MHZ  = 270;
  localparam int NCO_RATE_GCD     = flk_grade_pkg::NCO_RATE_GCD;
  localparam int NCO_RATE_NUM     = LINK_SYMBOL_MHZ / NCO_RATE_GCD;
  localparam int NCO_RATE_DEN     = CORE_CLK_MHZ / NCO_RATE_GCD * PIXELS_PER_CYCLE;

  // Mvid measurement
  localparam int MVID_WINDOW_TX   = 8192;
  localparam int MVID_WINDOWS     = 4;
  localparam int MVID_NVID        = 32768;

  // Line buffer
  localparam int LB_READ_LATENCY  = 3;
  localparam int LB_WORDS         = 512;
  localparam int LB_ADDR_W        = 9;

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

  // Upstream link and framer
  localparam int LANES            = 4;
  localparam int SLOTS_PER_WORD   = 4;
  localparam int SYMBOL_W         = 9;
  localparam int RX_W             = LANES * SLOTS_PER_WORD * SYMBOL_W;
  localparam int MTP_WORDS        = 16;
  localparam int MTP_SLOTS        = MTP_WORDS * SLOTS_PER_WORD;
  localparam int MTP_MISSES       = 3;
  localparam int ACT_MTPS         = 4;
  localparam int FRAMER_QUEUE     = 8;
  localparam int FRAMER_QUEUE_W   = 3;
  localparam int MSA_SLOTS        = 6;

  // VC payload table, slots 1 to 63, entry [2] valid and [1:0] stream
  localparam int VCPT_ENTRY_W     = 3;
  typedef logic [MTP_SLOTS-1:1][VCPT_ENTRY_W-1:0] vcpt_t;

  // Crossing FIFO
  localparam int XFIFO_DEPTH      = 256;
  localparam int XFIFO_ADDR_W     = 8;
  localparam int XFIFO_SLICES     = WORD_W / 32;

  // Registers
  localparam int AXI_ADDR_W       = 12;
  localparam logic [31:0] REG_ID_VALUE   = 32'h464C_4B01;
  localparam logic [DEPTH_W-1:0] DEPTH_RESET = 10'd512;
  localparam logic [3:0] KP_RESET = 4'd8;
  localparam logic [3:0] KI_RESET = 4'd12;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_EVENTS     = 12'h00C;
  localparam logic [11:0] REG_VCPT_CTRL  = 12'h010;
  localparam logic [11:0] REG_REF_PERIOD = 12'h014;
  localparam logic [11:0] REG_VCPT_PEND  = 12'h100;
  localparam logic [11:0] REG_VCPT_ACT   = 12'h200;
  localparam logic [11:0] REG_STREAM     = 12'h400;
  localparam int          STREAM_STRIDE  = 64;

  // Stream register offsets
  localparam logic [5:0] S_CTRL       = 6'h00;
  localparam logic [5:0] S_STATUS     = 6'h04;
  localparam logic [5:0] S_EVENTS     = 6'h08;
  localparam logic [5:0] S_NCO_INC_LO = 6'h0C;
  localparam logic [5:0] S_NCO_INC_HI = 6'h10;
  localparam logic [5:0] S_DEPTH      = 6'h14;
  localparam logic [5:0] S_GAIN       = 6'h18;
  localparam logic [5:0] S_PHASE      = 6'h1C;
  localparam logic [5:0] S_FILL       = 6'h20;
  localparam logic [5:0] S_MVID       = 6'h24;
  localparam logic [5:0] S_NVID       = 6'h28;

endpackage
