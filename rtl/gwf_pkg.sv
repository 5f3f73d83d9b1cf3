package gwf_pkg;

  // sizes
  localparam int NUM_VC = 4;
  localparam int VC_W = 2;
  localparam int VC_DEPTH = 16;
  localparam int PTR_W = 4;
  localparam int FLIT_W = 256;
  localparam int NUM_LINKS = 6;
  localparam int NUM_PORTS = 7;
  localparam int PORT_W = 3;
  localparam int HOST_PORT = 6;
  localparam int PKT_QUEUE_DEPTH = 9;

  // crossbar select copies, one for each 32-bit segment of the flit and one for valid, head and tail
  localparam int SELECT_SEGMENTS = 8;
  localparam int SELECT_COPIES = SELECT_SEGMENTS + 1;

  // congestion estimates
  localparam int EST_W = 12;
  localparam int EST_FRAC = 5;
  localparam int GIDX_W = 6;
  localparam int STAMP_W = 16;
  localparam int NUM_LANES = 7;
  localparam int HOPS_W = 3;

  // head flit fields
  localparam int F_DEST_LO = 0;
  localparam int F_INTER_LO = 8;
  localparam int F_DECIDED = 16;
  localparam int F_NONMIN = 17;
  localparam int F_CONTROL = 18;
  localparam int F_PORT_LO = 20;
  localparam int F_OUTVC_LO = 24;

  // control flit fields
  localparam int F_INDEX_LO = 32;
  localparam int F_EST_LO = 40;

  // route entry fields
  localparam int R_PORT_LO = 0;
  localparam int R_HOPS_LO = 3;
  localparam int R_GLOBAL_LO = 6;
  localparam int R_REMOTE = 12;

  // slice register addresses (cfg_addr)
  localparam logic [9:0] A_CTRL = 10'h100;
  localparam logic [9:0] A_BIAS = 10'h101;
  localparam logic [9:0] A_AGE_LIMIT = 10'h102;
  localparam logic [9:0] A_LFSR = 10'h103;
  localparam logic [9:0] A_STATUS = 10'h104;
  localparam logic [9:0] A_ERR_RATE = 10'h105;
  localparam logic [9:0] A_ERR_CUT = 10'h106;
  localparam logic [9:0] A_ERR_DROP = 10'h107;

  // BIST
  localparam int BIST_FLAGS_PER_SLICE = 7;
  localparam int BIST_FLAGS = 42;

endpackage
