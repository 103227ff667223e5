// Shared-wire arbiter

module wire_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [1:0] phase,
  input  logic       capture,

  input  logic       cand_valid,
  input  logic [7:0] cand_position,
  input  logic [3:0] cand_slope,
  input  logic [4:0] cand_residual,
  input  logic [1:0] cand_quality,
  input  logic [4:0] cand_origin,
  input  logic [3:0][6:0] cand_wires,

  output logic       seg_valid,
  output logic [7:0] seg_position,
  output logic [3:0] seg_slope,
  output logic [1:0] seg_quality,
  output logic [4:0] seg_residual,
  output logic [4:0] seg_origin,
  output logic [15:1] seg_cancel
);

  localparam int DEPTH = 16;

  logic [6:0]       cand_group;
  logic [DEPTH-1:0] cand_shared;
  logic [DEPTH-1:0] cand_beaten;
  logic             cand_ghost;
  logic             cand_better;

  logic             best_valid;
  logic             best_ghost;
  logic [7:0]       best_position;
  logic [3:0]       best_slope;
  logic [4:0]       best_residual;
  logic [1:0]       best_quality;
  logic [4:0]       best_origin;
  logic [3:0][6:0]  best_wires;
  logic [DEPTH-1:0] best_shared;

  logic             pick_valid;
  logic             pick_ghost;
  logic [7:0]       pick_position;
  logic [3:0]       pick_slope;
  logic [4:0]       pick_residual;
  logic [1:0]       pick_quality;
  logic [4:0]       pick_origin;
  logic [3:0][6:0]  pick_wires;
  logic [DEPTH-1:0] pick_shared;
  logic             survive;
  logic [DEPTH-1:0] cancel_now;
  logic [DEPTH-1:0] cancel;

  logic [3:0]                  slot;
  logic [DEPTH-1:0]            slot_select;
  logic [DEPTH-1:0]            history_clk;
  logic [DEPTH-1:0]            history_valid;
  logic [DEPTH-1:0][3:0][6:0]  history_wires;
  logic [DEPTH-1:0][4:0]       history_residual;
  logic                        output_clk;

  // Find the earlier survivors on a shared wire and those that align at least as well.
  // The slot about to be written holds the crossing sixteen back and is skipped.
  for (genvar e = 0; e < DEPTH; e++) begin : g_shares
    logic [3:0] same_wire;
    for (genvar l = 0; l < 4; l++) begin : g_layer
      assign same_wire[l] = (history_wires[e][l] == cand_wires[l]);
    end
    assign cand_shared[e] = history_valid[e] & !slot_select[e] & (|same_wire);
    assign cand_beaten[e] = cand_shared[e] & (history_residual[e] <= cand_residual);
  end

  assign cand_ghost = |cand_beaten;

  // Keep the lowest residual of the crossing, ties to the lower group
  assign cand_group = cand_position[7:1];
  assign cand_better = cand_valid & (!best_valid | (cand_residual < best_residual) | ((cand_residual == best_residual) & (cand_group < best_position[7:1])));

  assign pick_valid = cand_better ? cand_valid : best_valid;
  assign pick_ghost = cand_better ? cand_ghost : best_ghost;
  assign pick_position = cand_better ? cand_position : best_position;
  assign pick_slope = cand_better ? cand_slope : best_slope;
  assign pick_residual = cand_better ? cand_residual : best_residual;
  assign pick_quality = cand_better ? cand_quality : best_quality;
  assign pick_origin = cand_better ? cand_origin : best_origin;
  assign pick_wires = cand_better ? cand_wires : best_wires;
  assign pick_shared = cand_better ? cand_shared : best_shared;

  // Restart the search with slot 0 of each crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_ghost <= 1'b0;
      best_position <= '0;
      best_slope <= '0;
      best_residual <= '0;
      best_quality <= '0;
      best_origin <= '0;
      best_wires <= '0;
      best_shared <= '0;
    end else if (phase == 2'd0) begin
      best_valid <= cand_valid;
      best_ghost <= cand_ghost;
      best_position <= cand_position;
      best_slope <= cand_slope;
      best_residual <= cand_residual;
      best_quality <= cand_quality;
      best_origin <= cand_origin;
      best_wires <= cand_wires;
      best_shared <= cand_shared;
    end else begin
      best_valid <= pick_valid;
      best_ghost <= pick_ghost;
      best_position <= pick_position;
      best_slope <= pick_slope;
      best_residual <= pick_residual;
      best_quality <= pick_quality;
      best_origin <= pick_origin;
      best_wires <= pick_wires;
      best_shared <= pick_shared;
    end
  end

  // A survivor has no equal or better on a shared wire, so it cancels every survivor there
  assign survive = pick_valid & !pick_ghost;
  assign cancel_now = survive ? pick_shared : '0;

  // Hold the survivor for the whole of the next crossing
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_position <= '0;
      seg_slope <= '0;
      seg_quality <= '0;
      seg_residual <= '0;
      seg_origin <= '0;
      cancel <= '0;
    end else begin
      seg_valid <= survive;
      seg_position <= pick_position;
      seg_slope <= pick_slope;
      seg_quality <= pick_quality;
      seg_residual <= pick_residual;
      seg_origin <= pick_origin;
      cancel <= cancel_now;
    end
  end

  // Step the history slot once per crossing
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  assign slot_select = DEPTH'(1) << slot;

  // Give the cancels by age. The slot has stepped on since they were found, so the
  // survivor k crossings back sits k + 1 slots behind it. The rotation follows the
  // registers to keep it off the candidate path.
  for (genvar k = 1; k < DEPTH; k++) begin : g_cancel_age
    assign seg_cancel[k] = cancel[4'(slot - 4'(k + 1))];
  end

  // Record the survivor, or an empty entry, in the slot of this crossing
  for (genvar e = 0; e < DEPTH; e++) begin : g_history
    clock_gate u_history_gate (
      .clk         (clk),
      .enable      (capture & slot_select[e]),
      .test_enable (scan_en),
      .gated_clk   (history_clk[e])
    );

    logic             entry_valid;
    logic [3:0][6:0]  entry_wires;
    logic [4:0]       entry_residual;

    always_ff @(posedge history_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry_wires <= '0;
        entry_residual <= '0;
      end else begin
        entry_wires <= pick_wires;
        entry_residual <= pick_residual;
      end
    end

    // Clear a cancelled survivor at the same edge, before the next crossing's check
    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else if (slot_select[e]) begin
        entry_valid <= survive;
      end else if (cancel_now[e]) begin
        entry_valid <= 1'b0;
      end
    end

    assign history_valid[e] = entry_valid;
    assign history_wires[e] = entry_wires;
    assign history_residual[e] = entry_residual;
  end

endmodule
