// Aggregate tag engine, group clocks, flow tables and member sorters.
// Every operation (event, pick, configuration access) enters one in-order pipeline, one per
// cycle. A pick first chooses between the narrow and the wide root of its group, then all
// operations read the flow tables, compute in one stage and write back, and a flow that an
// operation still in flight has changed is taken from the later stage instead of the table.
// A pick waits until its group has nothing in the engine or the trees and no reply owed, so
// it always sees the trees and clocks that the sequential model would see.
module tm_sched
  import tm_pkg::*;
  import tm_sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    ev_valid,
  output logic                    ev_ready,
  input  shell_event_t            ev_data,

  input  logic                    sreg_req,
  input  logic                    sreg_write,
  input  logic [15:0]             sreg_addr,
  // Data bits above the flow configuration are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             sreg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    sreg_ack,
  output logic [31:0]             sreg_rdata,

  input  logic                    pick_req_valid,
  output logic                    pick_req_ready,
  input  logic [CHANNEL_BITS-1:0] pick_req_channel,

  output logic                    pick_resp_valid,
  output logic [CHANNEL_BITS-1:0] pick_resp_channel,
  output logic                    pick_resp_found,
  output logic [FLOW_BITS-1:0]    pick_resp_flow,
  output logic [LEN_BITS-1:0]     pick_resp_len,
  output logic [15:0]             pick_resp_seq,

  output logic                    busy,
  output logic                    picks_outstanding,
  output logic                    clear_done,
  output logic                    unconfigured_seen,

  output logic                    trace_valid,
  output sched_trace_t            trace_data
);
  // An operation issued in cycle t has written its root by the end of cycle t + 10 + MEMBER_BITS,
  // plus the shaper's cycles in variant B. A pick issues at the earliest two cycles after its
  // hold runs out and reads the roots one cycle later, so the count has no cycle in hand.
  localparam int HOLD_CYCLES = 8 + MEMBER_BITS + SHAPER_DELAY;
  localparam int HOLD_BITS   = $clog2(HOLD_CYCLES + 1);
  // Operations wait this long after a configuration write, so settings are never forwarded
  localparam int CONFIG_GAP  = 6;
  // Reads borrow the code of the clear, which never enters the pipeline, because the trace
  // gives code 6 to profile writes
  localparam logic [2:0] OP_READ = OP_CLEAR;
  localparam logic [15:0] REPORT_ADDR = 16'h0340;

  typedef struct packed {
    logic                       valid;
    logic [2:0]                 kind;
    logic                       has_flow;
    logic [2:0]                 set;
    logic [FLOW_INDEX_BITS-1:0] flow;
    logic [GROUP_BITS-1:0]      group;
    logic [CHANNEL_BITS-1:0]    channel;
    logic [LEN_BITS-1:0]        len;
    logic [COUNT_BITS-1:0]      aux;
    flow_config_t               settings;
    logic                       flow_status;
    logic                       during_sweep;
    logic                       low;
    logic                       low_wide;
  } op_t;

  typedef struct packed {
    logic                found;
    logic [2:0]          set;
    logic [TAG_BITS-1:0] start;
    logic [TAG_BITS-1:0] key;
  } pick_t;

  typedef logic [SETS_PER_GROUP-1:0][TAG_BITS-1:0] clock_row_t;

  // Group clocks, offsets and effective set clocks (clock + offset)
  clock_row_t [NUM_GROUPS-1:0]           clock_rows;
  clock_row_t [NUM_GROUPS-1:0]           offset_rows;
  clock_row_t [NUM_GROUPS-1:0]           effective_rows;
  logic [NUM_GROUPS-1:0][TAG_BITS-1:0]   vclocks;
  logic [NUM_GROUPS-1:0]                 outstanding;
  logic [NUM_GROUPS-1:0]                 realign_pending;
  logic [NUM_GROUPS-1:0][HOLD_BITS-1:0]                    hold;
  logic [NUM_GROUPS-1:0]                                   hold_idle;
  logic [HOLD_BITS-1:0]                                    drain;
  op_t                                                     p1_op;
  logic [NUM_GROUPS-1:0]                                   p1_group_hit;

  node_t [NUM_GROUPS-1:0][SETS_PER_GROUP-1:0] roots;

  // Clearing. issue_hold is sweep_active or settle and config_sweep is sweep_active and
  // sweep_config, kept in flops of their own for the issue logic.
  logic                       sweep_active;
  logic                       sweep_config;
  logic [FLOW_INDEX_BITS-1:0] sweep_addr;
  logic                       settle;
  logic                       issue_hold;
  logic                       config_sweep;

  assign busy = issue_hold;

  // Event buffer
  shell_event_t event_buffer [2];
  logic [1:0]   event_count;
  logic         event_push;
  logic         event_pop;
  shell_event_t event_head;
  logic         head_valid;
  logic         head_clear;

  assign ev_ready   = !busy && event_count != 2'd2;
  assign event_push = ev_valid && ev_ready;
  assign event_head = event_buffer[0];
  assign head_valid = event_count != 2'd0;
  assign head_clear = head_valid && event_head.kind == EV_CLEAR;

  always_ff @(posedge clk) begin
    if (event_pop) event_buffer[0] <= event_buffer[1];
    if (event_push) begin
      if (event_count == 2'd0 || (event_count == 2'd1 && event_pop)) event_buffer[0] <= ev_data;
      else event_buffer[1] <= ev_data;
    end

    if (rst) event_count <= 2'd0;
    else event_count <= event_count + 2'(event_push) - 2'(event_pop);
  end

  // Register requests
  logic                       sreg_pending;
  logic [2:0]                 sreg_pending_kind;
  logic                       sreg_pending_flow_access;
  logic                       sreg_pending_config;
  logic                       sreg_pending_status;
  logic [FLOW_INDEX_BITS-1:0] sreg_pending_flow;
  flow_config_t               sreg_pending_settings;
  logic [NUM_GROUPS-1:0]      sreg_hit;
  logic                       sreg_quick_ack;
  logic                       sreg_report_ack;
  logic                       sreg_issue;
  logic                       sreg_flow;
  logic                       sreg_status;
  logic                       sreg_queued;
  logic                       sreg_profile;
  logic                       sreg_in_range;

  assign sreg_status   = sreg_addr[15:12] == 4'hD;
  assign sreg_flow     = sreg_req && (sreg_addr[15:12] == 4'h8 || sreg_status);
  assign sreg_in_range = {1'b0, sreg_addr[11:0]} < 13'(CORE_FLOWS);
  assign sreg_queued   = sreg_flow && sreg_in_range && !config_sweep && !(sreg_status && sreg_write);
  assign sreg_profile  = VARIANT_B && sreg_req && sreg_write && sreg_addr[15:6] == 10'h00C
                         && sreg_addr[5:2] != '0;

  // Profile write, held until its write-back. The bridge sends nothing new before the answer.
  logic [PROFILE_BITS-1:0] profile_index;
  logic [1:0]              profile_field;
  logic [29:0]             profile_value;

  always_ff @(posedge clk) begin
    if (sreg_profile) begin
      profile_index <= sreg_addr[5:2];
      profile_field <= sreg_addr[1:0];
      profile_value <= sreg_addr[0] ? sreg_wdata[29:0] : {12'b0, sreg_wdata[17:0]};
    end
  end

  // A flow access is answered at once with 0 when its flow is out of range, when it writes a
  // flow status, or while a reset sweep clears the configuration table, where a late answer
  // would be taken for the next access. A profile write touches no flow table and is taken
  // during the sweep as well.
  always_ff @(posedge clk) begin
    if (sreg_flow || sreg_profile) begin
      sreg_pending_kind        <= sreg_profile ? OP_PROFILE : sreg_write ? OP_CONFIG : OP_READ;
      sreg_pending_flow_access <= sreg_flow;
      sreg_pending_config      <= sreg_flow && sreg_write;
      sreg_pending_status      <= sreg_status;
      sreg_pending_flow        <= sreg_addr[FLOW_INDEX_BITS-1:0];
      sreg_pending_settings    <= config_from_word(sreg_wdata);
      for (int g = 0; g < NUM_GROUPS; g++)
        sreg_hit[g] <= sreg_flow && sreg_addr[FLOW_INDEX_BITS-1:MEMBER_BITS] == GROUP_BITS'(g);
    end

    if (rst) begin
      sreg_pending    <= 1'b0;
      sreg_quick_ack  <= 1'b0;
      sreg_report_ack <= 1'b0;
    end else begin
      sreg_quick_ack  <= sreg_flow && !sreg_queued;
      sreg_report_ack <= sreg_req && sreg_addr == REPORT_ADDR;
      if (sreg_queued || sreg_profile) sreg_pending <= 1'b1;
      else if (sreg_issue) sreg_pending <= 1'b0;
    end
  end

  // Pick requests
  logic [NUM_CHANNELS-1:0]               request;
  logic                                  accepting;
  logic                                  request_in_valid;
  logic [CHANNEL_BITS-1:0]               request_in_channel;
  logic [NUM_GROUPS-1:0]                 group_ready;
  logic [NUM_GROUPS-1:0]                 group_chosen;
  logic [NUM_GROUPS-1:0]                 candidate_hit;
  logic [NUM_GROUPS-1:0]                 head_hit;
  logic [NUM_GROUPS-1:0]                 release_hit;
  logic                                  release_valid;
  logic [FLOW_INDEX_BITS-1:0]            release_flow;
  logic [NUM_GROUPS-1:0][1:0]            group_slot;
  logic [NUM_GROUPS-1:0][1:0]            slot_rotate;
  logic [GROUP_BITS-1:0]                 group_rotate;
  logic                                  pick_any;
  logic [GROUP_BITS-1:0]                 pick_group;
  logic [1:0]                            pick_slot;
  logic                                  candidate_valid;
  logic [GROUP_BITS-1:0]                 candidate_group;
  logic [1:0]                            candidate_slot;
  logic [CHANNEL_BITS-1:0]               pick_channel;
  logic [NUM_CHANNELS-1:0]               low_offer_valid;
  logic [NUM_CHANNELS-1:0]               low_offer_wide;
  logic [NUM_CHANNELS-1:0][MEMBER_BITS-1:0] low_offer_member;

  // Requests and ready are registered at this end, so the route from the channel pipeline
  // runs between flops. A request taken in the cycle in which a clear reaches the head of the
  // event buffer is still answered, because the clear waits until nothing is accepted.
  assign pick_req_ready = accepting;

  always_ff @(posedge clk) begin
    request_in_channel <= pick_req_channel;
    if (rst) begin
      accepting        <= 1'b0;
      request_in_valid <= 1'b0;
    end else begin
      accepting        <= !issue_hold && !head_clear;
      request_in_valid <= pick_req_valid && accepting;
    end
  end

  // Groups of the other operations that could issue in this cycle. The shaper registers the
  // group of a release one-hot with its flow, to keep the decode out of the round robin.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      head_hit[g]    = event_head.flow[FLOW_INDEX_BITS-1:MEMBER_BITS] == GROUP_BITS'(g);
    end
  end

  // Round robin over the slots of each group, then over the groups. A group is left out
  // while a register access, an event or a release of that group waits, so whatever issues
  // in the cycle of the choice is never of the candidate's group.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      logic [3:0] wanted;
      logic       upper_any;
      logic [1:0] upper_slot;
      logic [1:0] lower_slot;
      wanted     = request[g*4 +: 4];
      upper_any  = 1'b0;
      upper_slot = '0;
      lower_slot = '0;
      for (int k = 3; k >= 0; k--) begin
        if (wanted[k] && 2'(k) >= slot_rotate[g]) begin
          upper_any  = 1'b1;
          upper_slot = 2'(k);
        end
        if (wanted[k]) lower_slot = 2'(k);
      end
      group_slot[g]  = upper_any ? upper_slot : lower_slot;
      group_ready[g] = wanted != '0 && hold_idle[g] && !p1_group_hit[g] && !outstanding[g] && !candidate_hit[g]
                       && !(sreg_pending && sreg_hit[g]) && !(head_valid && head_hit[g])
                       && !(release_valid && release_hit[g]);
    end
  end

  // The chosen group is formed one-hot, so the slot and the group number are plain OR terms
  always_comb begin
    logic [NUM_GROUPS-1:0] upper_chosen;
    logic [NUM_GROUPS-1:0] lower_chosen;
    upper_chosen = '0;
    lower_chosen = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (group_ready[g] && GROUP_BITS'(g) >= group_rotate) upper_chosen = NUM_GROUPS'(1) << g;
      if (group_ready[g]) lower_chosen = NUM_GROUPS'(1) << g;
    end
    group_chosen = (upper_chosen != '0) ? upper_chosen : lower_chosen;

    pick_any   = |group_ready;
    pick_group = '0;
    pick_slot  = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (group_chosen[g]) begin
        pick_group = pick_group | GROUP_BITS'(g);
        pick_slot  = pick_slot | group_slot[g];
      end
    end
  end

  // The choice is registered and checked again when it issues. A group just chosen sits out
  // the next choice, so picks of different groups can still issue in adjacent cycles.
  always_ff @(posedge clk) begin
    candidate_group <= pick_group;
    candidate_slot  <= pick_slot;
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_hit   <= '0;
    end else begin
      candidate_valid <= pick_any;
      candidate_hit   <= group_chosen;
    end
  end

  assign pick_channel = CHANNEL_BITS'({candidate_group, candidate_slot});

  // Issue
  logic normal;
  logic pick_issue;
  logic event_take;
  logic event_issue;
  logic release_issue;
  logic clear_ready;
  logic clear_start;
  logic answer;
  logic [CHANNEL_BITS-1:0] answer_channel;
  op_t  issue_op;

  // Held requests are answered empty, lowest channel first, before a clear
  always_comb begin
    answer_channel = '0;
    for (int c = NUM_CHANNELS - 1; c >= 0; c--) if (request[c]) answer_channel = CHANNEL_BITS'(c);
  end

  logic [2:0] config_gap;
  logic       gap_closed;

  // The hold, drain and gap counters are loaded from the operation a cycle after its issue,
  // to keep the issue choice out of their enables. The operation in stage 1 stands in for
  // them in that cycle.
  // gap_closed is the registered form of a nonzero gap counter or a configuration write in
  // stage 1.
  logic drained;

  assign drained     = drain == '0 && !p1_op.valid;
  assign normal      = !issue_hold && !gap_closed;
  assign sreg_issue  = sreg_pending && !gap_closed;

  // A candidate still has its request, an idle hold and no reply owed when it issues, and
  // stage 1 holds no operation of its group. Nothing of its group could issue in the cycle
  // of its choice, and only an answer during a clear, when no pick issues, could have
  // cleared its request since.
  assign pick_issue  = !sreg_issue && normal && !head_clear && candidate_valid;
  assign event_take  = !sreg_issue && !pick_issue && normal && head_valid && !head_clear;
  assign clear_ready = !sreg_issue && normal && head_clear && drained && !accepting && !request_in_valid;
  assign clear_start = clear_ready && request == '0;
  assign answer      = clear_ready && request != '0;
  assign event_pop   = event_take || clear_start;
  assign release_issue = !sreg_issue && !pick_issue && !event_take && normal && !head_clear && release_valid;
  assign event_issue = event_take && {1'b0, event_head.flow} < 13'(CORE_FLOWS)
                    && (event_head.kind == EV_ARRIVAL || event_head.kind == EV_REPLY
                        || event_head.kind == EV_ANNOUNCE);

  always_comb begin
    issue_op = '0;
    if (sreg_issue) begin
      issue_op.valid        = 1'b1;
      issue_op.kind         = sreg_pending_kind;
      issue_op.has_flow     = sreg_pending_flow_access;
      issue_op.flow         = sreg_pending_flow;
      issue_op.group        = sreg_pending_flow[FLOW_INDEX_BITS-1:MEMBER_BITS];
      issue_op.settings     = sreg_pending_settings;
      issue_op.flow_status  = sreg_pending_status;
      issue_op.during_sweep = sweep_active;
    end else if (pick_issue) begin
      issue_op.valid    = 1'b1;
      issue_op.kind     = OP_PICK;
      issue_op.channel  = pick_channel;
      issue_op.group    = candidate_group;
      if (VARIANT_B) begin
        issue_op.flow     = {candidate_group, low_offer_member[{candidate_group, candidate_slot}]};
        issue_op.low      = low_offer_valid[{candidate_group, candidate_slot}];
        issue_op.low_wide = low_offer_wide[{candidate_group, candidate_slot}];
      end
    end else if (event_issue) begin
      issue_op.valid    = 1'b1;
      issue_op.kind     = event_head.kind;
      issue_op.has_flow = 1'b1;
      issue_op.flow     = event_head.flow[FLOW_INDEX_BITS-1:0];
      issue_op.group    = event_head.flow[FLOW_INDEX_BITS-1:MEMBER_BITS];
      issue_op.len      = event_head.len;
      issue_op.aux      = event_head.aux;
    end else if (release_issue) begin
      issue_op.valid    = 1'b1;
      issue_op.kind     = OP_RELEASE;
      issue_op.has_flow = 1'b1;
      issue_op.flow     = release_flow;
      issue_op.group    = release_flow[FLOW_INDEX_BITS-1:MEMBER_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request      <= '0;
      group_rotate <= '0;
      slot_rotate  <= '0;
      hold         <= '0;
      hold_idle    <= '1;
      drain        <= '0;
      config_gap   <= '0;
      gap_closed   <= 1'b0;
    end else begin
      if (p1_op.valid && p1_op.kind == OP_CONFIG) config_gap <= 3'(CONFIG_GAP - 1);
      else if (config_gap != '0) config_gap <= config_gap - 1'b1;
      gap_closed <= (p1_op.valid && p1_op.kind == OP_CONFIG) || config_gap > 3'd1
                    || (sreg_issue && sreg_pending_config);

      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (request_in_valid && request_in_channel == CHANNEL_BITS'(c)) request[c] <= 1'b1;
        else if ((pick_issue && pick_channel == CHANNEL_BITS'(c))
                 || (answer && answer_channel == CHANNEL_BITS'(c))) request[c] <= 1'b0;
      end
      if (pick_issue) begin
        group_rotate                 <= candidate_group + 1'b1;
        slot_rotate[candidate_group] <= candidate_slot + 1'b1;
      end

      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (p1_group_hit[g]) begin
          hold[g]      <= HOLD_BITS'(HOLD_CYCLES - 1);
          hold_idle[g] <= 1'b0;
        end else begin
          if (hold[g] != '0) hold[g] <= hold[g] - 1'b1;
          hold_idle[g] <= hold[g] <= HOLD_BITS'(1);
        end
      end
      if (p1_op.valid) drain <= HOLD_BITS'(HOLD_CYCLES - 1);
      else if (drain != '0) drain <= drain - 1'b1;
    end
  end

  // Sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_config <= 1'b1;
      sweep_addr   <= '0;
      settle       <= 1'b0;
      issue_hold   <= 1'b1;
      config_sweep <= 1'b1;
    end else if (clear_start) begin
      sweep_active <= 1'b1;
      sweep_config <= 1'b0;
      sweep_addr   <= '0;
      issue_hold   <= 1'b1;
      config_sweep <= 1'b0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (sweep_addr == FLOW_INDEX_BITS'(CORE_FLOWS - 1)) begin
        sweep_active <= 1'b0;
        settle       <= 1'b1;
        config_sweep <= 1'b0;
      end
    end else if (settle && drained) begin
      settle     <= 1'b0;
      issue_hold <= 1'b0;
    end
  end

  // Write-back keeps whole stage records, and not every field is needed there
  /* verilator lint_off UNUSEDSIGNAL */
  op_t          wb_op;
  pick_t        wb_pick;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 1: roots and offsets of the pick's group, channel set of any other flow
  op_t        p2_op;
  node_t      p2_narrow;
  node_t      p2_wide;
  logic [TAG_BITS-1:0] p2_narrow_offset;
  logic [TAG_BITS-1:0] p2_wide_offset;
  logic                p2_realign;
  logic [TAG_BITS-1:0] p2_narrow_clock;
  logic [TAG_BITS-1:0] p2_narrow_floor;
  logic [TAG_BITS-1:0] p2_narrow_lift;
  logic [TAG_BITS-1:0] p2_vclock;
  logic [2:0] p2_set_read;
  logic       set_write;
  logic [2:0] set_write_data;
  flow_state_t wb_state;

  // Stage 1 selects by the candidate's group and slot. Each field that it reads has its own
  // copy of the group, and each narrow field its own copy of the slot, each in a kept process
  // so that synthesis does not merge them, because a single flop for every group row was
  // routed across the die. Only picks use what stage 1 reads, and a pick always carries the
  // candidate's group and slot, so the copies are loaded whatever issues.
  localparam int READ_NARROW_ROOT   = 0;
  localparam int READ_WIDE_ROOT     = 1;
  localparam int READ_NARROW_OFFSET = 2;
  localparam int READ_WIDE_OFFSET   = 3;
  localparam int READ_NARROW_CLOCK  = 4;
  localparam int READ_VCLOCK        = 5;
  localparam int READ_COPIES        = 6;

  localparam int SLOT_NARROW_ROOT   = 0;
  localparam int SLOT_NARROW_OFFSET = 1;
  localparam int SLOT_NARROW_CLOCK  = 2;
  localparam int SLOT_COPIES        = 3;

  logic [READ_COPIES-1:0][GROUP_BITS-1:0] p1_read_group;
  logic [SLOT_COPIES-1:0][1:0]            p1_read_slot;

  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : read_copy
    (* keep *) always_ff @(posedge clk) p1_read_group[copy] <= candidate_group;
  end

  for (genvar copy = 0; copy < SLOT_COPIES; copy++) begin : slot_copy
    (* keep *) always_ff @(posedge clk) p1_read_slot[copy] <= candidate_slot;
  end

  node_t               p1_narrow_root;
  node_t               p1_wide_root;
  logic [TAG_BITS-1:0] p1_narrow_offset;
  logic [TAG_BITS-1:0] p1_wide_offset;
  logic [TAG_BITS-1:0] p1_narrow_clock;
  logic [TAG_BITS-1:0] p1_vclock;
  logic                p1_realign;

  always_comb begin
    node_t [SETS_PER_GROUP-1:0] narrow_roots;
    node_t [SETS_PER_GROUP-1:0] wide_roots;
    clock_row_t                 narrow_offsets;
    clock_row_t                 wide_offsets;
    clock_row_t                 narrow_clocks;
    narrow_roots     = roots[p1_read_group[READ_NARROW_ROOT]];
    wide_roots       = roots[p1_read_group[READ_WIDE_ROOT]];
    narrow_offsets   = offset_rows[p1_read_group[READ_NARROW_OFFSET]];
    wide_offsets     = offset_rows[p1_read_group[READ_WIDE_OFFSET]];
    narrow_clocks    = clock_rows[p1_read_group[READ_NARROW_CLOCK]];
    p1_narrow_root   = narrow_roots[p1_read_slot[SLOT_NARROW_ROOT]];
    p1_wide_root     = wide_roots[WIDE_SET];
    p1_narrow_offset = narrow_offsets[p1_read_slot[SLOT_NARROW_OFFSET]];
    p1_wide_offset   = wide_offsets[WIDE_SET];
    p1_narrow_clock  = narrow_clocks[p1_read_slot[SLOT_NARROW_CLOCK]];
    p1_vclock        = vclocks[p1_read_group[READ_VCLOCK]];
    p1_realign       = realign_pending[p1_read_group[READ_VCLOCK]];
  end

  // Copy of each flow's channel set, read early so the clocks of its set can be picked out
  // before the execute stage
  tm_sched_ram #(
    .WIDTH (3),
    .DEPTH (CORE_FLOWS)
  ) set_table (
    .clk     (clk),
    .wr_en   ((sweep_active && sweep_config) || set_write),
    .wr_addr ((sweep_active && sweep_config) ? sweep_addr : wb_op.flow),
    .wr_data ((sweep_active && sweep_config) ? '0 : set_write_data),
    .rd_addr (p1_op.flow),
    .rd_data (p2_set_read)
  );

  assign set_write      = wb_op.valid && wb_op.kind == OP_CONFIG;
  assign set_write_data = set_of(wb_state.settings.bonded, wb_state.settings.slot);

  always_ff @(posedge clk) begin
    p2_op            <= p1_op;
    p2_narrow        <= p1_narrow_root;
    p2_wide          <= p1_wide_root;
    p2_narrow_offset <= p1_narrow_offset;
    p2_wide_offset   <= p1_wide_offset;
    p2_realign       <= p1_realign;
    p2_narrow_clock  <= p1_narrow_clock;
    p2_narrow_floor  <= p1_vclock - p1_narrow_offset;
    p2_narrow_lift   <= p1_vclock - p1_narrow_clock;
    p2_vclock        <= p1_vclock;
    if (rst) begin
      p1_op        <= '0;
      p1_group_hit <= '0;
    end else begin
      p1_op        <= issue_op;
      if (sreg_issue) p1_group_hit <= sreg_hit;
      else if (pick_issue) p1_group_hit <= candidate_hit;
      else if (event_issue) p1_group_hit <= head_hit;
      else if (release_issue) p1_group_hit <= release_hit;
      else p1_group_hit <= '0;
    end
    if (rst) p2_op.valid <= 1'b0;
  end

  // Stage 2: effective keys
  op_t   p3_op;
  node_t p3_narrow;
  node_t p3_wide;
  logic [TAG_BITS-1:0] p3_narrow_start;
  logic [TAG_BITS-1:0] p3_wide_start;

  always_ff @(posedge clk) begin
    p3_op           <= p2_op;
    p3_op.set       <= p2_set_read;
    p3_narrow       <= p2_narrow;
    p3_wide         <= p2_wide;
    p3_narrow.key   <= p2_narrow.key + p2_narrow_offset;
    p3_wide.key     <= p2_wide.key + p2_wide_offset;
    // Realign of the narrow root first, as in the data stage below
    if (p2_realign) begin
      if (tag_before(p2_narrow.key, p2_narrow_clock)) p3_narrow.key <= p2_narrow.key + p2_narrow_lift;
      else if (tag_before(p2_narrow.key, p2_narrow_floor)) p3_narrow.key <= p2_vclock;
    end
    p3_narrow_start <= p2_narrow.key;
    p3_wide_start   <= p2_wide.key;
    // A low-latency pick stands in for the root of its flow's set, so stage 4 takes it
    if (p2_op.low) begin
      p3_narrow.valid  <= !p2_op.low_wide;
      p3_narrow.member <= p2_op.flow[MEMBER_BITS-1:0];
      p3_wide.valid    <= p2_op.low_wide;
      p3_wide.member   <= p2_op.flow[MEMBER_BITS-1:0];
    end
    if (rst) p3_op.valid <= 1'b0;
  end

  // Stage 3: compare the narrow and the wide key
  op_t   p4_op;
  node_t p4_narrow;
  node_t p4_wide;
  logic [TAG_BITS-1:0] p4_narrow_start;
  logic [TAG_BITS-1:0] p4_wide_start;
  logic  p4_narrow_wins;

  always_ff @(posedge clk) begin
    p4_op           <= p3_op;
    p4_narrow       <= p3_narrow;
    p4_wide         <= p3_wide;
    p4_narrow_start <= p3_narrow_start;
    p4_wide_start   <= p3_wide_start;
    // Equal keys go to the narrow root, so a bonded flow that starts at V waits behind a
    // narrow flow that the realign put on V
    p4_narrow_wins  <= p3_narrow.valid && (!p3_wide.valid || tag_before(p3_narrow.key, p3_wide.key)
                                           || !tag_before(p3_wide.key, p3_narrow.key));
    if (rst) p4_op.valid <= 1'b0;
  end

  // Stage 4: take the winner. The flow tables are addressed from here, a cycle ahead of the
  // read stage, because their output is registered.
  op_t   rd_op;
  pick_t rd_pick;
  logic [FLOW_INDEX_BITS-1:0] p4_flow;

  assign p4_flow = (p4_op.kind == OP_PICK)
                   ? {p4_op.group, p4_narrow_wins ? p4_narrow.member : p4_wide.member} : p4_op.flow;

  always_ff @(posedge clk) begin
    rd_op <= p4_op;
    rd_pick.found <= p4_narrow.valid || p4_wide.valid;
    if (p4_op.kind == OP_PICK) begin
      rd_op.has_flow <= p4_narrow.valid || p4_wide.valid;
      rd_op.flow     <= p4_flow;
      rd_op.set      <= p4_narrow_wins ? {1'b0, p4_op.channel[1:0]} : 3'(WIDE_SET);
    end
    rd_pick.set   <= p4_narrow_wins ? {1'b0, p4_op.channel[1:0]} : 3'(WIDE_SET);
    rd_pick.start <= p4_narrow_wins ? p4_narrow_start : p4_wide_start;
    rd_pick.key   <= p4_narrow_wins ? p4_narrow.key : p4_wide.key;
    if (p4_op.low) rd_pick.found <= 1'b0;
    if (rst) rd_op.valid <= 1'b0;
  end

  // Flow tables
  queue_state_t queue_read;
  flow_config_t config_read;
  logic         queue_write;
  logic         config_write;
  op_t          ex_op;
  pick_t        ex_pick;

  tm_sched_ram #(
    .WIDTH      ($bits(queue_state_t)),
    .DEPTH      (CORE_FLOWS),
    .OUTPUT_REG (1'b1)
  ) queue_table (
    .clk     (clk),
    .wr_en   (sweep_active || queue_write),
    .wr_addr (sweep_active ? sweep_addr : wb_op.flow),
    .wr_data (sweep_active ? '0 : wb_state.status),
    .rd_addr (p4_flow),
    .rd_data (queue_read)
  );

  tm_sched_ram #(
    .WIDTH      ($bits(flow_config_t)),
    .DEPTH      (CORE_FLOWS),
    .OUTPUT_REG (1'b1)
  ) config_table (
    .clk     (clk),
    .wr_en   ((sweep_active && sweep_config) || config_write),
    .wr_addr ((sweep_active && sweep_config) ? sweep_addr : wb_op.flow),
    .wr_data ((sweep_active && sweep_config) ? '0 : wb_state.settings),
    .rd_addr (p4_flow),
    .rd_data (config_read)
  );

  // Read stage: note which operation ahead touches the same flow. The one in write-back
  // writes the tables after they were read, so its state is kept for the data stage.
  logic [TAG_BITS-1:0]  wb_pick_clock;
  clock_row_t           wb_pick_clocks;
  logic [TAG_BITS-1:0]  wb_pick_vclock;
  op_t   dt_op;
  pick_t dt_pick;
  logic  dt_patch;
  logic  dt_late_patch;
  flow_state_t dt_late_state;

  // The group registers are read here too. A pick of the same group two operations ahead
  // writes them in this cycle, and the data stage takes its values from write-back instead.
  clock_row_t           dt_clocks;
  clock_row_t           dt_offsets;
  clock_row_t           dt_effective;
  logic [TAG_BITS-1:0]  dt_vclock;
  logic                 dt_group_patch;

  // What the realign of a pick needs of every narrow set
  logic                 dt_realign;
  node_t [WIDE_SET-1:0] dt_roots;
  clock_row_t           dt_floors;
  clock_row_t           dt_lifts;
  node_t [SETS_PER_GROUP-1:0] rd_roots;
  clock_row_t           rd_offsets;
  clock_row_t           rd_clocks;

  assign rd_roots   = roots[rd_op.group];
  assign rd_offsets = offset_rows[rd_op.group];
  assign rd_clocks  = clock_rows[rd_op.group];
  logic [TAG_BITS-1:0]  dt_set_clock;
  logic [TAG_BITS-1:0]  dt_set_effective;

  always_ff @(posedge clk) begin
    clock_row_t read_clocks;
    clock_row_t read_effective;
    read_clocks      = clock_rows[rd_op.group];
    read_effective   = effective_rows[rd_op.group];
    dt_set_clock     <= read_clocks[rd_op.set];
    dt_set_effective <= read_effective[rd_op.set];

    dt_op          <= rd_op;
    dt_pick        <= rd_pick;
    dt_patch       <= rd_op.has_flow && ex_op.valid && ex_op.has_flow && rd_op.flow == ex_op.flow;
    dt_late_patch  <= rd_op.has_flow && wb_op.valid && wb_op.has_flow && rd_op.flow == wb_op.flow;
    dt_late_state  <= wb_state;
    dt_clocks      <= clock_rows[rd_op.group];
    dt_offsets     <= offset_rows[rd_op.group];
    dt_effective   <= effective_rows[rd_op.group];
    dt_vclock      <= vclocks[rd_op.group];
    dt_realign     <= realign_pending[rd_op.group] && rd_op.kind == OP_PICK;
    for (int s = 0; s < WIDE_SET; s++) begin
      dt_roots[s]  <= rd_roots[s];
      dt_floors[s] <= vclocks[rd_op.group] - rd_offsets[s];
      dt_lifts[s]  <= vclocks[rd_op.group] - rd_clocks[s];
    end
    dt_group_patch <= ex_op.valid && ex_op.kind == OP_PICK && ex_pick.found && ex_op.group == rd_op.group;
    if (rst) dt_op.valid <= 1'b0;
  end

  // Data stage

  // What an operation does to its flow and group, for one value of the restart, pending and
  // nonempty bits of the flow
  typedef struct packed {
    logic activate;
    logic insert;
    logic restarting;
    logic form_product;
    logic mark;
  } step_t;

  function automatic step_t step_of(input logic [2:0] kind, input logic empty, input logic low,
                                    input logic last, input logic [2:0] bits);
    logic  restart;
    logic  pending;
    logic  nonempty;
    step_t step;
    {restart, pending, nonempty} = bits;
    step = '0;
    case (kind)
      OP_ARRIVAL: begin
        step.activate = !pending && !nonempty;
        step.insert   = !pending && !nonempty;
      end
      OP_REPLY:    step.insert = !empty && nonempty;
      OP_ANNOUNCE: begin
        step.activate = 1'b1;
        step.insert   = 1'b1;
      end
      OP_RELEASE:  step.insert = VARIANT_B && nonempty && !pending;
      default: ;
    endcase
    step.restarting   = step.insert && restart;
    step.form_product = step.insert && !(VARIANT_B && kind == OP_RELEASE);
    step.mark         = step.activate || step.restarting || (kind == OP_PICK && low && last);
    return step;
  endfunction

  flow_state_t          ex_state;
  clock_row_t           ex_clocks;
  clock_row_t           ex_offsets;
  clock_row_t           ex_effective;
  logic [TAG_BITS-1:0]  ex_vclock;
  logic [TAG_BITS-1:0]  ex_flow_clock;
  logic [TAG_BITS-1:0]  ex_pick_clock;
  logic [TAG_BITS-1:0]  ex_pick_effective;
  logic [TAG_BITS-1:0]  ex_pick_vclock;
  logic [TAG_BITS-1:0]  ex_floor_vclock;
  logic [SETS_PER_GROUP-1:0] ex_pick_onehot;
  logic                 ex_use_saved;
  logic                 ex_reply_empty;
  step_t [7:0]          ex_steps;
  logic [TAG_BITS-1:0]  ex_finish;
  logic [2:0]           ex_forward;
  logic                 ex_clock_forward;
  logic [IW_BITS-1:0]   ex_inverse_weight;
  logic                 ex_unconfigured;
  logic                 ex_moved;
  logic                 ex_keep;
  logic                 ex_behind;
  logic                 ex_retest;
  logic                 ex_last;
  logic [SETS_PER_GROUP-1:0] ex_clamp;
  logic [WIDE_SET-1:0]  ex_realign;
  clock_row_t           ex_realign_clocks;
  clock_row_t           ex_realign_offsets;
  logic [TAG_BITS-1:0]  dt_flow_clock;
  // Only the tag, the increment and the count are taken from it
  /* verilator lint_off UNUSEDSIGNAL */
  queue_state_t         dt_status;
  /* verilator lint_on UNUSEDSIGNAL */
  flow_config_t         dt_settings;

  // Flow state and group clocks as the execute stage will see them, unless the operation
  // just ahead forwards its own
  clock_row_t dt_patched_clocks;

  always_comb begin
    if (dt_patch) {dt_status, dt_settings} = wb_state;
    else if (dt_late_patch) {dt_status, dt_settings} = dt_late_state;
    else {dt_status, dt_settings} = {queue_read, config_read};
    dt_patched_clocks = dt_group_patch ? wb_pick_clocks : dt_clocks;
    dt_flow_clock     = dt_patched_clocks[dt_op.set];
  end

  // A pick finds its group's registers current, because nothing of its group is in flight
  always_ff @(posedge clk) begin
    ex_op             <= dt_op;
    ex_pick           <= dt_pick;
    ex_state          <= {dt_status, dt_settings};
    ex_clocks         <= dt_patched_clocks;
    ex_offsets        <= dt_offsets;
    ex_effective      <= dt_effective;
    ex_flow_clock     <= dt_flow_clock;
    ex_vclock         <= dt_group_patch ? wb_pick_vclock : dt_vclock;
    ex_pick_clock     <= tag_max(dt_set_clock, dt_pick.start);
    ex_pick_effective <= tag_max(dt_set_effective, dt_pick.key);
    ex_pick_vclock    <= tag_max(dt_vclock, dt_pick.key);
    ex_floor_vclock   <= tag_max(dt_vclock, dt_pick.key) - LAG_LIMIT;
    for (int s = 0; s < SETS_PER_GROUP; s++) ex_pick_onehot[s] <= dt_op.set == 3'(s);
    ex_last           <= dt_status.count == COUNT_BITS'(1);

    // Start tag window of the stored tag against the stored clock of the flow's set, and the
    // test of a released flow whose tag fell behind that clock while it was held. Both take
    // the table output as it is. The execute stage tests again when an operation ahead has
    // patched the flow or a pick ahead has moved the clock.
    ex_keep           <= tag_within(queue_read.tag, dt_set_clock, queue_read.increment);
    ex_behind         <= tag_before(queue_read.tag, dt_set_clock);
    ex_retest         <= dt_patch || dt_late_patch || dt_group_patch
                         || (ex_op.valid && ex_op.kind == OP_PICK && ex_pick.found && ex_op.group == dt_op.group);

    // Lag clamp of a pick. Every set lies within D behind V before the pick, so only a pick
    // that moves V to its key can leave a set further behind, and the pick's own set can
    // clamp only when its key lies D behind V.
    begin
      logic key_ahead;
      logic key_behind;
      key_ahead  = tag_before(dt_vclock, dt_pick.key);
      key_behind = $signed(dt_pick.key - dt_vclock) < LAG_FLOOR;
      for (int s = 0; s < SETS_PER_GROUP; s++) begin
        logic [TAG_BITS-1:0] from_key;
        from_key = dt_effective[s] - dt_pick.key;
        if (dt_op.set == 3'(s)) ex_clamp[s] <= !key_ahead && from_key[TAG_BITS-1] && key_behind;
        else ex_clamp[s] <= key_ahead && $signed(from_key) < LAG_FLOOR;
      end
    end

    // Realign of a pick in a marked group. A narrow set whose root trails V is lifted so the
    // root lands on V, and its clock rises to the root's tag. With no root, or a root behind
    // its clock, the set is lifted by its clock, which leaves a set that does not trail as it is.
    for (int s = 0; s < WIDE_SET; s++) begin
      logic by_root;
      by_root = dt_roots[s].valid && !tag_before(dt_roots[s].key, dt_clocks[s]);
      ex_realign[s]         <= dt_realign && (!by_root || tag_before(dt_roots[s].key, dt_floors[s]));
      ex_realign_clocks[s]  <= by_root ? dt_roots[s].key : dt_clocks[s];
      ex_realign_offsets[s] <= by_root ? dt_vclock - dt_roots[s].key : dt_lifts[s];
    end
    ex_use_saved      <= dt_op.kind == OP_REPLY && dt_op.len == '0;
    ex_reply_empty    <= dt_op.aux == '0;

    // The step is decoded for every value of the flow's restart, pending and nonempty bits,
    // so the execute stage only selects it with the forwarded bits
    for (int bits = 0; bits < 8; bits++)
      ex_steps[bits] <= step_of(dt_op.kind, dt_op.aux == '0, dt_op.low,
                                dt_status.count == COUNT_BITS'(1), 3'(bits));

    // An unconfigured flow is charged at the smallest share
    ex_unconfigured   <= dt_settings.iw == '0;
    ex_inverse_weight <= (dt_settings.iw == '0) ? '1 : dt_settings.iw;

    // A configuration write that moves the flow to another set or class restarts it
    ex_moved          <= set_of(dt_settings.bonded, dt_settings.slot)
                         != set_of(dt_op.settings.bonded, dt_op.settings.slot)
                         || config_low(dt_settings) != config_low(dt_op.settings);

    // Finish tag of a pick. No operation of its group is just ahead of a pick, so its
    // increment is never forwarded and the sum can be formed here.
    ex_finish         <= dt_pick.start + TAG_BITS'(dt_status.increment);
    ex_clock_forward  <= ex_op.valid && ex_op.kind == OP_PICK && ex_pick.found && ex_op.group == dt_op.group;
    if (rst) ex_op.valid <= 1'b0;
  end

  // The forward flag selects every bit of the flow state, so each part of the state has its
  // own copy, again one kept process each.
  localparam int FORWARD_BITS = 0;
  localparam int FORWARD_TAG  = 1;
  localparam int FORWARD_REST = 2;

  logic dt_forward;

  assign dt_forward = dt_op.has_flow && ex_op.valid && ex_op.has_flow && dt_op.flow == ex_op.flow;

  for (genvar copy = 0; copy < 3; copy++) begin : forward_copy
    (* keep *) always_ff @(posedge clk) ex_forward[copy] <= dt_forward;
  end

  // Execute stage
  queue_state_t        status;
  queue_state_t        next_status;
  logic [TAG_BITS-1:0] flow_clock;
  logic                keep_stored;
  logic                keep_forward;
  logic                behind;
  logic                keep;
  logic                use_clock;
  logic [TAG_BITS-1:0] other_tag;
  logic [TAG_BITS-1:0] finish_tag;
  logic [LEN_BITS+IW_BITS-1:0] product;
  logic [LEN_BITS-1:0] insert_len;
  logic                activate;
  logic                insert;
  logic                restarting;
  logic                form_product;
  logic                remove;
  logic                write_queue;
  logic                pick_found;
  step_t               step;
  clock_row_t          pick_clocks;
  clock_row_t          pick_offsets;
  clock_row_t          pick_effective;

  assign pick_found = ex_op.kind == OP_PICK && ex_pick.found;

  always_comb begin
    status = ex_state.status;
    if (ex_forward[FORWARD_BITS]) begin
      status.nonempty = wb_state.status.nonempty;
      status.count    = wb_state.status.count;
      status.pending  = wb_state.status.pending;
      status.restart  = wb_state.status.restart;
    end
    if (ex_forward[FORWARD_TAG]) begin
      status.increment = wb_state.status.increment;
      status.tag       = wb_state.status.tag;
    end
    if (ex_forward[FORWARD_REST]) begin
      status.saved = wb_state.status.saved;
      status.head  = wb_state.status.head;
      status.seq   = wb_state.status.seq;
    end
    flow_clock = ex_clock_forward ? wb_pick_clock : ex_flow_clock;

    // Activation start tag. The window test of a stored tag that nothing ahead has patched,
    // against a clock that no pick ahead has moved, was made in the data stage. The tests
    // against both clocks are formed side by side, so the forward flag only selects.
    if (!ex_retest) begin
      keep_stored = ex_keep;
      behind      = ex_behind;
    end else if (ex_clock_forward) begin
      keep_stored = tag_within(ex_state.status.tag, wb_pick_clock, ex_state.status.increment);
      behind      = tag_before(ex_state.status.tag, wb_pick_clock);
    end else begin
      keep_stored = tag_within(ex_state.status.tag, ex_flow_clock, ex_state.status.increment);
      behind      = tag_before(ex_state.status.tag, ex_flow_clock);
    end
    keep_forward = tag_within(wb_state.status.tag, flow_clock, wb_state.status.increment);
    keep         = ex_forward[FORWARD_TAG] ? keep_forward : keep_stored;
    finish_tag   = ex_finish;
    insert_len = ex_use_saved ? status.saved : ex_op.len;
    product    = (LEN_BITS+IW_BITS)'(insert_len) * (LEN_BITS+IW_BITS)'(ex_inverse_weight);

    step        = ex_steps[{status.restart, status.pending, status.nonempty}];
    activate    = step.activate;
    insert      = step.insert;
    next_status = status;
    remove      = 1'b0;
    write_queue = 1'b0;
    case (ex_op.kind)
      OP_ARRIVAL: begin
        write_queue = 1'b1;
        if (status.pending) begin
          if (!status.nonempty) next_status.saved = ex_op.len;
        end else if (!status.nonempty) begin
          next_status.head = ex_op.len;
        end
        next_status.count    = status.count + 1'b1;
        next_status.nonempty = 1'b1;
      end
      OP_REPLY: begin
        write_queue = 1'b1;
        next_status.pending = 1'b0;
        if (ex_reply_empty) begin
          next_status.count    = '0;
          next_status.nonempty = 1'b0;
        end else if (status.nonempty) begin
          next_status.head = (ex_op.len != '0) ? ex_op.len : status.saved;
        end
      end
      OP_ANNOUNCE: begin
        write_queue = 1'b1;
        next_status.count    = ex_op.aux;
        next_status.nonempty = ex_op.aux != '0;
        next_status.pending  = 1'b0;
        next_status.head     = ex_op.len;
      end
      OP_PICK: begin
        if (ex_pick.found || ex_op.low) begin
          write_queue = 1'b1;
          next_status.count    = status.count - 1'b1;
          next_status.nonempty = status.count != COUNT_BITS'(1);
          next_status.pending  = 1'b1;
          next_status.seq      = status.seq + 1'b1;
          remove = 1'b1;
        end
      end
      OP_RELEASE: write_queue = insert;
      // Register accesses still issue in the sweep after a clear, which owns the queue
      // table's write port. A write there sets no restart, and a status read answers 0 at
      // write-back, which is what the table holds once the sweep has passed the flow.
      OP_CONFIG: begin
        write_queue = !ex_op.during_sweep;
        next_status.restart = status.restart || ex_moved || (!status.nonempty && !status.pending);
      end
      default: ;
    endcase

    // Tag. An activation starts at the set clock unless the window keeps its tag, a release
    // starts there when its tag lies behind it, and a flow with restart set starts there
    // whatever its tag. The operation just ahead never changes the tag of a held flow, so a
    // release needs no forwarded test. The tests come last, as the select between the clock
    // and every other tag.
    restarting = step.restarting;
    if (insert) next_status.restart = 1'b0;
    if (ex_op.kind == OP_PICK && ex_pick.found && !ex_op.low) other_tag = finish_tag;
    else other_tag = status.tag;
    use_clock       = (activate && !keep) || (ex_op.kind == OP_RELEASE && insert && behind) || restarting;
    next_status.tag = use_clock ? flow_clock : other_tag;

    form_product = step.form_product;
    if (form_product) next_status.increment = product;

    // Pick clocks, realign and lag clamp. A realigned set ends at the V from before the pick,
    // which a pick can move by less than D, so it never needs the clamp. The wide set always
    // ends at V by its raw clock.
    for (int s = 0; s < SETS_PER_GROUP; s++) begin
      logic [TAG_BITS-1:0] set_clock;
      logic [TAG_BITS-1:0] set_effective;
      set_clock     = ex_pick_onehot[s] ? ex_pick_clock : ex_clocks[s];
      set_effective = ex_pick_onehot[s] ? ex_pick_effective : ex_effective[s];
      pick_clocks[s]    = set_clock;
      pick_offsets[s]   = ex_offsets[s];
      pick_effective[s] = set_effective;
      if (s == WIDE_SET) begin
        if (ex_clamp[s]) begin
          pick_offsets[s] = ex_floor_vclock - set_clock;
          pick_clocks[s]  = set_clock + LAG_LIMIT;
        end else begin
          pick_clocks[s]  = ex_pick_vclock - ex_offsets[s];
        end
        pick_effective[s] = ex_pick_vclock;
      end else if (ex_realign[s]) begin
        pick_offsets[s]   = ex_realign_offsets[s];
        pick_effective[s] = ex_vclock;
        if (!ex_pick_onehot[s]) pick_clocks[s] = ex_realign_clocks[s];
      end else if (ex_clamp[s]) begin
        pick_offsets[s]   = ex_floor_vclock - set_clock;
        pick_effective[s] = ex_floor_vclock;
      end
    end
  end

  // Write-back
  logic [TAG_BITS-1:0]  wb_finish;
  logic [LEN_BITS-1:0]  wb_len;
  logic [15:0]          wb_seq;
  logic                 wb_insert;
  logic                 wb_remove;
  logic                 wb_queue_write;
  logic                 wb_unconfigured;

  always_ff @(posedge clk) begin
    wb_op             <= ex_op;
    wb_pick           <= ex_pick;
    wb_state          <= {next_status, ex_op.kind == OP_CONFIG ? ex_op.settings : ex_state.settings};
    wb_finish         <= finish_tag;
    wb_len            <= status.head;
    wb_seq            <= status.seq;
    wb_insert         <= insert;
    wb_remove         <= remove;
    wb_queue_write    <= write_queue;
    wb_unconfigured   <= form_product && ex_unconfigured;
    wb_pick_clocks    <= pick_clocks;
    // Every pick moves the wide set's clock and its realign can raise the clock of any
    // narrow set, so the operation just behind takes the new clock of its own set
    wb_pick_clock     <= pick_clocks[dt_op.set];
    wb_pick_vclock    <= ex_pick_vclock;
    if (rst) wb_op.valid <= 1'b0;
  end

  // Group registers. The clear is taken from a flop a cycle after the sweep starts, to keep
  // the issue logic off the reset of every group register; nothing is in flight then. The flop
  // is kept, because synthesis folds an unkept flop into a kept copy of it (variant B's shaper
  // and order have copies).
  logic clear_groups;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) clear_groups <= 1'b0;
    else clear_groups <= clear_start;
  end

  // An activation, a restart or a pick of a flow's last packet marks its group, and the next
  // pick of the group that finds a flow realigns the narrow sets first. Picks are held until
  // their group is quiet, so the mark is settled when a pick reads it in stage 1.
  always_ff @(posedge clk) begin
    if (rst || clear_groups) begin
      realign_pending <= '0;
    end else if (ex_op.valid) begin
      if (pick_found) realign_pending[ex_op.group] <= ex_last;
      else if (step.mark) realign_pending[ex_op.group] <= 1'b1;
    end
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : group_state
    logic [TAG_BITS-1:0] vclock;

    for (genvar s = 0; s < SETS_PER_GROUP; s++) begin : set_state
      logic [TAG_BITS-1:0] clock;
      logic [TAG_BITS-1:0] offset;
      logic [TAG_BITS-1:0] effective;

      always_ff @(posedge clk) begin
        if (rst || clear_groups) begin
          clock     <= '0;
          offset    <= '0;
          effective <= '0;
        end else if (ex_op.valid && pick_found && ex_op.group == GROUP_BITS'(g)) begin
          clock     <= pick_clocks[s];
          offset    <= pick_offsets[s];
          effective <= pick_effective[s];
        end
      end

      assign clock_rows[g][s]     = clock;
      assign offset_rows[g][s]    = offset;
      assign effective_rows[g][s] = effective;
    end

    always_ff @(posedge clk) begin
      if (rst || clear_groups) vclock <= '0;
      else if (ex_op.valid && pick_found && ex_op.group == GROUP_BITS'(g)) vclock <= ex_pick_vclock;
    end

    assign vclocks[g] = vclock;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_groups) begin
      outstanding <= '0;
    end else if (ex_op.valid) begin
      if (pick_found || (ex_op.kind == OP_PICK && ex_op.low)) begin
        outstanding[ex_op.group] <= 1'b1;
      end else if ((ex_op.kind == OP_REPLY || ex_op.kind == OP_ANNOUNCE) && status.pending) begin
        outstanding[ex_op.group] <= 1'b0;
      end
    end
  end

  assign picks_outstanding = |outstanding;

  assign queue_write  = wb_op.valid && wb_queue_write;
  assign config_write = wb_op.valid && wb_op.kind == OP_CONFIG;

  // Variant B: every update passes the shaper, and low-latency flows wait in their group's
  // order instead of a tree
  logic                   tree_update;
  logic [GROUP_BITS-1:0]  tree_group;
  logic [2:0]             tree_set;
  logic [MEMBER_BITS-1:0] tree_member;
  leaf_t                  tree_leaf;
  logic                   profile_ack;
  logic [31:0]            profile_rdata;
  // The trace of variant A carries no time
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_BITS-1:0]    engine_time;
  /* verilator lint_on UNUSEDSIGNAL */

  if (VARIANT_B) begin : variant_b
    logic shaped_valid;
    logic shaped_insert;
    logic shaped_low;
    logic update_low;
    logic profile_write;
    logic shaper_clear;
    logic order_clear;

    // The shaper and the low-latency order take the clear from kept flops of their own. Shared
    // with the group registers, the reset LUT sat in the engine region and its route back to
    // the shaper and the order limited sched_clk.
    (* keep *) always_ff @(posedge clk) begin
      if (rst) shaper_clear <= 1'b0;
      else shaper_clear <= clear_start;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (rst) order_clear <= 1'b0;
      else order_clear <= clear_start;
    end

    // A removal leaves the place that the pick took the flow from, and an insert goes where
    // the configuration says
    assign update_low = wb_remove ? wb_op.low : config_low(wb_state.settings);

    // Through a net, because Icarus never drives an input port connected to this expression
    assign profile_write = wb_op.valid && wb_op.kind == OP_PROFILE;

    tm_sched_shaper shaper (
      .clk           (clk),
      .rst           (rst),
      .clear         (shaper_clear),
      .sweep_valid   (sweep_active),
      .sweep_addr    (sweep_addr),
      .in_valid      (wb_op.valid),
      .in_insert     (wb_insert),
      .in_remove     (wb_remove),
      .in_low        (update_low),
      .in_profile    (config_profile(wb_state.settings)),
      .in_len        (wb_state.status.head),
      .in_flow       (wb_op.flow),
      .in_set        (wb_op.set),
      .in_tag        (wb_state.status.tag),
      .out_valid     (shaped_valid),
      .out_insert    (shaped_insert),
      .out_low       (shaped_low),
      .out_group     (tree_group),
      .out_set       (tree_set),
      .out_member    (tree_member),
      .out_leaf      (tree_leaf),
      .release_valid (release_valid),
      .release_ready (release_issue),
      .release_flow  (release_flow),
      .release_groups (release_hit),
      .profile_write (profile_write),
      .profile_index (profile_index),
      .profile_field (profile_field),
      .profile_value (profile_value),
      .sreg_req      (sreg_req),
      .sreg_write    (sreg_write),
      .sreg_addr     (sreg_addr),
      .sreg_ack      (profile_ack),
      .sreg_rdata    (profile_rdata),
      .now           (engine_time)
    );

    assign tree_update = shaped_valid && !shaped_low;

    tm_sched_low order (
      .clk          (clk),
      .rst          (rst),
      .clear        (order_clear),
      .push         (shaped_valid && shaped_low && shaped_insert),
      .pop          (shaped_valid && shaped_low && !shaped_insert),
      .group        (tree_group),
      .set          (tree_set),
      .member       (tree_member),
      .offer_valid  (low_offer_valid),
      .offer_wide   (low_offer_wide),
      .offer_member (low_offer_member)
    );
  end else begin : variant_a
    assign tree_update      = wb_op.valid && (wb_insert || wb_remove);
    assign tree_group       = wb_op.group;
    assign tree_set         = wb_op.set;
    assign tree_member      = wb_op.flow[MEMBER_BITS-1:0];
    assign tree_leaf        = {wb_insert, wb_op.set, wb_state.status.tag};
    assign low_offer_valid  = '0;
    assign low_offer_wide   = '0;
    assign low_offer_member = '0;
    assign release_valid    = 1'b0;
    assign release_flow     = '0;
    assign release_hit      = '0;
    assign profile_ack      = 1'b0;
    assign profile_rdata    = '0;
    assign engine_time      = '0;
  end

  tm_sched_sorter sorter (
    .clk           (clk),
    .rst           (rst),
    .update_valid  (tree_update),
    .update_group  (tree_group),
    .update_set    (tree_set),
    .update_member (tree_member),
    .update_leaf   (tree_leaf),
    .sweep_valid   (sweep_active),
    .sweep_addr    (sweep_addr),
    .roots_clear   (clear_groups),
    .roots         (roots)
  );

  // Unconfigured flow report. A head set in the cycle of the clearing write is counted after it.
  logic                 report_seen;
  logic [11:0]          report_count;
  logic [FLOW_BITS-1:0] report_flow;
  logic                 report_clear;

  assign report_clear = sreg_req && sreg_write && sreg_addr == REPORT_ADDR;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_seen  <= 1'b0;
      report_count <= '0;
      report_flow  <= '0;
    end else if (wb_op.valid && wb_unconfigured) begin
      report_seen <= 1'b1;
      report_flow <= FLOW_BITS'(wb_op.flow);
      if (report_clear) report_count <= 12'd1;
      else if (report_count != '1) report_count <= report_count + 1'b1;
    end else if (report_clear) begin
      report_seen  <= 1'b0;
      report_count <= '0;
      report_flow  <= '0;
    end
  end

  // The boundary output stays low for two cycles after every clearing write, so the shell
  // sees a rise even for a head counted in the cycle of the clear.
  logic report_quiet;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_quiet      <= 1'b0;
      unconfigured_seen <= 1'b0;
    end else begin
      report_quiet      <= report_clear;
      unconfigured_seen <= report_seen && !report_clear && !report_quiet;
    end
  end

  // Results, register answers and trace
  always_ff @(posedge clk) begin
    pick_resp_channel <= answer ? answer_channel : wb_op.channel;
    pick_resp_found   <= !answer && (wb_pick.found || wb_op.low);
    pick_resp_flow    <= FLOW_BITS'(wb_op.flow);
    pick_resp_len     <= wb_len;
    pick_resp_seq     <= wb_seq;

    sreg_rdata <= '0;
    if (wb_op.valid && wb_op.kind == OP_READ) begin
      if (wb_op.flow_status && !wb_op.during_sweep)
        sreg_rdata <= {14'b0, wb_state.status.restart, wb_state.status.pending, 2'b0, wb_state.status.count};
      else if (!wb_op.flow_status)
        sreg_rdata <= config_to_word(wb_state.settings);
    end
    if (sreg_report_ack) sreg_rdata <= {report_seen, 3'b0, report_count, 4'b0, report_flow};
    if (profile_ack) sreg_rdata <= profile_rdata;

    trace_data <= '0;
`ifdef TM_VARIANT_B
    trace_data.engine_time <= engine_time;
`endif
    // The clear is traced from clear_groups, a cycle after it started, to keep the start off
    // the resets of the trace register. The pipeline is empty then.
    if (clear_groups) begin
      trace_data.kind <= OP_CLEAR;
    end else begin
      trace_data.kind <= wb_op.kind;
      trace_data.flow <= (wb_op.kind == OP_PICK) ? '0 : FLOW_BITS'(wb_op.flow);
      trace_data.len  <= wb_op.len;
      trace_data.aux  <= (wb_op.kind == OP_CONFIG) ? config_trace(wb_op.settings) : wb_op.aux;
      trace_data.iw   <= wb_state.settings.iw;
      if (wb_op.kind == OP_PROFILE) begin
        trace_data.flow  <= FLOW_BITS'(profile_index);
        trace_data.aux   <= COUNT_BITS'(profile_field);
        trace_data.tag_s <= TAG_BITS'(profile_value);
      end
      if (wb_op.kind == OP_PICK) begin
        trace_data.channel <= wb_op.channel;
        trace_data.found   <= wb_pick.found || wb_op.low;
        if (wb_pick.found) begin
          trace_data.res_flow <= FLOW_BITS'(wb_op.flow);
          trace_data.res_len  <= wb_len;
          trace_data.tag_s    <= wb_pick.start;
          trace_data.tag_f    <= wb_finish;
          trace_data.vclock   <= wb_pick_vclock;
        end
        if (wb_op.low) begin
          trace_data.res_flow <= FLOW_BITS'(wb_op.flow);
          trace_data.res_len  <= wb_len;
          trace_data.tag_s    <= wb_state.status.tag;
          trace_data.tag_f    <= wb_state.status.tag;
          trace_data.vclock   <= vclocks[wb_op.group];
        end
      end
    end

    if (rst) begin
      pick_resp_valid <= 1'b0;
      sreg_ack        <= 1'b0;
      trace_valid     <= 1'b0;
      clear_done      <= 1'b0;
    end else begin
      pick_resp_valid <= answer || (wb_op.valid && wb_op.kind == OP_PICK);
      sreg_ack        <= sreg_quick_ack || sreg_report_ack || profile_ack
                         || (wb_op.valid && (wb_op.kind == OP_READ || wb_op.kind == OP_CONFIG
                                             || wb_op.kind == OP_PROFILE));
      trace_valid     <= clear_groups || (wb_op.valid && wb_op.kind != OP_READ);
      clear_done      <= clear_start;
    end
  end
endmodule
