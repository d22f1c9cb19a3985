// ============================================================================
// directed_bounds.svh  Bounds and counts of the directed cases
// ============================================================================

  // --------------------------------------------------------------------------
  // Uncontended latency, interface datasheet section 8.1
  // --------------------------------------------------------------------------
  localparam int HIT_BOUND_CYCLES            = 8;
  localparam int SNOOP_RESPONSE_BOUND_CYCLES = 7;

  // --------------------------------------------------------------------------
  // SnpInvItoE that finds M in another set, interface datasheet section 6.8
  // --------------------------------------------------------------------------
  localparam int RSPIWB_ALONE_CYCLES         = 7;
  localparam int RSPIWB_BEHIND_HIT_CYCLES    = 8;

  // Offsets P - R at which the datasheet lifts the hit's bound, because the
  // snoop ahead of it reads data
  localparam int HIT_UNBOUND_FIRST_OFFSET    = -2;
  localparam int HIT_UNBOUND_LAST_OFFSET     = -1;

  // --------------------------------------------------------------------------
  // Tag errors in two sets, interface datasheet section 7.2
  // --------------------------------------------------------------------------
  // Each erroring lookup counts once, the deferred one included.
  localparam int TAG_CE_PER_PAIR             = 2;

  // The datasheet gives no latency for a lookup with a tag error. An answer
  // later than this is taken as a replay loop.
  localparam int ERROR_ANSWER_LIMIT_CYCLES   = 100;
