// Match cell

module match_cell (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   entry_valid,
  input  logic [29:0]  entry_origin,
  input  logic [35:0]  entry_drift,
  input  logic [1:0]   hit_at,

  input  logic [71:0]  tpl_expected,
  input  logic [11:0]  tpl_select,
  input  logic [3:0]   tpl_new_select,
  input  logic         new_valid,
  input  logic [4:0]   new_origin,
  input  logic [2:0]   tolerance,

  input  logic [6:0]   out_group,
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

  logic [5:0] origin_ok;
  logic [5:0][2:0] origin_early;

  logic [3:0] template_ok;
  logic [3:0][4:0] template_residual;
  logic [3:0][1:0] template_late;

  logic [3:0] stage1_ok;
  logic [3:0][4:0] stage1_residual;
  logic [3:0][1:0] stage1_late;

  logic       pair_low_first;
  logic       pair_high_first;
  logic       low_ok;
  logic [4:0] low_residual;
  logic       high_ok;
  logic [4:0] high_residual;
  logic       best_high;
  logic [1:0] best_template;

  logic       stage2_valid;
  logic [1:0] stage2_template;
  logic [4:0] stage2_residual;
  logic [1:0] stage2_late;

  logic [1:0] quality;

  logic [6:0]      next_group;
  logic [3:0]      select;
  logic [3:0][6:0] wires;

  // Check each stored origin against the new hit
  // Entry k = 3c + j holds the j-th layer other than the new hit's, on wire
  // g + c. How much earlier than the new hit the entry is (0 to 3 crossings) is
  // kept as a thermometer so that the earliest of three layers is a plain OR.
  for (genvar k = 0; k < 6; k++) begin : g_origin
    logic [4:0] delta;
    assign delta = entry_origin[5*k +: 5] - new_origin;
    assign origin_ok[k] = entry_valid[k] & ((delta[4:2] == 3'b000) | ((delta[4:2] == 3'b111) & (delta[1:0] != 2'b00)));
    assign origin_early[k] = {delta[4] & !delta[1] & delta[0], delta[4] & !(delta[1] & delta[0]), delta[4]};
  end

  // Test every template against its selected wires
  for (genvar t = 0; t < 4; t++) begin : g_template
    logic [2:0]      layer_ok;
    logic [2:0][2:0] distance;
    logic [2:0][2:0] early;
    logic [2:0]      earliest;

    for (genvar j = 0; j < 3; j++) begin : g_layer
      logic       select;
      logic [5:0] drift;
      logic [6:0] diff;
      logic       near;
      assign select = tpl_select[3*t + j];
      assign drift = select ? entry_drift[6*(j + 3) +: 6] : entry_drift[6*j +: 6];
      assign diff = {1'b0, drift} - {1'b0, tpl_expected[6*(3*t + j) +: 6]};
      assign near = diff[6] ? ((diff[5:3] == 3'b111) & (diff[2:0] != 3'b000)) : (diff[5:3] == 3'b000);
      assign distance[j] = diff[6] ? -diff[2:0] : diff[2:0];
      assign layer_ok[j] = (select ? origin_ok[j + 3] : origin_ok[j]) & near & (distance[j] <= tolerance);
      assign early[j] = select ? origin_early[j + 3] : origin_early[j];
    end

    assign template_ok[t] = new_valid & (tpl_new_select[t] ? hit_at[1] : hit_at[0]) & (&layer_ok);
    assign template_residual[t] = 5'(distance[0]) + 5'(distance[1]) + 5'(distance[2]);
    assign earliest = early[0] | early[1] | early[2];
    assign template_late[t] = {earliest[1], earliest[2] | (earliest[0] & !earliest[1])};
  end

  // Stage 1 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_ok <= '0;
      stage1_residual <= '0;
      stage1_late <= '0;
    end else begin
      stage1_ok <= template_ok;
      stage1_residual <= template_residual;
      stage1_late <= template_late;
    end
  end

  // Pick the lowest residual, ties to the lower template
  assign pair_low_first = stage1_ok[0] & (!stage1_ok[1] | (stage1_residual[0] <= stage1_residual[1]));
  assign pair_high_first = stage1_ok[2] & (!stage1_ok[3] | (stage1_residual[2] <= stage1_residual[3]));
  assign low_ok = stage1_ok[0] | stage1_ok[1];
  assign low_residual = pair_low_first ? stage1_residual[0] : stage1_residual[1];
  assign high_ok = stage1_ok[2] | stage1_ok[3];
  assign high_residual = pair_high_first ? stage1_residual[2] : stage1_residual[3];
  assign best_high = high_ok & (!low_ok | (high_residual < low_residual));
  assign best_template = best_high ? {1'b1, !pair_high_first} : {1'b0, !pair_low_first};

  // Stage 2 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_template <= '0;
      stage2_residual <= '0;
      stage2_late <= '0;
    end else begin
      stage2_valid <= low_ok | high_ok;
      stage2_template <= best_template;
      stage2_residual <= best_high ? high_residual : low_residual;
      stage2_late <= stage1_late[best_template];
    end
  end

  // Grade the residual
  always_comb begin
    if (stage2_residual <= 5'd1) begin
      quality = 2'd3;
    end else if (stage2_residual <= 5'd4) begin
      quality = 2'd2;
    end else begin
      quality = 2'd1;
    end
  end

  // Find the wire of every layer
  // The wires are registered here rather than in the arbiter, because the
  // history compare behind the merge of every tile has no time left for the
  // add and select.
  assign next_group = out_group + 7'd1;
  assign select = out_select[4*stage2_template +: 4];

  for (genvar l = 0; l < 4; l++) begin : g_wire
    assign wires[l] = select[l] ? next_group : out_group;
  end

  // Output register, all zero without a candidate so that the bank can OR the cells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_position <= '0;
      cand_slope <= '0;
      cand_residual <= '0;
      cand_quality <= '0;
      cand_origin <= '0;
      cand_wires <= '0;
    end else if (stage2_valid) begin
      cand_valid <= 1'b1;
      cand_position <= {out_group, out_position_bit[stage2_template]};
      cand_slope <= out_slope[4*stage2_template +: 4];
      cand_residual <= stage2_residual;
      cand_quality <= quality;
      cand_origin <= out_origin - 5'(stage2_late);
      cand_wires <= wires;
    end else begin
      cand_valid <= 1'b0;
      cand_position <= '0;
      cand_slope <= '0;
      cand_residual <= '0;
      cand_quality <= '0;
      cand_origin <= '0;
      cand_wires <= '0;
    end
  end

endmodule
