// Soft symbol correlator

module dwb_correlator (
  input  logic               clk,
  input  logic signed  [9:0] rotated_i,
  input  logic signed  [9:0] rotated_q,
  input  logic signed  [7:0] soft_i,
  input  logic signed  [7:0] soft_q,
  input  logic               accumulate_first,
  input  logic               accumulate_half,
  input  logic         [2:0] accumulate_scale,
  output logic signed [25:0] cross_a1_i,
  output logic signed [25:0] cross_a1_q,
  output logic signed [25:0] cross_a2_i,
  output logic signed [25:0] cross_a2_q,
  output logic signed [25:0] gain_a1_i,
  output logic signed [25:0] gain_a1_q,
  output logic signed [25:0] gain_a2_i,
  output logic signed [25:0] gain_a2_q,
  output logic        [25:0] energy
);

  localparam int DELAY = 10;

  logic signed [9:0]  delay_i [DELAY];
  logic signed [9:0]  delay_q [DELAY];
  logic signed [9:0]  delayed_i;
  logic signed [9:0]  delayed_q;
  logic signed [4:0]  delayed_i_high;
  logic signed [4:0]  delayed_q_high;
  logic signed [5:0]  delayed_i_low;
  logic signed [5:0]  delayed_q_low;
  logic signed [13:0] high_i;
  logic signed [13:0] high_q;
  logic signed [13:0] low_i;
  logic signed [13:0] low_q;
  logic signed [10:0] square_high;
  logic signed [11:0] square_cross;
  logic signed [11:0] square_low;
  logic signed [25:0] a1_i [4];
  logic signed [25:0] a1_q [4];
  logic signed [25:0] a2_i [4];
  logic signed [25:0] a2_q [4];
  logic        [25:0] e [4];
  logic signed [25:0] base_i;
  logic signed [25:0] base_q;
  logic        [25:0] base_e;
  logic signed [20:0] square;
  logic signed [18:0] term_i;
  logic signed [18:0] term_q;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  logic        [25:0] sum_e;

  // delay the rotated samples to meet the soft symbol
  always_ff @(posedge clk) begin
    delay_i[0] <= rotated_i;
    delay_q[0] <= rotated_q;
    for (int k = 1; k < DELAY; k++) begin
      delay_i[k] <= delay_i[k-1];
      delay_q[k] <= delay_q[k-1];
    end
  end

  assign delayed_i = delay_i[DELAY-1];
  assign delayed_q = delay_q[DELAY-1];

  // multiply the halves of the sample by the soft symbol and by each other
  assign delayed_i_high = delayed_i[9:5];
  assign delayed_q_high = delayed_q[9:5];
  assign delayed_i_low = {1'b0, delayed_i[4:0]};
  assign delayed_q_low = {1'b0, delayed_q[4:0]};

  always_ff @(posedge clk) begin
    high_i <= delayed_i_high * soft_i + delayed_q_high * soft_q;
    high_q <= delayed_q_high * soft_i - delayed_i_high * soft_q;
    low_i <= delayed_i_low * soft_i + delayed_q_low * soft_q;
    low_q <= delayed_q_low * soft_i - delayed_i_low * soft_q;
    square_high <= delayed_i_high * delayed_i_high + delayed_q_high * delayed_q_high;
    square_cross <= delayed_i_high * delayed_i_low + delayed_q_high * delayed_q_low;
    square_low <= delayed_i_low * delayed_i_low + delayed_q_low * delayed_q_low;
  end

  // Pick the running sums of the beam at the head, or zero at a segment
  // start. Every term is scaled by 2**(8-m), so the sums of all segment
  // lengths have the scale of a 256-entry segment and the update shifts by
  // constants.
  assign base_i = accumulate_first ? 26'sd0 : accumulate_half ? a2_i[0] : a1_i[0];
  assign base_q = accumulate_first ? 26'sd0 : accumulate_half ? a2_q[0] : a1_q[0];
  assign base_e = accumulate_first ? 26'd0 : e[0];

  assign square = (square_high <<< 10) + (square_cross <<< 6) + square_low;
  assign term_i = (high_i <<< 5) + low_i;
  assign term_q = (high_q <<< 5) + low_q;
  assign sum_i = base_i + (term_i <<< accumulate_scale);
  assign sum_q = base_q + (term_q <<< accumulate_scale);
  assign sum_e = base_e + (square[19:0] << accumulate_scale);

  // Turn the rings in every cycle, as the entries of a segment come every
  // four cycles. The half that is not accumulating holds its sum.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      a1_i[k] <= a1_i[k+1];
      a1_q[k] <= a1_q[k+1];
      a2_i[k] <= a2_i[k+1];
      a2_q[k] <= a2_q[k+1];
      e[k] <= e[k+1];
    end
    a1_i[3] <= accumulate_half ? a1_i[0] : sum_i;
    a1_q[3] <= accumulate_half ? a1_q[0] : sum_q;
    a2_i[3] <= accumulate_half ? sum_i : 26'sd0;
    a2_q[3] <= accumulate_half ? sum_q : 26'sd0;
    e[3] <= sum_e;
  end

  // A beam's sums reach the tail one cycle after its accumulation and move two
  // places on in the next two cycles, where the update reads them.
  assign cross_a1_i = a1_i[3];
  assign cross_a1_q = a1_q[3];
  assign cross_a2_i = a2_i[3];
  assign cross_a2_q = a2_q[3];
  assign gain_a1_i = a1_i[1];
  assign gain_a1_q = a1_q[1];
  assign gain_a2_i = a2_i[1];
  assign gain_a2_q = a2_q[1];
  assign energy = e[1];

endmodule
