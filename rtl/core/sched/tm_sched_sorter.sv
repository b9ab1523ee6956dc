// Member sorters: five tournament trees per group, one per channel set.
// A changed leaf is written into its octet of leaves, the octet is reduced to its level 3
// winner, and the winner then climbs one level per cycle through one block RAM per level
// until it lands in the root register of its tree. One update can enter every cycle.
module tm_sched_sorter
  import tm_pkg::*;
  import tm_sched_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       update_valid,
  input  logic [GROUP_BITS-1:0]      update_group,
  input  logic [2:0]                 update_set,
  input  logic [MEMBER_BITS-1:0]     update_member,
  input  leaf_t                      update_leaf,

  input  logic                       sweep_valid,
  input  logic [FLOW_INDEX_BITS-1:0] sweep_addr,
  input  logic                       roots_clear,

  output node_t [NUM_GROUPS-1:0][SETS_PER_GROUP-1:0] roots
);
  localparam int ROOT_LEVEL = MEMBER_BITS;

  // Leaf octets, one RAM column per leaf position
  leaf_t                  octet_leaf [8];
  logic [OCTET_BITS-1:0]  octet_addr;

  assign octet_addr = {update_group, update_member[MEMBER_BITS-1:3]};

  for (genvar column = 0; column < 8; column++) begin : leaf_column
    logic                  write;
    logic [OCTET_BITS-1:0] write_addr;
    leaf_t                 write_data;

    assign write      = sweep_valid || (update_valid && update_member[2:0] == 3'(column));
    assign write_addr = sweep_valid ? sweep_addr[OCTET_BITS-1:0] : octet_addr;
    assign write_data = sweep_valid ? '0 : update_leaf;

    tm_sched_ram #(
      .WIDTH ($bits(leaf_t)),
      .DEPTH (CORE_FLOWS / 8)
    ) leaves (
      .clk     (clk),
      .wr_en   (write),
      .wr_addr (write_addr),
      .wr_data (write_data),
      .rd_addr (octet_addr),
      .rd_data (octet_leaf[column])
    );
  end

  // Octet reduction
  logic                   t1_valid, t2_valid, t3_valid, t4_valid;
  logic [GROUP_BITS-1:0]  t1_group, t2_group, t3_group, t4_group;
  logic [2:0]             t1_set, t2_set, t3_set, t4_set;
  logic [MEMBER_BITS-1:0] t1_member, t2_member, t3_member, t4_member;
  leaf_t                  t2_leaf [8];
  node_t                  t2_node [8];
  node_t                  t3_node [4];
  node_t                  t4_node [2];
  node_t                  t4_best;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      leaf_t leaf;
      leaf = t2_leaf[i];
      t2_node[i] = {leaf.in_tree && leaf.set == t2_set, t2_member[MEMBER_BITS-1:3], 3'(i), leaf.tag};
    end
  end

  always_ff @(posedge clk) begin
    t1_group  <= update_group;
    t1_set    <= update_set;
    t1_member <= update_member;

    t2_group  <= t1_group;
    t2_set    <= t1_set;
    t2_member <= t1_member;
    for (int i = 0; i < 8; i++) t2_leaf[i] <= octet_leaf[i];

    t3_group  <= t2_group;
    t3_set    <= t2_set;
    t3_member <= t2_member;
    for (int i = 0; i < 4; i++) t3_node[i] <= node_min(t2_node[2*i], t2_node[2*i+1]);

    t4_group  <= t3_group;
    t4_set    <= t3_set;
    t4_member <= t3_member;
    for (int i = 0; i < 2; i++) t4_node[i] <= node_min(t3_node[2*i], t3_node[2*i+1]);

    if (rst) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
    end else begin
      t1_valid <= update_valid && !sweep_valid;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      t4_valid <= t3_valid;
    end
  end

  assign t4_best = node_min(t4_node[0], t4_node[1]);

  // Levels 3 to ROOT_LEVEL-1 in block RAM
  logic                   level_valid   [3:ROOT_LEVEL-1];
  logic [GROUP_BITS-1:0]  level_group   [3:ROOT_LEVEL-1];
  logic [2:0]             level_set     [3:ROOT_LEVEL-1];
  logic [MEMBER_BITS-1:0] level_member  [3:ROOT_LEVEL-1];
  node_t                  level_node    [3:ROOT_LEVEL-1];
  node_t                  level_best    [3:ROOT_LEVEL-1];

  for (genvar level = 3; level < ROOT_LEVEL; level++) begin : tree_level
    localparam int INDEX_BITS = MEMBER_BITS - level;
    localparam int ADDR_BITS  = GROUP_BITS + 3 + INDEX_BITS;

    logic [GROUP_BITS-1:0] read_group, next_group;
    logic [2:0]            read_set, next_set;
    logic [INDEX_BITS-1:0] read_index, next_index;
    logic [ADDR_BITS-1:0]  read_addr;
    logic                  write;
    logic [ADDR_BITS-1:0]  write_addr;
    node_t                 write_data;
    node_t                 sibling_read;
    node_t                 sibling_q;
    logic                  same_write_hit;
    node_t                 same_write_data;
    logic                  last_write_hit;
    node_t                 last_write_data;
    node_t                 sibling;

    // The sibling is read two stages ahead, so the RAM output can be registered
    if (level == 3) begin : from_octet
      assign read_group = t3_group;
      assign read_set   = t3_set;
      assign read_index = t3_member[MEMBER_BITS-1:level];
      assign next_group = t4_group;
      assign next_set   = t4_set;
      assign next_index = t4_member[MEMBER_BITS-1:level];
    end else if (level == 4) begin : from_octet_end
      assign read_group = t4_group;
      assign read_set   = t4_set;
      assign read_index = t4_member[MEMBER_BITS-1:level];
      assign next_group = level_group[level-1];
      assign next_set   = level_set[level-1];
      assign next_index = level_member[level-1][MEMBER_BITS-1:level];
    end else begin : from_level
      assign read_group = level_group[level-2];
      assign read_set   = level_set[level-2];
      assign read_index = level_member[level-2][MEMBER_BITS-1:level];
      assign next_group = level_group[level-1];
      assign next_set   = level_set[level-1];
      assign next_index = level_member[level-1][MEMBER_BITS-1:level];
    end

    assign read_addr  = {read_group, read_set, read_index ^ INDEX_BITS'(1)};
    assign write      = sweep_valid || level_valid[level];
    assign write_addr = sweep_valid ? sweep_addr[ADDR_BITS-1:0]
                                    : {level_group[level], level_set[level], level_member[level][MEMBER_BITS-1:level]};
    assign write_data = sweep_valid ? '0 : level_node[level];

    tm_sdpram #(
      .WIDTH ($bits(node_t)),
      .DEPTH (1 << ADDR_BITS)
    ) nodes (
      .clk     (clk),
      .wr_en   (write),
      .wr_addr (write_addr),
      .wr_data (write_data),
      .rd_en   (1'b1),
      .rd_addr (read_addr),
      .rd_data (sibling_read)
    );

    // The RAM output goes straight into sibling_q, with no write-through mux after its slow
    // clock-to-output. The updates one and two ahead write this node in the cycle after the
    // read and in the cycle of the read, and the later of the two is kept beside it.
    always_ff @(posedge clk) begin
      sibling_q       <= sibling_read;
      same_write_hit  <= write && write_addr == read_addr;
      same_write_data <= write_data;
      if (write && write_addr == {next_group, next_set, next_index ^ INDEX_BITS'(1)}) begin
        last_write_hit  <= 1'b1;
        last_write_data <= write_data;
      end else begin
        last_write_hit  <= same_write_hit;
        last_write_data <= same_write_data;
      end
    end

    // Both compares are formed and the bypass only selects, so its flag stays off the carry
    // chains
    logic node_before_read;
    logic node_before_written;

    assign node_before_read    = node_first(level_node[level], sibling_q);
    assign node_before_written = node_first(level_node[level], last_write_data);
    assign sibling             = last_write_hit ? last_write_data : sibling_q;
    assign level_best[level]   = (last_write_hit ? node_before_written : node_before_read) ? level_node[level] : sibling;
  end

  always_ff @(posedge clk) begin
    level_group[3]  <= t4_group;
    level_set[3]    <= t4_set;
    level_member[3] <= t4_member;
    level_node[3]   <= t4_best;
    for (int level = 4; level < ROOT_LEVEL; level++) begin
      level_group[level]  <= level_group[level-1];
      level_set[level]    <= level_set[level-1];
      level_member[level] <= level_member[level-1];
      level_node[level]   <= level_best[level-1];
    end

    if (rst) begin
      for (int level = 3; level < ROOT_LEVEL; level++) level_valid[level] <= 1'b0;
    end else begin
      level_valid[3] <= t4_valid;
      for (int level = 4; level < ROOT_LEVEL; level++) level_valid[level] <= level_valid[level-1];
    end
  end

  // Roots. The winner of the last level is registered before it fans out to the root
  // registers, which costs the cycle that the engine's pick hold keeps in hand.
  logic                  root_valid;
  logic [GROUP_BITS-1:0] root_group;
  logic [2:0]            root_set;
  node_t                 root_node;

  always_ff @(posedge clk) begin
    root_group <= level_group[ROOT_LEVEL-1];
    root_set   <= level_set[ROOT_LEVEL-1];
    root_node  <= level_best[ROOT_LEVEL-1];
    if (rst) root_valid <= 1'b0;
    else root_valid <= level_valid[ROOT_LEVEL-1];
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : root_group_regs
    for (genvar s = 0; s < SETS_PER_GROUP; s++) begin : root_set_regs
      always_ff @(posedge clk) begin
        if (rst || roots_clear) roots[g][s] <= '0;
        else if (root_valid && root_group == GROUP_BITS'(g) && root_set == 3'(s)) roots[g][s] <= root_node;
      end
    end
  end
endmodule
