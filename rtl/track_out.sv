// Track word output

module track_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        locked,
  input  logic        test_mode,

  // extrapolator results
  input  logic [1:0]  result_rank,
  input  logic        result_matched,
  input  logic [7:0]  result_position,
  input  logic [3:0]  result_slope,
  input  logic        result_quality,

  // pairs of the launching batch that no cancel removed
  input  logic [2:0]  pair_keep,

  output logic [15:0] trk_out
);

  logic [2:0]       rank_matched;
  logic [2:0][7:0]  rank_position;
  logic [2:0][3:0]  rank_slope;
  logic [2:0]       rank_quality;
  logic [2:0]       report;
  logic [1:0]       report_rank;
  logic [1:0]       keep_count;
  logic             launch;
  logic [15:0]      track_word;
  logic             launch_last;
  logic [15:0]      track_word_last;
  logic [7:0]       scan_in_tie;
  logic [7:0]       scan_out;

  // Hold every rank's result until the launch, since a cancel can still remove rank 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_matched  <= '0;
      rank_position <= '0;
      rank_slope    <= '0;
      rank_quality  <= '0;
    end else begin
      rank_matched[result_rank]  <= result_matched;
      rank_position[result_rank] <= result_position;
      rank_slope[result_rank]    <= result_slope;
      rank_quality[result_rank]  <= result_quality;
    end
  end

  // Report the lowest-rank matched pair that is kept, and count the kept pairs
  assign report = rank_matched & pair_keep;
  assign report_rank = report[0] ? 2'd0 : (report[1] ? 2'd1 : 2'd2);
  assign keep_count = 2'(pair_keep[0]) + 2'(pair_keep[1]) + 2'(pair_keep[2]);

  // Launch at the edge that starts the crossing
  assign launch = locked && (phase == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_word <= 16'd0;
    end else if (launch) begin
      track_word <= {|report, keep_count, 13'd0};
      if (|report) begin
        track_word[12:5] <= rank_position[report_rank];
        track_word[4:1]  <= rank_slope[report_rank];
        track_word[0]    <= rank_quality[report_rank];
      end
    end
  end

  // Scan-out placeholders; the flow reconnects their inputs when it stitches the chains.
  assign scan_in_tie = 8'd0;

  sg13g2_buf_1 u_scan_out_0 (.A(scan_in_tie[0]), .X(scan_out[0]));
  sg13g2_buf_1 u_scan_out_1 (.A(scan_in_tie[1]), .X(scan_out[1]));
  sg13g2_buf_1 u_scan_out_2 (.A(scan_in_tie[2]), .X(scan_out[2]));
  sg13g2_buf_1 u_scan_out_3 (.A(scan_in_tie[3]), .X(scan_out[3]));
  sg13g2_buf_1 u_scan_out_4 (.A(scan_in_tie[4]), .X(scan_out[4]));
  sg13g2_buf_1 u_scan_out_5 (.A(scan_in_tie[5]), .X(scan_out[5]));
  sg13g2_buf_1 u_scan_out_6 (.A(scan_in_tie[6]), .X(scan_out[6]));
  sg13g2_buf_1 u_scan_out_7 (.A(scan_in_tie[7]), .X(scan_out[7]));

  assign trk_out[15:8] = track_word[15:8];
  assign trk_out[7:0]  = test_mode ? scan_out : track_word[7:0];

  // The output paths carry a multicycle of 3, which holds only if the word moves at the launch edge alone.
  // Reset launch_last high so that no check spans a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_last <= 1'b1;
      track_word_last <= 16'd0;
    end else begin
      launch_last <= launch;
      track_word_last <= track_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !launch_last) begin
      launch_only: assert (track_word == track_word_last);
    end
  end

endmodule
