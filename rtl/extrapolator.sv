// Pair extrapolation and next-chamber walk

module extrapolator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      phase,
  input  logic [8:0]      crossing,
  input  logic            capture,
  input  logic            run,
  input  logic [3:0]      nc_lag,

  // pairs of one batch
  input  logic [8:0]      pair_crossing,
  input  logic [2:0]      pair_valid,
  input  logic [2:0][7:0] pair_position_b,
  input  logic [2:0][3:0] pair_slope_a,
  input  logic [2:0][3:0] pair_slope_b,
  input  logic [2:0][4:0] pair_origin,
  input  logic [2:0]      pair_quality,

  // window read
  output logic            window_read,
  output logic [8:0]      window_entry,
  input  logic [15:0]     window_low,
  input  logic [15:0]     window_high,

  // next-chamber reads
  output logic            nc_read_0,
  output logic [8:0]      nc_entry_0,
  input  logic [16:0]     nc_data_0,
  output logic            nc_read_1,
  output logic [8:0]      nc_entry_1,
  input  logic [16:0]     nc_data_1,

  // one result per cycle, rank 0 to 2
  output logic [1:0]      result_rank,
  output logic            result_matched,
  output logic [7:0]      result_position,
  output logic [3:0]      result_slope,
  output logic            result_quality
);

  localparam int HISTORY = 39;

  // Fields that travel with a pair
  typedef struct packed {
    logic       valid;
    logic [1:0] rank;
    logic [7:0] position;
    logic [3:0] slope;
    logic       quality;
  } track_fields_t;

  typedef struct packed {
    logic signed [9:0] position_low;
    logic signed [9:0] position_high;
    logic signed [3:0] slope_low;
    logic signed [3:0] slope_high;
  } window_t;

  logic [HISTORY-1:0] history;
  logic               history_clk;

  track_fields_t     stage_a;
  logic [8:0]        stage_a_entry;
  logic signed [6:0] stage_a_distance;
  logic [8:0]        stage_a_window_entry;

  track_fields_t     stage_b;
  logic [8:0]        stage_b_entry;
  logic [2:0]        stage_b_visible;

  track_fields_t     stage_c;
  logic [8:0]        stage_c_entry;
  logic [2:0]        stage_c_visible;

  track_fields_t     stage_d;
  logic [8:0]        stage_d_below;
  logic [8:0]        stage_d_above;
  logic [2:0]        stage_d_visible;
  window_t           stage_d_window;

  track_fields_t     stage_e;
  logic              stage_e_matched;
  logic              stage_e_visible;
  window_t           stage_e_window;

  track_fields_t     stage_f;
  logic              stage_f_matched;
  logic              stage_f_visible;
  window_t           stage_f_window;

  // Record which crossings were accepted; bit i is crossing c-1-i during crossing c
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (phase == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[HISTORY-2:0], capture && run};
    end
  end

  function automatic logic accepted(input logic [8:0] distance, input logic [HISTORY-1:0] record);
    logic [63:0] padded;
    padded   = {{(64 - HISTORY){1'b0}}, record};
    accepted = (distance < 9'(HISTORY)) && padded[distance[5:0]];
  endfunction

  function automatic logic in_window(input logic [7:0] position, input logic [3:0] slope, input window_t window);
    in_window = ($signed({2'b00, position}) >= window.position_low) && ($signed({2'b00, position}) <= window.position_high)
             && ($signed(slope) >= window.slope_low) && ($signed(slope) <= window.slope_high);
  endfunction

  // Stage A: rank 0 in phase 1, rank 1 in phase 2, rank 2 in the next phase 0
  logic [1:0]       rank;
  logic [4:0]       origin;
  logic [7:0]       position_b;
  logic [8:0]       origin_full;
  logic [4:0]       origin_age;

  always_comb begin
    unique case (phase)
      2'd1:    rank = 2'd0;
      2'd2:    rank = 2'd1;
      default: rank = 2'd2;
    endcase
  end

  assign origin      = pair_origin[rank];
  assign position_b  = pair_position_b[rank];
  assign origin_full = {pair_crossing[8:5] - 4'(origin > pair_crossing[4:0]), origin};
  assign origin_age  = pair_crossing[4:0] - origin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a              <= '0;
      stage_a_entry        <= 9'd0;
      stage_a_distance     <= 7'sd0;
      stage_a_window_entry <= 9'd0;
    end else begin
      stage_a.valid        <= pair_valid[rank];
      stage_a.rank         <= rank;
      stage_a.position     <= position_b;
      stage_a.slope        <= pair_slope_b[rank];
      stage_a.quality      <= pair_quality[rank];
      stage_a_entry        <= origin_full + {5'd0, nc_lag};
      stage_a_distance     <= $signed({2'b00, origin_age}) - $signed({3'b000, nc_lag});
      stage_a_window_entry <= {pair_slope_a[rank], pair_slope_b[rank], position_b[7]};
    end
  end

  // Stage B: read the window; check m1-1, m1 and m1+1 against the batch crossing
  // plus two and against the accepted record
  logic [8:0] history_distance;

  assign window_read      = stage_a.valid;
  assign window_entry     = stage_a_window_entry;
  assign history_distance = crossing - 9'd1 - stage_a_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b         <= '0;
      stage_b_entry   <= 9'd0;
      stage_b_visible <= 3'd0;
    end else begin
      stage_b            <= stage_a;
      stage_b_entry      <= stage_a_entry;
      stage_b_visible[0] <= (stage_a_distance >= -7'sd3) && accepted(history_distance + 9'd1, history);
      stage_b_visible[1] <= (stage_a_distance >= -7'sd2) && accepted(history_distance, history);
      stage_b_visible[2] <= (stage_a_distance >= -7'sd1) && accepted(history_distance - 9'd1, history);
    end
  end

  // Stage C: first read at m1 on lane 0
  assign nc_read_0  = stage_b.valid && stage_b_visible[1];
  assign nc_entry_0 = stage_b_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_c         <= '0;
      stage_c_entry   <= 9'd0;
      stage_c_visible <= 3'd0;
    end else begin
      stage_c         <= stage_b;
      stage_c_entry   <= stage_b_entry;
      stage_c_visible <= stage_b_visible;
    end
  end

  // Stage D: project the window around the outer position; both m2 candidates are
  // prepared here so that the loop in stage E ends in a 2:1 select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_d         <= '0;
      stage_d_below   <= 9'd0;
      stage_d_above   <= 9'd0;
      stage_d_visible <= 3'd0;
      stage_d_window  <= '0;
    end else begin
      stage_d                      <= stage_c;
      stage_d_below                <= stage_c_entry - 9'd1;
      stage_d_above                <= stage_c_entry + 9'd1;
      stage_d_visible              <= stage_c_visible;
      stage_d_window.position_low  <= $signed({2'b00, stage_c.position}) + $signed({{2{window_low[7]}}, window_low[7:0]});
      stage_d_window.position_high <= $signed({2'b00, stage_c.position}) + $signed({{2{window_high[7]}}, window_high[7:0]});
      stage_d_window.slope_low     <= window_low[11:8];
      stage_d_window.slope_high    <= window_high[11:8];
    end
  end

  // Stage E: compare m1 and pick m2 on lane 1 in the same cycle
  logic        first_valid;
  logic        first_matched;
  logic        first_beyond;
  logic signed [9:0] first_position;

  assign first_valid    = stage_d_visible[1] && nc_data_0[16];
  assign first_position = {2'b00, nc_data_0[13:6]};
  assign first_matched  = first_valid && in_window(nc_data_0[13:6], nc_data_0[5:2], stage_d_window);
  assign first_beyond   = first_valid && (first_position > stage_d_window.position_high);

  assign nc_entry_1 = first_beyond ? stage_d_below : stage_d_above;
  assign nc_read_1  = stage_d.valid && !first_matched && (first_beyond ? stage_d_visible[0] : stage_d_visible[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_e         <= '0;
      stage_e_matched <= 1'b0;
      stage_e_visible <= 1'b0;
      stage_e_window  <= '0;
    end else begin
      stage_e         <= stage_d;
      stage_e_matched <= first_matched;
      stage_e_visible <= first_beyond ? stage_d_visible[0] : stage_d_visible[2];
      stage_e_window  <= stage_d_window;
    end
  end

  // Stage F: wait for the second read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_f         <= '0;
      stage_f_matched <= 1'b0;
      stage_f_visible <= 1'b0;
      stage_f_window  <= '0;
    end else begin
      stage_f         <= stage_e;
      stage_f_matched <= stage_e_matched;
      stage_f_visible <= stage_e_visible;
      stage_f_window  <= stage_e_window;
    end
  end

  // Stage G: compare m2 and report
  logic second_matched;

  assign second_matched = stage_f_visible && nc_data_1[16] && in_window(nc_data_1[13:6], nc_data_1[5:2], stage_f_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_rank     <= 2'd0;
      result_matched  <= 1'b0;
      result_position <= 8'd0;
      result_slope    <= 4'd0;
      result_quality  <= 1'b0;
    end else begin
      result_rank     <= stage_f.rank;
      result_matched  <= stage_f.valid && (stage_f_matched || second_matched);
      result_position <= stage_f.position;
      result_slope    <= stage_f.slope;
      result_quality  <= stage_f.quality;
    end
  end

endmodule
