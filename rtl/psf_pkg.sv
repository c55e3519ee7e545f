package psf_pkg;

  // fit engine size
  localparam int LANES = 4;
  localparam int PHASES = 8;
  localparam int POINTS = 16;
  localparam int PADS = 16;

  // number formats
  localparam int SAMPLE_W = 12;
  localparam int TARGET_W = 16;
  localparam int TEMPLATE_W = 16;
  localparam int AMP_W = 13;
  localparam int AMP_MAX = 8191;
  localparam int ENERGY_W = 34;
  localparam int THRESH_W = 32;
  localparam int TIME_W = 20;
  localparam int WALK_W = 16;

  // window buffer
  localparam int WINDOWS = 128;
  localparam int BEATS = 4;

  // configuration ring
  localparam int FRAME_BYTES = 11;
  localparam int NODE_TOP = 0;

  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_REG_WRITE = 3'd1;
  localparam logic [2:0] OP_REG_READ = 3'd2;
  localparam logic [2:0] OP_MEM_WRITE = 3'd3;
  localparam logic [2:0] OP_MEM_READ = 3'd4;
  localparam logic [2:0] OP_COLLECT = 3'd5;

  // scan chains: core chains first, the ring_clk chain last
  localparam int PART_CORE_CHAINS = 13;
  localparam int PART_SCAN_CHAINS = PART_CORE_CHAINS + 1;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = TOP_CORE_CHAINS + 1;
  localparam int ALL_SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * PART_SCAN_CHAINS;

  // memory built-in self-test: fail bits of one partition
  localparam int MBIST_WBUF = 0;
  localparam int MBIST_TPL_A = 1;
  localparam int MBIST_TPL_B = 2;
  localparam int MBIST_WALK = 3;

endpackage
