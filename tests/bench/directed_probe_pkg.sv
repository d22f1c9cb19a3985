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
    logic [3:0] way;
    logic [7:0] set;
    logic       write;
  } access_t;

  bit          watching   = 0;
  access_t     accesses [$];

endpackage
