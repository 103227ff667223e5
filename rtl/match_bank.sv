// Match bank

module match_bank #(
  parameter int CELLS_PER_SL = sandpiper_pkg::CELLS_PER_SL,
  // Each group of adjacent tiles compares against its own copy of the row
  parameter int GROUPS = (CELLS_PER_SL + sandpiper_pkg::GROUP_TILES - 1) / sandpiper_pkg::GROUP_TILES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   phase,
  input  logic [4:0]   crossing,
  input  logic         capture,

  input  logic         store_write,
  input  logic [1:0]   store_layer,
  input  logic [6:0]   store_wire,
  input  logic [4:0]   store_origin,
  input  logic [5:0]   store_drift,

  input  logic [127:0] tpl_data,

  input  logic         new_valid,
  input  logic [1:0]   new_layer,
  input  logic [6:0]   new_wire,
  input  logic [4:0]   new_origin,
  input  logic [GROUPS-1:0][4:0] new_origin_group,
  input  logic [GROUPS-1:0][2:0] tolerance,

  output logic         cand_valid,
  output logic [7:0]   cand_position,
  output logic [3:0]   cand_slope,
  output logic [4:0]   cand_residual,
  output logic [1:0]   cand_quality,
  output logic [4:0]   cand_origin,
  output logic [3:0][6:0] cand_wires
);

  // A hit older than KEEP_CROSSINGS - 1 can never pass the origin check, because
  // a new hit is at most 15 crossings old, until its 5-bit origin aliases at
  // age 29. Entries are therefore dropped by origin in groups of four, at ages
  // 20 to 26, which needs a 3-bit compare per entry instead of 5 bits. The
  // scan of hit crossing h runs in crossing h + 2.
  localparam logic [4:0] EXPIRE_OFFSET = 5'(-(sandpiper_pkg::KEEP_CROSSINGS + 4 + 2));

  localparam int GROUP_TILES = sandpiper_pkg::GROUP_TILES;

  logic         template_clk;
  logic         late_clk;
  logic [71:0]  expected_in;
  logic [3:0]   position_bit_in;
  logic [2:0]   layer_skip_in;
  logic [15:0]  select_in;
  logic [GROUPS-1:0][71:0] group_expected;
  logic [GROUPS-1:0][15:0] group_select;
  logic [GROUPS-1:0][2:0]  group_skip;
  logic [GROUPS-1:0][11:0] group_tpl_select;
  logic [GROUPS-1:0][3:0]  group_new_select;
  logic [CELLS_PER_SL-1:0][2:0] tile_skip;
  logic [15:0]  slope;
  logic [3:0]   position_bit;
  logic [15:0]  select;
  logic [15:0]  late_slope;
  logic [3:0]   late_position_bit;
  logic [15:0]  late_select;
  logic [4:0]   late_origin;
  logic [15:0]  out_slope;
  logic [3:0]   out_position_bit;
  logic [15:0]  out_select;
  logic [4:0]   out_origin;
  logic [2:0]   expire;
  logic         last_slot;
  logic [2:0]   slot_next;
  logic         slot_free;

  logic [CELLS_PER_SL:1][3:0]  chain_valid;
  logic [CELLS_PER_SL:1][19:0] chain_origin;
  logic [CELLS_PER_SL:1][23:0] chain_drift;

  logic [CELLS_PER_SL-1:0]       tile_valid;
  logic [CELLS_PER_SL-1:0][7:0]  tile_position;
  logic [CELLS_PER_SL-1:0][3:0]  tile_slope;
  logic [CELLS_PER_SL-1:0][4:0]  tile_residual;
  logic [CELLS_PER_SL-1:0][1:0]  tile_quality;
  logic [CELLS_PER_SL-1:0][4:0]  tile_origin;
  logic [CELLS_PER_SL-1:0][3:0][6:0] tile_wires;

  // Drop the new hit's own layer from the compared fields as the row is loaded
  for (genvar j = 0; j < 3; j++) begin : g_skip
    assign layer_skip_in[j] = (store_layer <= 2'(j));
  end

  for (genvar t = 0; t < 4; t++) begin : g_row
    for (genvar j = 0; j < 3; j++) begin : g_layer
      assign expected_in[6*(3*t + j) +: 6] = layer_skip_in[j] ? tpl_data[32*t + 7*(j + 1) +: 6] : tpl_data[32*t + 7*j +: 6];
    end
    assign position_bit_in[t] = tpl_data[32*t + 7*store_layer];
    for (genvar l = 0; l < 4; l++) begin : g_select_in
      assign select_in[4*t + l] = tpl_data[32*t + 7*l + 6];
    end
  end

  // Hold the fetched row for the three slots of its scan
  clock_gate u_template_gate (
    .clk         (clk),
    .enable      (store_write),
    .test_enable (scan_en),
    .gated_clk   (template_clk)
  );

  always_ff @(posedge template_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_bit <= '0;
      slope <= '0;
      select <= '0;
    end else begin
      position_bit <= position_bit_in;
      select <= select_in;
      for (int t = 0; t < 4; t++) begin
        slope[4*t +: 4] <= tpl_data[32*t + 28 +: 4];
      end
    end
  end

  // Load every group's copy of the compared fields on the same enable
  // A single bank-wide register reached all twelve tiles across the core in
  // the cycle of the compare. The keep attribute stops synthesis from merging
  // the equal copies back into one.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge template_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_expected[g] <= '0;
        group_select[g] <= '0;
        group_skip[g] <= '0;
      end else begin
        group_expected[g] <= expected_in;
        group_select[g] <= select_in;
        group_skip[g] <= layer_skip_in;
      end
    end

    // Split the select bits into the new hit's layer and the compared layers
    for (genvar t = 0; t < 4; t++) begin : g_select
      assign group_new_select[g][t] = group_select[g][4*t + new_layer];
      for (genvar j = 0; j < 3; j++) begin : g_layer
        assign group_tpl_select[g][3*t + j] = group_skip[g][j] ? group_select[g][4*t + j + 1] : group_select[g][4*t + j];
      end
    end
  end

  // Load every tile's copy of the layer skip on the same enable
  // Each skip bit selects 24 stored fields in every tile of its group. From
  // one register per group, the selects sat behind about 1 ns of fanout
  // buffers at the slow corner on the worst compare path of route-27.
  for (genvar i = 0; i < CELLS_PER_SL; i++) begin : g_tile_skip
    (* keep *)
    always_ff @(posedge template_clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_skip[i] <= '0;
      end else begin
        tile_skip[i] <= layer_skip_in;
      end
    end
  end

  // Keep the output fields one more crossing for the slots that finish late
  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (capture & new_valid),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_slope <= '0;
      late_position_bit <= '0;
      late_select <= '0;
      late_origin <= '0;
    end else begin
      late_slope <= slope;
      late_position_bit <= position_bit;
      late_select <= select;
      late_origin <= new_origin;
    end
  end

  // Decode the scan slot a cycle ahead so that every tile gets it from a register
  assign slot_next = {phase == 2'd1, phase == 2'd0, phase == 2'd2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot <= 1'b0;
    end else begin
      last_slot <= slot_next[2];
    end
  end

  // Let the tiles run their own slot rings from the first capture on
  // The phase jumps once, when it locks, and never again, so a ring that follows the
  // decode until the first capture stays in step. Synthesis would merge plain copies
  // of one register into a single flop with a die-wide fanout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
    end else if (capture) begin
      slot_free <= 1'b1;
    end
  end

  // Slot 0 finishes in phase 2 of the scan crossing, slots 1 and 2 in the next one
  assign out_slope = last_slot ? slope : late_slope;
  assign out_position_bit = last_slot ? position_bit : late_position_bit;
  assign out_select = last_slot ? select : late_select;
  assign out_origin = last_slot ? new_origin : late_origin;

  // Origins whose hits leave the store at the end of this scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expire <= '0;
    end else begin
      expire <= 3'((crossing + EXPIRE_OFFSET) >> 2);
    end
  end

  // Tiles in a row, each sharing its first wire with the tile before it
  // Wire G lies beyond the last tile and is always empty.
  assign chain_valid[CELLS_PER_SL] = '0;
  assign chain_origin[CELLS_PER_SL] = '0;
  assign chain_drift[CELLS_PER_SL] = '0;

  for (genvar i = 0; i < CELLS_PER_SL; i++) begin : g_tile
    logic [3:0]  first_valid;
    logic [19:0] first_origin;
    logic [23:0] first_drift;

    if (i > 0) begin : g_share
      assign chain_valid[i] = first_valid;
      assign chain_origin[i] = first_origin;
      assign chain_drift[i] = first_drift;
    end

    match_tile #(
      .INDEX (i)
    ) u_tile (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .slot_next        (slot_next),
      .slot_free        (slot_free),
      .store_write      (store_write),
      .store_layer      (store_layer),
      .store_wire       (store_wire),
      .store_origin     (store_origin),
      .store_drift      (store_drift),
      .expire           (expire),
      .next_valid       (chain_valid[i + 1]),
      .next_origin      (chain_origin[i + 1]),
      .next_drift       (chain_drift[i + 1]),
      .first_valid      (first_valid),
      .first_origin     (first_origin),
      .first_drift      (first_drift),
      .tpl_expected     (group_expected[i / GROUP_TILES]),
      .tpl_select       (group_tpl_select[i / GROUP_TILES]),
      .tpl_new_select   (group_new_select[i / GROUP_TILES]),
      .layer_skip       (tile_skip[i]),
      .new_valid        (new_valid),
      .new_wire         (new_wire),
      .new_origin       (new_origin_group[i / GROUP_TILES]),
      .tolerance        (tolerance[i / GROUP_TILES]),
      .out_slope        (out_slope),
      .out_position_bit (out_position_bit),
      .out_select       (out_select),
      .out_origin       (out_origin),
      .cand_valid       (tile_valid[i]),
      .cand_position    (tile_position[i]),
      .cand_slope       (tile_slope[i]),
      .cand_residual    (tile_residual[i]),
      .cand_quality     (tile_quality[i]),
      .cand_origin      (tile_origin[i]),
      .cand_wires       (tile_wires[i])
    );
  end

  // Merge the tiles, at most one of which has a candidate in any cycle
  always_comb begin
    cand_valid = 1'b0;
    cand_position = '0;
    cand_slope = '0;
    cand_residual = '0;
    cand_quality = '0;
    cand_origin = '0;
    cand_wires = '0;
    for (int i = 0; i < CELLS_PER_SL; i++) begin
      cand_valid = cand_valid | tile_valid[i];
      cand_position = cand_position | tile_position[i];
      cand_slope = cand_slope | tile_slope[i];
      cand_residual = cand_residual | tile_residual[i];
      cand_quality = cand_quality | tile_quality[i];
      cand_origin = cand_origin | tile_origin[i];
      cand_wires = cand_wires | tile_wires[i];
    end
  end

endmodule
