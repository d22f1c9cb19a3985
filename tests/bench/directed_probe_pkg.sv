// ============================================================================
// directed_probe_pkg.sv  Requests to the probes of the tag macros
// ============================================================================

package directed_probe_pkg;

  // One request at a time, answered by every probe: the 12 words of a set
  // read, or one word written
  event        request;
  int          request_way;
  int          request_set;
  bit          request_write;
  logic [63:0] request_value;
  logic [63:0] words [12];
  int          answered;

  // Probes found, one bit per way
  int          ports      = 0;
  logic [11:0] ways_found = '0;

  // Accesses at the macro pins while watched, in order
  typedef struct packed {
    logic [3:0]  way;
    logic [7:0]  set;
    logic        write;
    int unsigned cycle;
  } access_t;

  bit          watching   = 0;
  access_t     accesses [$];

  // Bench cycle, set at every rising edge
  int unsigned now        = 0;

  // Replacement macro pins while watched, one record a cycle with either
  // port enabled
  typedef struct packed {
    logic        read;
    logic [6:0]  read_word;
    logic        write;
    logic [6:0]  write_word;
    int unsigned cycle;
  } word_access_t;

  int          word_ports = 0;
  word_access_t word_accesses [$];

  // Data macros: one bit of a word flipped, answered by every probe
  event        data_request;
  int          data_request_way;
  int          data_request_set;
  bit          data_request_upper;
  int          data_request_bit;
  int          data_answered;
  int          data_ports = 0;
  logic [23:0] data_found = '0;

  // Clock gates: a cycle of scan shift without a gated pulse is a miss
  int          gate_ports  = 0;
  bit          shifting    = 0;
  int          gate_misses = 0;
  string       missed_gates [$];

endpackage
