// Shared constants of the pgtrv core.
package pgtrv_pkg;

  // IDENTITY AND KEYS
  localparam logic [15:0] ID_CODE     = 16'h5047;
  localparam logic [7:0]  ID_VERSION  = 8'h01;
  localparam logic [15:0] WRITE_KEY   = 16'h5AC3;

  // DEPTHS
  localparam int DET_QUEUE_DEPTH = 12;
  localparam int RF_QUEUE_DEPTH  = 6;
  localparam int LINK_SOFT_CYCLES = 64;
  localparam int DP_SOFT_CYCLES   = 16;

  // REGISTER ADDRESSES
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_CHAN_EN       = 10'h002;
  localparam logic [9:0] ADDR_STATUS        = 10'h003;
  localparam logic [9:0] ADDR_FLAGS         = 10'h004;
  localparam logic [9:0] ADDR_REF_STATE     = 10'h005;
  localparam logic [9:0] ADDR_ARM           = 10'h006;
  localparam logic [9:0] ADDR_SOFT_RESET    = 10'h007;
  localparam logic [9:0] ADDR_BIST_CTRL     = 10'h008;
  localparam logic [9:0] ADDR_MIN_COUNT     = 10'h009;
  localparam logic [9:0] ADDR_ILK_CFG       = 10'h00A;
  localparam logic [9:0] ADDR_DROP          = 10'h010;
  localparam logic [9:0] ADDR_GATE_DROP     = 10'h019;
  localparam logic [9:0] ADDR_PHASE_DROP    = 10'h01A;
  localparam logic [9:0] ADDR_INIT_DROP_CNT = 10'h01B;
  localparam logic [9:0] ADDR_HIT_COUNT     = 10'h01C;
  localparam logic [9:0] ADDR_GLITCH_CNT    = 10'h01D;
  localparam logic [9:0] ADDR_SPOT_COUNT    = 10'h01E;
  localparam logic [9:0] ADDR_OFFSET        = 10'h020;
  localparam logic [9:0] ADDR_EWIN          = 10'h028;
  localparam logic [9:0] ADDR_RF_PERIOD     = 10'h030;
  localparam logic [9:0] ADDR_RF_RECIP      = 10'h031;
  localparam logic [9:0] ADDR_SPOT_TOTAL    = 10'h038;
  localparam logic [9:0] ADDR_RESULT_LO     = 10'h040;
  localparam logic [9:0] ADDR_RESULT_HI     = 10'h041;
  localparam logic [9:0] ADDR_RESULT_FLAGS  = 10'h042;
  localparam logic [9:0] ADDR_REF_ADDR      = 10'h050;
  localparam logic [9:0] ADDR_REF_DATA      = 10'h051;
  localparam logic [9:0] ADDR_HIST_ADDR     = 10'h052;
  localparam logic [9:0] ADDR_HIST_DATA     = 10'h053;
  localparam logic [9:0] ADDR_BIST_RESULT   = 10'h060;
  localparam logic [9:0] ADDR_BIST_CYCLES   = 10'h061;
  localparam logic [9:0] ADDR_BIST_FAIL     = 10'h068;

  // RESET VALUES
  localparam logic [7:0]  CHAN_EN_RESET   = 8'hFF;
  localparam logic [23:0] MIN_COUNT_RESET = 24'h000100;
  localparam logic [7:0]  TOL_RESET       = 8'h10;
  localparam logic [3:0]  NMIN_RESET      = 4'h1;
  localparam logic [9:0]  EWIN_LO_RESET   = 10'h001;
  localparam logic [9:0]  EWIN_HI_RESET   = 10'h3FF;

  // FLAG BITS
  localparam int FLAG_LINK_OVF       = 0;
  localparam int FLAG_OUT_OF_STEP    = 1;
  localparam int FLAG_LATE_SWAP      = 2;
  localparam int FLAG_OVERRUN        = 3;
  localparam int FLAG_RING_FRAME_ERR = 4;
  localparam int FLAG_REF_CONFLICT   = 5;
  localparam int FLAG_HIST_CONFLICT  = 6;
  localparam int FLAG_KEY_ERR        = 7;
  localparam int FLAG_REFUSED        = 8;
  localparam int FLAG_RF_GLITCH      = 9;
  localparam int FLAG_INIT_DROP      = 10;

endpackage
