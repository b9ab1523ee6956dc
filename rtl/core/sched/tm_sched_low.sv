// Low-latency order of variant B.
// Each group keeps its waiting low-latency flows in five lists, one per channel set, linked
// through one RAM in entry order, and every entry takes a stamp from its group's counter.
// For every channel the older of the heads of its narrow list and the wide list is offered
// to the engine from registers. Updates are registered on entry. A pop reads the next entry
// and moves the head two cycles later, which no push can disturb, because a pop never
// empties a list that it advances.
module tm_sched_low
  import tm_pkg::*;
  import tm_sched_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,

  input  logic                   push,
  input  logic                   pop,
  input  logic [GROUP_BITS-1:0]  group,
  input  logic [2:0]             set,
  input  logic [MEMBER_BITS-1:0] member,

  output logic [NUM_CHANNELS-1:0]                  offer_valid,
  output logic [NUM_CHANNELS-1:0]                  offer_wide,
  output logic [NUM_CHANNELS-1:0][MEMBER_BITS-1:0] offer_member
);
  localparam int STAMP_BITS = 16;
  localparam int LISTS      = NUM_GROUPS * SETS_PER_GROUP;
  localparam int LIST_BITS  = $clog2(LISTS);

  typedef struct packed {
    logic [MEMBER_BITS-1:0] member;
    logic [STAMP_BITS-1:0]  stamp;
  } entry_t;

  logic [LISTS-1:0]                       filled;
  entry_t [LISTS-1:0]                     head;
  logic [LISTS-1:0][MEMBER_BITS-1:0]      tail;
  logic [NUM_GROUPS-1:0][STAMP_BITS-1:0]  stamp;

  logic                   push_q;
  logic                   pop_q;
  logic [GROUP_BITS-1:0]  group_q;
  logic [MEMBER_BITS-1:0] member_q;
  logic [LIST_BITS-1:0]   list;
  entry_t                 entry;
  entry_t                 next_entry;
  logic                   advance;
  logic [LIST_BITS-1:0]   advance_list;
  logic                   advance_q;
  logic [LIST_BITS-1:0]   advance_list_q;
  entry_t                 next_entry_q;

  // Five sets per group, as a shift and an add so that no multiplier is used
  always_ff @(posedge clk) begin
    group_q  <= group;
    member_q <= member;
    list     <= (LIST_BITS'(group) << 2) + LIST_BITS'(group) + LIST_BITS'(set);
    if (rst || clear) begin
      push_q <= 1'b0;
      pop_q  <= 1'b0;
    end else begin
      push_q <= push;
      pop_q  <= pop;
    end
  end

  assign entry = {member_q, stamp[group_q]};

  // Links. A push and a pop never meet in one cycle, so the RAM needs no bypass.
  tm_sdpram #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (CORE_FLOWS)
  ) links (
    .clk     (clk),
    .wr_en   (push_q && filled[list]),
    .wr_addr ({group_q, tail[list]}),
    .wr_data (entry),
    .rd_en   (1'b1),
    .rd_addr ({group_q, head[list].member}),
    .rd_data (next_entry)
  );

  // Lists
  always_ff @(posedge clk) begin
    advance_list   <= list;
    advance_list_q <= advance_list;
    next_entry_q   <= next_entry;
    if (rst || clear) begin
      filled    <= '0;
      stamp     <= '0;
      advance   <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance;
      advance <= pop_q && head[list].member != tail[list];

      if (push_q) begin
        stamp[group_q] <= stamp[group_q] + 1'b1;
        tail[list]     <= member_q;
        if (!filled[list]) begin
          head[list]   <= entry;
          filled[list] <= 1'b1;
        end
      end
      if (pop_q && head[list].member == tail[list]) filled[list] <= 1'b0;

      if (advance_q) head[advance_list_q] <= next_entry_q;
    end
  end

  // Offers
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int narrow;
      int wide;
      logic [STAMP_BITS-1:0] age;
      logic narrow_first;
      narrow = (c / CHANNELS_PER_GROUP) * SETS_PER_GROUP + c % CHANNELS_PER_GROUP;
      wide   = (c / CHANNELS_PER_GROUP) * SETS_PER_GROUP + WIDE_SET;
      age    = head[narrow].stamp - head[wide].stamp;
      narrow_first = filled[narrow] && (!filled[wide] || age[STAMP_BITS-1]);
      offer_valid[c]  <= filled[narrow] || filled[wide];
      offer_wide[c]   <= !narrow_first;
      offer_member[c] <= narrow_first ? head[narrow].member : head[wide].member;
    end
    if (rst || clear) offer_valid <= '0;
  end
endmodule
