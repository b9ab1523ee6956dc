// Scheduler records and tag ordering
package tm_sched_pkg;
  import tm_pkg::*;

  localparam int FLOW_INDEX_BITS = $clog2(CORE_FLOWS);
  localparam int OCTET_BITS      = FLOW_INDEX_BITS - 3;
  localparam int WIDE_SET        = 4;
  localparam logic signed [TAG_BITS-1:0] LAG_FLOOR = -$signed(LAG_LIMIT);
  localparam int PROFILE_BITS = 4;
`ifdef TM_VARIANT_B
  localparam int SHAPER_DELAY = 5;
`else
  localparam int SHAPER_DELAY = 0;
`endif

  typedef struct packed {
    logic                   valid;
    logic [MEMBER_BITS-1:0] member;
    logic [TAG_BITS-1:0]    key;
  } node_t;

  typedef struct packed {
    logic                in_tree;
    logic [2:0]          set;
    logic [TAG_BITS-1:0] tag;
  } leaf_t;

  // nonempty mirrors count != 0, so the engine's loop needs no zero test. increment is
  // head * iw, formed when the head is set, so a pick only adds.
  typedef struct packed {
    logic                  nonempty;
    logic [COUNT_BITS-1:0] count;
    logic                  pending;
    logic                  restart;
    logic [LEN_BITS-1:0]   saved;
    logic [LEN_BITS-1:0]   head;
    logic [LEN_BITS+IW_BITS-1:0] increment;
    logic [TAG_BITS-1:0]   tag;
    logic [15:0]           seq;
  } queue_state_t;

  typedef struct packed {
`ifdef TM_VARIANT_B
    logic [PROFILE_BITS-1:0] profile;
    logic                    low;
`endif
    logic [IW_BITS-1:0] iw;
    logic               bonded;
    logic [1:0]         slot;
  } flow_config_t;

  // Trace record of a profile write, variant B: profile in flow, field in aux, value as stored
  // in tag_s. The code is free in the trace because register reads are never traced.
  localparam logic [2:0] OP_PROFILE = 3'd6;

  // Register and trace fields of the configuration; variant A leaves some bits unused
  /* verilator lint_off UNUSEDSIGNAL */

  // Flow configuration register: profile 23:20 and low 19 in variant B, bonded 18, slot
  // 17:16, iw 15:0
  function automatic flow_config_t config_from_word(input logic [31:0] word);
    flow_config_t settings;
    settings.iw     = word[15:0];
    settings.bonded = word[18];
    settings.slot   = word[17:16];
`ifdef TM_VARIANT_B
    settings.low     = word[19];
    settings.profile = word[23:20];
`endif
    return settings;
  endfunction

  function automatic logic [31:0] config_to_word(input flow_config_t settings);
    logic [31:0] word;
    word = {13'b0, settings.bonded, settings.slot, settings.iw};
`ifdef TM_VARIANT_B
    word[19]    = settings.low;
    word[23:20] = settings.profile;
`endif
    return word;
  endfunction

  // Trace aux of a configuration write: bonded 13, slot 12:11, low 10, profile 9:6
  function automatic logic [COUNT_BITS-1:0] config_trace(input flow_config_t settings);
    logic [COUNT_BITS-1:0] aux;
    aux = {settings.bonded, settings.slot, 11'b0};
`ifdef TM_VARIANT_B
    aux[10]  = settings.low;
    aux[9:6] = settings.profile;
`endif
    return aux;
  endfunction

  function automatic logic [PROFILE_BITS-1:0] config_profile(input flow_config_t settings);
`ifdef TM_VARIANT_B
    return settings.profile;
`else
    return '0;
`endif
  endfunction

  function automatic logic config_low(input flow_config_t settings);
`ifdef TM_VARIANT_B
    return settings.low;
`else
    return 1'b0;
`endif
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  typedef struct packed {
    queue_state_t status;
    flow_config_t settings;
  } flow_state_t;

  // Signed-difference order of 32-bit tags
  function automatic logic tag_before(input logic [TAG_BITS-1:0] a, input logic [TAG_BITS-1:0] b);
    logic [TAG_BITS-1:0] difference;
    difference = a - b;
    return difference[TAG_BITS-1];
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_max(input logic [TAG_BITS-1:0] a, input logic [TAG_BITS-1:0] b);
    return tag_before(a, b) ? b : a;
  endfunction

  // True when 0 <= tag - clock <= window. Both tag - clock and clock + window - tag must
  // then be below 2^27, and the second sum takes one carry-save level instead of a second
  // carry chain after the subtractor.
  function automatic logic tag_within(input logic [TAG_BITS-1:0] tag, input logic [TAG_BITS-1:0] clock,
                                      input logic [LEN_BITS+IW_BITS-1:0] window);
    // Only the bits above the window are tested
    /* verilator lint_off UNUSEDSIGNAL */
    logic [TAG_BITS-1:0] ahead;
    logic [TAG_BITS-1:0] room;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [TAG_BITS-1:0] wide_window;
    logic [TAG_BITS-1:0] sum;
    logic [TAG_BITS-2:0] carry;
    ahead       = tag - clock;
    wide_window = TAG_BITS'(window);
    sum         = clock ^ wide_window ^ ~tag;
    carry       = (clock[TAG_BITS-2:0] & wide_window[TAG_BITS-2:0]) | (clock[TAG_BITS-2:0] & ~tag[TAG_BITS-2:0])
                  | (wide_window[TAG_BITS-2:0] & ~tag[TAG_BITS-2:0]);
    room        = sum + {carry, 1'b1};
    return ahead[TAG_BITS-1:LEN_BITS+IW_BITS] == '0 && room[TAG_BITS-1:LEN_BITS+IW_BITS] == '0;
  endfunction

  // True when a goes ahead of b: smaller key, equal keys to the lower member
  function automatic logic node_first(input node_t a, input node_t b);
    if (!a.valid) return 1'b0;
    if (!b.valid) return 1'b1;
    return tag_before(a.key, b.key) || (a.key == b.key && a.member < b.member);
  endfunction

  function automatic node_t node_min(input node_t a, input node_t b);
    return node_first(a, b) ? a : b;
  endfunction

  function automatic logic [2:0] set_of(input logic bonded, input logic [1:0] slot);
    return bonded ? 3'(WIDE_SET) : {1'b0, slot};
  endfunction

endpackage
