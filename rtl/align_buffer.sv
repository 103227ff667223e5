// Hit alignment buffer

module align_buffer #(
  parameter int CELLS_PER_SL = sandpiper_pkg::CELLS_PER_SL,
  parameter int COPIES = (CELLS_PER_SL + sandpiper_pkg::GROUP_TILES - 1) / sandpiper_pkg::GROUP_TILES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  crossing,
  input  logic        capture,
  input  logic        run,
  input  logic [15:0] hit,

  output logic        tpl_fetch,
  output logic [7:0]  tpl_row,

  output logic        store_write,
  output logic [1:0]  store_layer,
  output logic [6:0]  store_wire,
  output logic [4:0]  store_origin,
  output logic [5:0]  store_drift,

  output logic        new_valid,
  output logic [1:0]  new_layer,
  output logic [6:0]  new_wire,
  output logic [4:0]  new_origin,
  output logic [COPIES-1:0][4:0] new_origin_group
);

  localparam int GROUPS = 3 * CELLS_PER_SL;

  logic       capture_clk;
  logic       accept;
  logic       hit_valid;
  logic [1:0] hit_layer;
  logic [6:0] hit_wire;
  logic [5:0] hit_drift;
  logic [4:0] hit_origin;
  logic       write_pending;
  logic       capture_last;
  logic [20:0] port_last;

  // Accept a valid hit on a covered wire while running
  assign accept = hit[15] & run & (hit[12:6] < 7'(GROUPS));

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Capture the hit word and stamp its origin crossing
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_layer <= '0;
      hit_wire <= '0;
      hit_drift <= '0;
      hit_origin <= '0;
    end else begin
      hit_valid <= accept;
      hit_layer <= hit[14:13];
      hit_wire <= hit[12:6];
      hit_drift <= hit[5:0];
      hit_origin <= crossing - 5'(hit[5:2]);
    end
  end

  // Pass the hit on as the new-hit record one crossing later
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_layer <= '0;
      new_wire <= '0;
      new_origin <= '0;
    end else begin
      new_valid <= hit_valid;
      new_layer <= hit_layer;
      new_wire <= hit_wire;
      new_origin <= hit_origin;
    end
  end

  // Load one copy of the new hit's origin for each group of tiles
  // A single register reached all twelve tiles of the bank in the cycle of the
  // origin compare, through about 1.8 ns of fanout buffers at the slow corner.
  // The keep attribute stops synthesis from merging the equal copies.
  for (genvar g = 0; g < COPIES; g++) begin : g_origin_copy
    (* keep *)
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        new_origin_group[g] <= '0;
      end else begin
        new_origin_group[g] <= hit_origin;
      end
    end
  end

  // Time the template fetch to phase 0 and the store write to phase 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_fetch <= 1'b0;
      write_pending <= 1'b0;
      store_write <= 1'b0;
    end else begin
      tpl_fetch <= capture & accept;
      write_pending <= tpl_fetch;
      store_write <= write_pending;
    end
  end

  assign tpl_row = {hit_layer, hit_drift};
  assign store_layer = hit_layer;
  assign store_wire = hit_wire;
  assign store_origin = hit_origin;
  assign store_drift = hit_drift;

  // Check that the port register loads only at capture, which the multicycle
  // of 3 on the hit port relies on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_last <= 1'b0;
      port_last <= '0;
    end else begin
      capture_last <= capture;
      port_last <= {hit_valid, hit_layer, hit_wire, hit_drift, hit_origin};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !capture_last) begin
      assert ({hit_valid, hit_layer, hit_wire, hit_drift, hit_origin} == port_last);
    end
  end

endmodule
