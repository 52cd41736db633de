// Shared sizes, types and constants of the PRS engine.
package prs_pkg;

  // SIZES
  localparam int STREAMS     = 32;
  localparam int TRPS        = 16;
  localparam int BANKS       = 8;
  localparam int BANK_ROWS   = 256;
  localparam int STORE_WORD  = 128;
  localparam int PROFILE_WORD = 64;
  localparam int WINDOW_WORDS = 32;

  // STORE OWNERS
  localparam logic [1:0] OWNER_INGRESS = 2'd0;
  localparam logic [1:0] OWNER_IFFT    = 2'd1;
  localparam logic [1:0] OWNER_PROFILE = 2'd2;

  // COMMAND KINDS
  localparam logic [1:0] CMD_WRITE   = 2'd0;
  localparam logic [1:0] CMD_READ    = 2'd1;
  localparam logic [1:0] CMD_MEASURE = 2'd2;

  // PER-TRP CONFIGURATION
  typedef struct packed {
    logic [11:0] start_prb;
    logic [31:0] rate_seed;
    logic [3:0]  occasions;
    logic [10:0] window_word;
    logic [3:0]  ingress_shift;
    logic [8:0]  n_prb;
    logic [3:0]  l_start;
    logic [3:0]  k_offset;
    logic [1:0]  comb;
    logic [11:0] seq_id;
  } trp_cfg_t;

  // GLOBAL CONTROL
  typedef struct packed {
    logic [4:0] beta_shift;
    logic [2:0] peak_shift;
    logic [3:0] threshold_shift;
    logic [1:0] mu;
  } ctrl_t;

  // STREAM DESCRIPTOR
  typedef struct packed {
    logic [4:0]  stream;
    logic [9:0]  sfn;
    logic [7:0]  slot;
    logic [11:0] seq_id;
    logic [1:0]  comb;
    logic [3:0]  k_offset;
    logic [3:0]  l_start;
    logic [8:0]  n_prb;
    logic [3:0]  ingress_shift;
    logic [10:0] window_word;
    logic        restart;
    logic [5:0]  exponent;
    logic        aborted;
    logic [31:0] rate_seed;
    logic [3:0]  occasions;
    logic        big13;          // some stored component reached 2^13
    logic        big14;          // some stored component reached 2^14
  } stream_desc_t;

  // INGRESS TO CONFIGURATION
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [4:0]  stream;
    logic [9:0]  sfn;
    logic [7:0]  slot;
    logic        aborted;
  } cmd_t;

  // PROFILE TO PHASE
  typedef struct packed {
    logic [4:0]  stream;
    logic [9:0]  sfn;
    logic [7:0]  slot;
    logic [5:0]  exponent;
    logic        restart;
    logic [31:0] rate_seed;
    logic        no_path;
    logic [20:0] delay;
    logic [15:0] peak;
    logic [15:0] tap_i;
    logic [15:0] tap_q;
    logic [15:0] removed;
    logic [3:0]  occasion_count;
  } path_t;

  // PHASE TO REPORT
  typedef struct packed {
    logic [4:0]  stream;
    logic [9:0]  sfn;
    logic [7:0]  slot;
    logic [5:0]  exponent;
    logic [3:0]  occasion_count;
    logic        no_path;
    logic        slip;
    logic        measured;
    logic [20:0] delay;
    logic [15:0] peak;
    logic [15:0] phase_frac;
    logic [31:0] cycles;
    logic [15:0] residual;
  } result_t;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_CONTROL          = 8'h01;
  localparam logic [7:0] ADDR_TRANSFORM_CYCLES = 8'h03;
  localparam logic [7:0] ADDR_REPORTS          = 8'h04;
  localparam logic [7:0] ADDR_ABORTS           = 8'h05;
  localparam logic [7:0] ADDR_HEADER_ERRORS    = 8'h06;
  localparam logic [7:0] ADDR_SLIPS            = 8'h07;
  localparam logic [31:0] BLOCK_ID             = 32'h5052_5331;
  localparam logic [31:0] CONTROL_RESET        = 32'h0000_3330;

  // PACKET TAGS
  localparam logic [3:0] TAG_NULL  = 4'd0;
  localparam logic [3:0] TAG_WRITE = 4'd1;
  localparam logic [3:0] TAG_READ  = 4'd2;
  localparam logic [3:0] TAG_RE    = 4'd3;
  localparam logic [3:0] TAG_REPORT   = 4'd1;
  localparam logic [3:0] TAG_RESPONSE = 4'd2;

endpackage
