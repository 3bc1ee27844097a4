// ============================================================================
// ciu_tb_pkg.sv: testbench types and data patterns
// ============================================================================

package ciu_tb_pkg;

  import ciu_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int TAGS          = SLICES * SLOTS;
  localparam int STREAM_KEYS   = SLICES * 256;
  localparam int MAX_ISSUES    = 1 << 16;
  localparam int EGRESS_DEPTH  = 5;
  localparam int RELEASE_BOUND = 310;

  // Ring access status
  localparam int RING_OK       = 0;
  localparam int RING_ERROR    = 1;
  localparam int RING_LOST     = 2;

  // Counter numbers
  localparam int COUNT_BEATS        = 0;
  localparam int COUNT_RECORDS      = 1;
  localparam int COUNT_CHUNKS       = 2;
  localparam int COUNT_RELEASED     = 3;
  localparam int COUNT_BEAT_DROPS   = 4;
  localparam int COUNT_RECORD_DROPS = 5;

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  typedef struct {
    int          tag;
    int          tenant;
    int          stream;
    int          length;
    logic [6:0]  reserved;
  } record_t;

  typedef enum int {
    BEAT_NORMAL,
    BEAT_LATE,
    BEAT_UNKNOWN,
    BEAT_DUPLICATE
  } beat_kind_t;

  typedef struct {
    int          tag;
    int          issue;
    beat_kind_t  kind;
    logic [12:0] reserved;
  } beat_t;

  // One accepted record, from acceptance until its tag is released and its
  // last chunk has left egress
  typedef struct {
    int          tag;
    int          tenant;
    int          stream;
    int          length;
    bit          live;
    bit          beat_queued;
    bit          beat_sent;
    bit          released;
    bit          egressed;
    int          chunks_out;
    int          order;
    longint      accept_cycle;
    longint      beat_cycle;
    longint      first_chunk_cycle;
  } issue_t;

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic int tag_slice(int tag);
    return (tag >> 8) & 7;
  endfunction

  function automatic int make_tag(int slice, int slot);
    return (slice << 8) | (slot & 8'hff);
  endfunction

  function automatic int chunk_count(int length);
    return ((length >> 4) & 3) + 1;
  endfunction

  function automatic int stream_key(int slice, int tenant, int stream);
    return slice * 256 + tenant * 2 + stream;
  endfunction

  function automatic logic [31:0] record_word(record_t record);
    return {record.reserved, record.length[5:0], record.stream[0], record.tenant[6:0],
            record.tag[10:0]};
  endfunction

  // ==========================================================================
  // Data pattern
  // ==========================================================================

  // The pattern carries the issue number, so data left in a slot by an
  // earlier issue of the same tag never matches the current one. The issue
  // number is scrambled by an odd factor, so every bit of the beat toggles
  // and each issue still gives its own pattern.
  function automatic logic [127:0] chunk_data(int issue, int tag, int index);
    logic [31:0] mix;
    logic [31:0] other;
    mix   = (issue * 32'h9e3779b1) ^ (((tag << 2) | index) * 32'h85ebca6b);
    mix   = mix ^ (mix >> 15);
    other = mix * 32'hc2b2ae35;
    other = other ^ (other >> 13);
    return {other[31:16] ^ 16'(index), other[4:0], tag[10:0], issue * 32'h27d4eb2f, mix,
            ~mix ^ 32'(tag * 7 + index)};
  endfunction

  function automatic logic [511:0] beat_data(int issue, int tag);
    logic [511:0] data;
    for (int k = 0; k < 4; k++) begin
      data[128 * k +: 128] = chunk_data(issue, tag, k);
    end
    return data;
  endfunction

endpackage
