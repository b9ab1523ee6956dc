// Per-flow shaper of variant B, on the stream of tree updates behind the engine's write-back.
// Every flow with a profile has a sustained and a peak bucket, kept as the time at which each
// was last empty. A flow that starts waiting is checked against both and goes on to its tree
// or low-latency order, or is put in a calendar of 256 slots and released through the engine
// once its buckets cover its head packet. A pick charges both buckets. The pipeline is five
// cycles long, and idle cycles raise stale bucket times so that they never wrap.
module tm_sched_shaper
  import tm_pkg::*;
  import tm_sched_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clear,
  input  logic                       sweep_valid,
  input  logic [FLOW_INDEX_BITS-1:0] sweep_addr,

  // Updates from write-back
  input  logic                       in_valid,
  input  logic                       in_insert,
  input  logic                       in_remove,
  input  logic                       in_low,
  input  logic [PROFILE_BITS-1:0]    in_profile,
  input  logic [LEN_BITS-1:0]        in_len,
  input  logic [FLOW_INDEX_BITS-1:0] in_flow,
  input  logic [2:0]                 in_set,
  input  logic [TAG_BITS-1:0]        in_tag,

  // Updates for the trees and the low-latency order
  output logic                       out_valid,
  output logic                       out_insert,
  output logic                       out_low,
  output logic [GROUP_BITS-1:0]      out_group,
  output logic [2:0]                 out_set,
  output logic [MEMBER_BITS-1:0]     out_member,
  output leaf_t                      out_leaf,

  // Releases into the engine
  output logic                       release_valid,
  input  logic                       release_ready,
  output logic [FLOW_INDEX_BITS-1:0] release_flow,
  output logic [NUM_GROUPS-1:0]      release_groups,

  // Profile writes from the engine's write-back
  input  logic                       profile_write,
  input  logic [PROFILE_BITS-1:0]    profile_index,
  input  logic [1:0]                 profile_field,
  input  logic [29:0]                profile_value,

  // Profile reads, and writes to profile 0, which are ignored
  input  logic                       sreg_req,
  input  logic                       sreg_write,
  input  logic [15:0]                sreg_addr,
  output logic                       sreg_ack,
  output logic [31:0]                sreg_rdata,

  output logic [TAG_BITS-1:0]        now
);
  localparam int RATE_BITS   = 18;
  localparam int DEPTH_BITS  = 30;
  localparam int SLOT_BITS   = 20;
  localparam int WHEEL_BITS  = 8;
  localparam int WHEEL_SLOTS = 1 << WHEEL_BITS;
  localparam int PRODUCT_BITS = LEN_BITS + RATE_BITS;
  localparam logic [TAG_BITS-1:0] SCRUB_DEPTH = 32'h4000_0000;

  typedef struct packed {
    logic [RATE_BITS-1:0]  sustained;
    logic [DEPTH_BITS-1:0] sustained_depth;
    logic [RATE_BITS-1:0]  peak;
    logic [DEPTH_BITS-1:0] peak_depth;
  } profile_t;

  typedef struct packed {
    logic [TAG_BITS-1:0] sustained;
    logic [TAG_BITS-1:0] peak;
  } buckets_t;

  // Time in sixteenths of a cycle
  logic [TAG_BITS-5:0] cycles;

  always_ff @(posedge clk) begin
    if (rst) cycles <= '0;
    else cycles <= cycles + 1'b1;
  end

  assign now = {cycles, 4'b0};

  // Profiles, one array per field. A write lands at the end of the engine's write-back cycle,
  // so the update in write-back with it still reads the old value below.
  logic [RATE_BITS-1:0]  sustained_rates  [1 << PROFILE_BITS];
  logic [DEPTH_BITS-1:0] sustained_depths [1 << PROFILE_BITS];
  logic [RATE_BITS-1:0]  peak_rates       [1 << PROFILE_BITS];
  logic [DEPTH_BITS-1:0] peak_depths      [1 << PROFILE_BITS];
  logic [3:0]            field_written    [1 << PROFILE_BITS];
  logic                    read_own;
  logic [PROFILE_BITS-1:0] read_index;
  logic [1:0]              read_field;

  assign read_own   = sreg_req && sreg_addr[15:6] == 10'h00C && !(sreg_write && read_index != '0);
  assign read_index = sreg_addr[5:2];
  assign read_field = sreg_addr[1:0];

  // A reset clears one written flag per field instead of the 1,536 field bits, and a field
  // reads as zero until it is written again. Resetting the bits put them all on sched_rst,
  // whose single driver in the shell then had to reach every slice of the table.
  always_ff @(posedge clk) begin
    if (profile_write) begin
      case (profile_field)
        2'd0: sustained_rates[profile_index]  <= profile_value[RATE_BITS-1:0];
        2'd1: sustained_depths[profile_index] <= profile_value[DEPTH_BITS-1:0];
        2'd2: peak_rates[profile_index]       <= profile_value[RATE_BITS-1:0];
        default: peak_depths[profile_index]   <= profile_value[DEPTH_BITS-1:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < (1 << PROFILE_BITS); p++) field_written[p] <= '0;
    end else if (profile_write) begin
      field_written[profile_index][profile_field] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    case (read_field)
      2'd0: sreg_rdata <= field_written[read_index][0] ? 32'(sustained_rates[read_index]) : '0;
      2'd1: sreg_rdata <= field_written[read_index][1] ? 32'(sustained_depths[read_index]) : '0;
      2'd2: sreg_rdata <= field_written[read_index][2] ? 32'(peak_rates[read_index]) : '0;
      default: sreg_rdata <= field_written[read_index][3] ? 32'(peak_depths[read_index]) : '0;
    endcase
    if (rst) sreg_ack <= 1'b0;
    else sreg_ack <= read_own;
  end

  // Stage records
  typedef struct packed {
    logic                       valid;
    logic                       insert;
    logic                       remove;
    logic                       shaped;
    logic                       scrub;
    logic                       low;
    logic [FLOW_INDEX_BITS-1:0] flow;
    logic [2:0]                 set;
    logic [TAG_BITS-1:0]        tag;
    logic [TAG_BITS-1:0]        time_of;
  } record_t;

  record_t s1, s2, s3, s4;
  // The last stage needs neither the time nor the charge flag
  /* verilator lint_off UNUSEDSIGNAL */
  record_t s5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    busy_stages;
  logic    scrub;
  logic [FLOW_INDEX_BITS-1:0] scrub_addr;

  // A scrub enters only into an empty pipeline, so no charge of its flow can be in flight
  assign busy_stages = s1.valid || s2.valid || s3.valid || s4.valid;
  assign scrub       = !in_valid && !busy_stages && !sweep_valid;

  always_ff @(posedge clk) begin
    if (rst) scrub_addr <= '0;
    else if (scrub) scrub_addr <= scrub_addr + 1'b1;
  end

  // Bucket times
  buckets_t stored;
  logic     bucket_write;
  buckets_t bucket_data;
  buckets_t sweep_data;

  assign sweep_data = {now - SCRUB_DEPTH, now - SCRUB_DEPTH};

  tm_sched_ram #(
    .WIDTH      ($bits(buckets_t)),
    .DEPTH      (CORE_FLOWS),
    .OUTPUT_REG (1'b1)
  ) bucket_table (
    .clk     (clk),
    .wr_en   (sweep_valid || bucket_write),
    .wr_addr (sweep_valid ? sweep_addr : s4.flow),
    .wr_data (sweep_valid ? sweep_data : bucket_data),
    .rd_addr (in_valid ? in_flow : scrub_addr),
    .rd_data (stored)
  );

  // Stage 1: profile and time
  profile_t            s1_profile;
  logic [LEN_BITS-1:0] s1_len;

  always_ff @(posedge clk) begin
    s1.valid   <= (in_valid && (in_insert || in_remove)) || scrub;
    s1.insert  <= in_valid && in_insert;
    s1.remove  <= in_valid && in_remove;
    s1.shaped  <= in_valid && in_profile != '0;
    s1.scrub   <= scrub;
    s1.low     <= in_low;
    s1.flow    <= in_valid ? in_flow : scrub_addr;
    s1.set     <= in_set;
    s1.tag     <= in_tag;
    s1.time_of <= now;
    s1_profile <= {field_written[in_profile][0] ? sustained_rates[in_profile] : '0,
                   field_written[in_profile][1] ? sustained_depths[in_profile] : '0,
                   field_written[in_profile][2] ? peak_rates[in_profile] : '0,
                   field_written[in_profile][3] ? peak_depths[in_profile] : '0};
    s1_len     <= in_len;
    if (rst || clear) s1.valid <= 1'b0;
  end

  // Stage 2: depth floors and products. A scrub uses the widest depth and adds nothing.
  logic [TAG_BITS-1:0]     s2_floor_sustained, s2_floor_peak;
  logic [PRODUCT_BITS-1:0] s2_product_sustained, s2_product_peak;

  always_ff @(posedge clk) begin
    s2 <= s1;
    s2_floor_sustained   <= s1.time_of - (s1.scrub ? SCRUB_DEPTH : TAG_BITS'(s1_profile.sustained_depth));
    s2_floor_peak        <= s1.time_of - (s1.scrub ? SCRUB_DEPTH : TAG_BITS'(s1_profile.peak_depth));
    s2_product_sustained <= s1.scrub ? '0 : PRODUCT_BITS'(s1_len) * PRODUCT_BITS'(s1_profile.sustained);
    s2_product_peak      <= s1.scrub ? '0 : PRODUCT_BITS'(s1_len) * PRODUCT_BITS'(s1_profile.peak);
    if (rst || clear) s2.valid <= 1'b0;
  end

  // Stage 3: clamp to the depth
  buckets_t                s3_clamped;
  logic [PRODUCT_BITS-1:0] s3_product_sustained, s3_product_peak;

  always_ff @(posedge clk) begin
    s3 <= s2;
    s3_clamped.sustained <= tag_max(stored.sustained, s2_floor_sustained);
    s3_clamped.peak      <= tag_max(stored.peak, s2_floor_peak);
    s3_product_sustained <= s2_product_sustained;
    s3_product_peak      <= s2_product_peak;
    if (rst || clear) s3.valid <= 1'b0;
  end

  // Stage 4: the time each bucket covers the packet, which is also its time after a charge
  buckets_t s4_ready;

  always_ff @(posedge clk) begin
    s4 <= s3;
    s4_ready.sustained <= s3_clamped.sustained + TAG_BITS'(s3_product_sustained);
    s4_ready.peak      <= s3_clamped.peak + TAG_BITS'(s3_product_peak);
    if (rst || clear) s4.valid <= 1'b0;
  end

  assign bucket_write = s4.valid && (s4.scrub || (s4.shaped && s4.remove));
  assign bucket_data  = s4_ready;

  // Stage 5: decision, and the slot that starts at or after the later bucket time
  logic                 held;
  logic [SLOT_BITS-1:0] due_slot;

  always_ff @(posedge clk) begin
    s5       <= s4;
    held     <= s4.insert && s4.shaped
                && (tag_before(s4.time_of, s4_ready.sustained) || tag_before(s4.time_of, s4_ready.peak));
    due_slot <= SLOT_BITS'((tag_max(s4_ready.sustained, s4_ready.peak) + 32'hFFF) >> 12);
    if (rst || clear) s5.valid <= 1'b0;
  end

  assign out_valid  = s5.valid && !s5.scrub && (s5.remove || !held);
  assign out_insert = s5.insert;
  assign out_low    = s5.low;
  assign out_group  = s5.flow[FLOW_INDEX_BITS-1:MEMBER_BITS];
  assign out_set    = s5.set;
  assign out_member = s5.flow[MEMBER_BITS-1:0];
  assign out_leaf   = {s5.insert, s5.set, s5.tag};

  // Calendar. A held flow goes into the first slot that starts at or after its due time, and
  // at least one slot after the slot to be walked next. An entry takes two cycles to land,
  // and the walk does not take a slot while an entry for it is on its way.
  logic [SLOT_BITS-1:0]  walk_slot;
  logic [SLOT_BITS-1:0]  walk_near;
  logic [SLOT_BITS-1:0]  walk_far;
  logic [SLOT_BITS-1:0]  below_near;
  logic [SLOT_BITS-1:0]  beyond_far;
  logic [WHEEL_SLOTS-1:0] slot_filled;

  // walk_near and walk_far move with walk_slot, one and 255 slots ahead of it
  assign below_near = due_slot - walk_near;
  assign beyond_far = walk_far - due_slot;

  logic                       enter;
  logic [WHEEL_BITS-1:0]      enter_slot;
  logic [FLOW_INDEX_BITS-1:0] enter_flow;
  logic                       link;
  logic [WHEEL_BITS-1:0]      link_slot;
  logic [FLOW_INDEX_BITS-1:0] link_flow;
  logic [FLOW_INDEX_BITS-1:0] entry_head;

  always_ff @(posedge clk) begin
    enter_flow <= s5.flow;
    if (below_near[SLOT_BITS-1]) enter_slot <= WHEEL_BITS'(walk_near);
    else if (beyond_far[SLOT_BITS-1]) enter_slot <= WHEEL_BITS'(walk_far);
    else enter_slot <= WHEEL_BITS'(due_slot);

    link_slot <= enter_slot;
    link_flow <= enter_flow;

    if (rst || clear) begin
      enter <= 1'b0;
      link  <= 1'b0;
    end else begin
      enter <= s5.valid && held;
      link  <= enter;
    end
  end

  // Slot heads, one copy for entering flows and one for the walk
  logic [WHEEL_BITS-1:0]      take_slot;
  logic [FLOW_INDEX_BITS-1:0] taken_head;

  tm_sched_ram #(
    .WIDTH (FLOW_INDEX_BITS),
    .DEPTH (WHEEL_SLOTS)
  ) heads_enter (
    .clk     (clk),
    .wr_en   (link),
    .wr_addr (link_slot),
    .wr_data (link_flow),
    .rd_addr (enter_slot),
    .rd_data (entry_head)
  );

  tm_sched_ram #(
    .WIDTH (FLOW_INDEX_BITS),
    .DEPTH (WHEEL_SLOTS)
  ) heads_walk (
    .clk     (clk),
    .wr_en   (link),
    .wr_addr (link_slot),
    .wr_data (link_flow),
    .rd_addr (take_slot),
    .rd_data (taken_head)
  );

  // Links between the flows of a slot, with a flag for a following entry
  logic [FLOW_INDEX_BITS-1:0] current;
  logic                       next_valid;
  logic [FLOW_INDEX_BITS-1:0] next_flow;

  tm_sched_ram #(
    .WIDTH (FLOW_INDEX_BITS + 1),
    .DEPTH (CORE_FLOWS)
  ) slot_links (
    .clk     (clk),
    .wr_en   (link),
    .wr_addr (link_flow),
    .wr_data ({slot_filled[link_slot], entry_head}),
    .rd_addr (current),
    .rd_data ({next_valid, next_flow})
  );

  // Walk. A slot is looked at in two cycles: the scan reads its filled flag into a register
  // and the step moves on. The time test is registered too, one cycle late, against the slot
  // the walk will be at, so a slot is taken at most one cycle after its start.
  typedef enum logic [2:0] {
    WALK_SCAN,
    WALK_STEP,
    WALK_TAKE,
    WALK_LOAD,
    WALK_READ,
    WALK_OFFER
  } walk_t;

  walk_t walk;
  logic  slot_ready;
  logic  slot_started;
  logic  scan_filled;
  logic [WHEEL_BITS-5:0] next_row;
  logic [15:0]           row_filled;
  logic                  landed;
  logic [WHEEL_BITS-1:0] landed_slot;
  logic  following_valid;
  logic [FLOW_INDEX_BITS-1:0] following;

  assign take_slot     = WHEEL_BITS'(walk_slot);
  assign slot_ready    = slot_started && !(enter && enter_slot == take_slot) && !(link && link_slot == take_slot);
  assign release_valid = walk == WALK_OFFER;
  assign release_flow  = current;

  always_ff @(posedge clk) begin
    slot_started <= !tag_before(now, {(walk == WALK_STEP) ? walk_near : walk_slot, 12'b0});
  end

  // The filled flags of the next slot's row of 16 are read a cycle ahead, so the scan selects
  // from 16 registers instead of 256. An entry that lands in that cycle is added at the scan.
  assign next_row = (walk == WALK_STEP) ? walk_near[WHEEL_BITS-1:4] : walk_slot[WHEEL_BITS-1:4];

  always_ff @(posedge clk) begin
    row_filled  <= slot_filled[next_row*16 +: 16];
    landed_slot <= link_slot;
    if (rst || clear) begin
      row_filled <= '0;
      landed     <= 1'b0;
    end else begin
      landed     <= link;
    end
  end

  // An entry that was not in flight at the scan targets a slot after this one, so the flag
  // read at the scan still holds at the step.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk        <= WALK_SCAN;
      walk_slot   <= '0;
      walk_near   <= SLOT_BITS'(1);
      walk_far    <= SLOT_BITS'(WHEEL_SLOTS - 1);
      slot_filled <= '0;
    end else if (clear) begin
      walk        <= WALK_SCAN;
      slot_filled <= '0;
    end else begin
      if (link) slot_filled[link_slot] <= 1'b1;

      case (walk)
        WALK_SCAN: begin
          scan_filled <= row_filled[take_slot[3:0]] || (landed && landed_slot == take_slot);
          if (slot_ready) walk <= WALK_STEP;
        end
        WALK_STEP: begin
          walk_slot <= walk_slot + 1'b1;
          walk_near <= walk_near + 1'b1;
          walk_far  <= walk_far + 1'b1;
          if (scan_filled) begin
            slot_filled[take_slot] <= 1'b0;
            walk <= WALK_TAKE;
          end else begin
            walk <= WALK_SCAN;
          end
        end
        WALK_TAKE: begin
          current        <= taken_head;
          release_groups <= NUM_GROUPS'(1) << taken_head[FLOW_INDEX_BITS-1:MEMBER_BITS];
          walk    <= WALK_LOAD;
        end
        WALK_LOAD: walk <= WALK_READ;
        WALK_READ: begin
          following_valid <= next_valid;
          following       <= next_flow;
          walk            <= WALK_OFFER;
        end
        default: begin
          if (release_ready) begin
            current        <= following;
            release_groups <= NUM_GROUPS'(1) << following[FLOW_INDEX_BITS-1:MEMBER_BITS];
            if (following_valid) walk <= WALK_LOAD;
            else walk <= WALK_SCAN;
          end
        end
      endcase
    end
  end
endmodule
