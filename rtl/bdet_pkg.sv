// ============================================================================
// bdet_pkg.sv
// Shared constants and claim record
// ============================================================================

package bdet_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int CANDIDATES    = 32;
  localparam int HYPOTHESES    = 64;
  localparam int QUEUE_DEPTH   = 64;
  localparam int SLOT_SAMPLES  = 256;

  // --------------------------------------------------------------------------
  // Pilots, bit j for pilot j
  // --------------------------------------------------------------------------

  localparam logic [16:0] PILOT_I = 17'h1_6A3C;
  localparam logic [16:0] PILOT_Q = 17'h0_D59B;

  // --------------------------------------------------------------------------
  // Claim record, as pushed by the claim match
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0] cand;
    logic [1:0] frag;
    logic       parity;
    logic [3:0] chan;
    logic       half;
    logic       part;
    logic       defer;
    logic       collided;
    logic       last;
    logic [7:0] seq;
  } claim_t;

  // --------------------------------------------------------------------------
  // Claim queue entry as seen by the demodulator
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       tested;
    logic       done;
    logic       stale;
    logic [5:0] hyp;
    claim_t     claim;
  } entry_t;

endpackage
