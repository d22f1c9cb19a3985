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

  // --------------------------------------------------------------------------
  // Data errors, interface datasheet section 7.1
  // --------------------------------------------------------------------------
  // A line with one flipped bit is read once from the ring and forwarded
  // once, and each read counts.
  localparam int DATA_CE_PER_BIT             = 2;

  // --------------------------------------------------------------------------
  // Release of an entry without AckCnflt, interface datasheet section 6.5
  // --------------------------------------------------------------------------
  localparam int RELEASE_BOUND_CYCLES        = 12;

  // --------------------------------------------------------------------------
  // Forwarding snoops, four link flits a line (specification, section 5.5)
  // --------------------------------------------------------------------------
  localparam int FORWARD_LINE_CYCLES         = 4;
  localparam int FORWARD_STREAM_LINES        = 32;

  // --------------------------------------------------------------------------
  // Pipeline cases of release 1.1, specification section 5.3
  // --------------------------------------------------------------------------
  // Reads of a replacement word keep this distance from its writes (rule 1)
  localparam int PAIR_WORD_GAP_CYCLES        = 1;

  // A ring read or snoop that gives way to a fill reads its set twice
  localparam int GIVE_WAY_READS              = 2;

  // Placements of each kind of case 1 in which the fill started in the cycle
  // after the older lookup, or the case is void
  localparam int FILL_BEHIND_PLACEMENTS      = 1;

  // Trials of the retry place case in which a place fell due during the
  // head's replay
  localparam int REPLAY_PLACE_TRIALS         = 1;

  // Trials of the retry place case in which a place fell due while a snoop
  // of its set was in A3
  localparam int RETRY_HELD_TRIALS           = 1;

  // The bench's own limit for the answers behind a full response queue, from
  // the edge at which rs_rsp_ready returns; the datasheet gives none
  localparam int RESPONSE_ANSWER_CYCLES      = 40;

  // The bench's own limit for every request and snoop of a case to be
  // answered once traffic stops, which tells a deadlock from a slow answer
  localparam int DEADLOCK_LIMIT_CYCLES       = 600;

  // --------------------------------------------------------------------------
  // Order of sent flits, interface datasheet sections 6.5 and 6.9
  // --------------------------------------------------------------------------
  // Place of the WbIData header among the flits of a writeback that a
  // Cmp_FwdInvItoE starts, after WbMtoI and RspIWb
  localparam int WRITEBACK_DATA_RANK         = 3;

  // Place of the data header after the RspFwdI of a Cmp_Fwd answer from M
  localparam int FORWARD_DATA_RANK           = 2;

  // Place of a snoop's RspCnflt before the AckCnflt that the snoop causes
  localparam int CONFLICT_ANSWER_RANK        = 1;

  // AckCnflt of an entry whose late snoop is not of the request that its
  // first Cmp_FwdCode names, that first AckCnflt included
  localparam int SECOND_FORWARD_ACKS         = 2;
