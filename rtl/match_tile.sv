// Match tile

module match_tile #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [2:0]   slot_next,
  input  logic         slot_free,

  input  logic         store_write,
  input  logic [1:0]   store_layer,
  input  logic [6:0]   store_wire,
  input  logic [4:0]   store_origin,
  input  logic [5:0]   store_drift,
  input  logic [2:0]   expire,

  input  logic [3:0]   next_valid,
  input  logic [19:0]  next_origin,
  input  logic [23:0]  next_drift,
  output logic [3:0]   first_valid,
  output logic [19:0]  first_origin,
  output logic [23:0]  first_drift,

  input  logic [71:0]  tpl_expected,
  input  logic [11:0]  tpl_select,
  input  logic [3:0]   tpl_new_select,
  input  logic [2:0]   layer_skip,
  input  logic         new_valid,
  input  logic [6:0]   new_wire,
  input  logic [4:0]   new_origin,
  input  logic [2:0]   tolerance,

  input  logic [15:0]  out_slope,
  input  logic [3:0]   out_position_bit,
  input  logic [15:0]  out_select,
  input  logic [4:0]   out_origin,

  output logic         cand_valid,
  output logic [7:0]   cand_position,
  output logic [3:0]   cand_slope,
  output logic [4:0]   cand_residual,
  output logic [1:0]   cand_quality,
  output logic [4:0]   cand_origin,
  output logic [3:0][6:0] cand_wires
);

  localparam logic [6:0] FIRST_WIRE = 7'(3 * INDEX);

  // Copies of the slot ring
  localparam int RINGS = 5;
  localparam int RING_CONTROL = 0;
  localparam int RING_ORIGIN = 1;
  localparam int RING_DRIFT = 3;

  logic [2:0][3:0] valid;
  logic [2:0][3:0][4:0] origin;
  logic [2:0][3:0][5:0] drift;
  logic [2:0][3:0] write;
  logic [2:0][3:0] entry_clk;
  logic [2:0][3:0] expired;

  logic [1:0][3:0] group_valid;
  logic [1:0][3:0][4:0] group_origin;
  logic [1:0][3:0][5:0] group_drift;
  logic [5:0] entry_valid;
  logic [29:0] entry_origin;
  logic [35:0] entry_drift;
  logic [3:0] new_at;
  logic [1:0] hit_at;
  logic [6:0] out_group;
  logic [2:0] slot;
  logic [RINGS-1:0][2:0] ring;

  // Keep a slot ring in the tile, so that the group select fans out locally
  // Each slot bit selects 96 stored fields. From one ring they sat behind about
  // 1.1 ns of fanout buffers at the slow corner in route-27, so the tile keeps
  // five equal rings: one for its own control and one for each side's valid
  // and origin fields and each side's drift fields. The keep attribute stops
  // synthesis from merging them.
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring[r] <= '0;
      end else if (slot_free) begin
        ring[r] <= {ring[r][1], ring[r][0], ring[r][2]};
      end else begin
        ring[r] <= slot_next;
      end
    end
  end

  assign slot = ring[RING_CONTROL];

  // Store entries, one per layer and wire
  for (genvar w = 0; w < 3; w++) begin : g_wire
    for (genvar l = 0; l < 4; l++) begin : g_layer
      assign write[w][l] = store_write & (store_layer == 2'(l)) & (store_wire == FIRST_WIRE + 7'(w));
      assign expired[w][l] = slot[2] & (origin[w][l][4:2] == expire);

      logic [4:0] stored_origin;
      logic [5:0] stored_drift;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write[w][l]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[w][l])
      );

      always_ff @(posedge entry_clk[w][l] or negedge rst_n) begin
        if (!rst_n) begin
          stored_origin <= '0;
          stored_drift <= '0;
        end else begin
          stored_origin <= store_origin;
          stored_drift <= store_drift;
        end
      end

      assign origin[w][l] = stored_origin;
      assign drift[w][l] = stored_drift;

      // Drop a hit after its last scan, unless a new one lands in the same cycle
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid[w][l] <= 1'b0;
        end else if (write[w][l]) begin
          valid[w][l] <= 1'b1;
        end else if (expired[w][l]) begin
          valid[w][l] <= 1'b0;
        end
      end
    end
  end

  assign first_valid = valid[0];
  assign first_origin = origin[0];
  assign first_drift = drift[0];

  // Select the group of this slot, wires g and g + 1
  // Side c takes its valid and origin fields from ring RING_ORIGIN + c and its
  // drift fields from ring RING_DRIFT + c.
  for (genvar c = 0; c < 2; c++) begin : g_group
    logic [2:0] so;
    logic [2:0] sd;
    logic [2:0][3:0]  side_valid;
    logic [2:0][19:0] side_origin;
    logic [2:0][23:0] side_drift;

    assign so = ring[RING_ORIGIN + c];
    assign sd = ring[RING_DRIFT + c];
    assign side_valid = (c == 0) ? {valid[2], valid[1], valid[0]} : {next_valid, valid[2], valid[1]};
    assign side_origin = (c == 0) ? {origin[2], origin[1], origin[0]} : {next_origin, origin[2], origin[1]};
    assign side_drift = (c == 0) ? {drift[2], drift[1], drift[0]} : {next_drift, drift[2], drift[1]};

    assign group_valid[c] = (so[0] ? side_valid[0] : 4'd0) | (so[1] ? side_valid[1] : 4'd0) | (so[2] ? side_valid[2] : 4'd0);
    assign group_origin[c] = (so[0] ? side_origin[0] : 20'd0) | (so[1] ? side_origin[1] : 20'd0) | (so[2] ? side_origin[2] : 20'd0);
    assign group_drift[c] = (sd[0] ? side_drift[0] : 24'd0) | (sd[1] ? side_drift[1] : 24'd0) | (sd[2] ? side_drift[2] : 24'd0);
  end

  // Pass on the three layers other than the new hit's
  for (genvar c = 0; c < 2; c++) begin : g_side
    for (genvar j = 0; j < 3; j++) begin : g_layer
      assign entry_valid[3*c + j] = layer_skip[j] ? group_valid[c][j + 1] : group_valid[c][j];
      assign entry_origin[5*(3*c + j) +: 5] = layer_skip[j] ? group_origin[c][j + 1] : group_origin[c][j];
      assign entry_drift[6*(3*c + j) +: 6] = layer_skip[j] ? group_drift[c][j + 1] : group_drift[c][j];
    end
  end

  // Locate the new hit relative to the group
  for (genvar w = 0; w < 4; w++) begin : g_new_at
    assign new_at[w] = (new_wire == FIRST_WIRE + 7'(w));
  end

  assign hit_at = (slot[0] ? new_at[1:0] : 2'b00) | (slot[1] ? new_at[2:1] : 2'b00) | (slot[2] ? new_at[3:2] : 2'b00);

  // Group leaving the last stage, two slots behind
  assign out_group = FIRST_WIRE + (slot[0] ? 7'd1 : 7'd0) + (slot[1] ? 7'd2 : 7'd0);

  match_cell u_cell (
    .clk              (clk),
    .rst_n            (rst_n),
    .entry_valid      (entry_valid),
    .entry_origin     (entry_origin),
    .entry_drift      (entry_drift),
    .hit_at           (hit_at),
    .tpl_expected     (tpl_expected),
    .tpl_select       (tpl_select),
    .tpl_new_select   (tpl_new_select),
    .new_valid        (new_valid),
    .new_origin       (new_origin),
    .tolerance        (tolerance),
    .out_group        (out_group),
    .out_slope        (out_slope),
    .out_position_bit (out_position_bit),
    .out_select       (out_select),
    .out_origin       (out_origin),
    .cand_valid       (cand_valid),
    .cand_position    (cand_position),
    .cand_slope       (cand_slope),
    .cand_residual    (cand_residual),
    .cand_quality     (cand_quality),
    .cand_origin      (cand_origin),
    .cand_wires       (cand_wires)
  );

endmodule
