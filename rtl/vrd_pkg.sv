// Veery-VRD package

package vrd_pkg;

  // Size
  parameter int NUM_ENGINES = 2;
  parameter int NUM_MACROS = 6 + NUM_ENGINES;

  // BIST answer: a pass bit for each macro, and at least the nine of three engines
  parameter int BIST_PASS_BITS = (NUM_MACROS > 9) ? NUM_MACROS : 9;
  parameter int BIST_STATUS_BITS = BIST_PASS_BITS + 2;
  parameter int MAX_DEPTH = 5;

  // Frame geometry
  parameter int BIT_INDEX_WIDTH = 14;
  parameter int SYM_WORD_WIDTH = 9;
  parameter int DEC_WORD_WIDTH = 7;
  parameter int MASK_WORD_WIDTH = 8;
  parameter int PAIRS_PER_WORD = 20;
  parameter logic [31:0] SYNC_MARKER = 32'h1ACF_FC1D;

  // Viterbi engine
  parameter int WARMUP_STEPS = 48;
  parameter int TAIL_STEPS = 48;
  parameter int BLOCK_BITS = 32;
  parameter int POINTER_SETS = 2;
  parameter int PIN_PENALTY = 128;
  parameter int METRIC_WIDTH = 11;

  // BIST command broadcast to every macro collar
  typedef struct packed {
    logic       active;
    logic       start;
    logic       enable;
    logic       write;
    logic [7:0] address;
    logic       data;
  } bist_cmd_t;

  // Frame bits N = 32 + 2040 * depth
  function automatic logic [BIT_INDEX_WIDTH-1:0] frame_bits(input logic [2:0] depth);
    return BIT_INDEX_WIDTH'(32 + 2040 * int'(depth));
  endfunction

  // Decoded-bit words L = ceil(N / 128)
  function automatic logic [DEC_WORD_WIDTH-1:0] frame_dec_words(input logic [2:0] depth);
    return DEC_WORD_WIDTH'((32 + 2040 * int'(depth) + 127) / 128);
  endfunction

  // Soft-symbol words = ceil(N / 20)
  function automatic logic [SYM_WORD_WIDTH-1:0] frame_sym_words(input logic [2:0] depth);
    return SYM_WORD_WIDTH'((32 + 2040 * int'(depth) + 19) / 20);
  endfunction

  // Input beats = N / 4
  function automatic logic [11:0] frame_beats(input logic [2:0] depth);
    return 12'(8 + 510 * int'(depth));
  endfunction

endpackage
