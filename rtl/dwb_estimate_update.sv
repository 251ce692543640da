// Estimate update

module dwb_estimate_update (
  input  logic               clk,
  input  logic         [3:0] seg_len_log2,
  input  logic signed [25:0] cross_a1_i,
  input  logic signed [25:0] cross_a1_q,
  input  logic signed [25:0] cross_a2_i,
  input  logic signed [25:0] cross_a2_q,
  input  logic         [3:0] held_power_log2,
  input  logic signed [25:0] gain_a1_i,
  input  logic signed [25:0] gain_a1_q,
  input  logic signed [25:0] gain_a2_i,
  input  logic signed [25:0] gain_a2_q,
  input  logic        [25:0] energy,
  input  logic signed [15:0] held_rate,
  output logic        [63:0] update_word
);

  function automatic logic signed [11:0] saturate_12(input logic signed [15:0] value);
    if (value > 16'sd2047)
      saturate_12 = 12'sd2047;
    else if (value < -16'sd2048)
      saturate_12 = -12'sd2048;
    else
      saturate_12 = value[11:0];
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [18:0] value);
    if (value > 19'sd32767)
      saturate_16 = 16'h7fff;
    else if (value < -19'sd32768)
      saturate_16 = 16'h8000;
    else
      saturate_16 = value[15:0];
  endfunction

  function automatic logic signed [17:0] saturate_18(input logic signed [30:0] value);
    if (value > 31'sd131071)
      saturate_18 = 18'sd131071;
    else if (value < -31'sd131072)
      saturate_18 = -18'sd131072;
    else
      saturate_18 = value[17:0];
  endfunction

  logic signed [11:0] a1_i;
  logic signed [11:0] a1_q;
  logic signed [11:0] a2_i;
  logic signed [11:0] a2_q;
  logic signed [6:0]  a1_i_low;
  logic signed [6:0]  a1_q_low;
  logic signed [5:0]  a1_i_high;
  logic signed [5:0]  a1_q_high;
  logic signed [19:0] cross_low;
  logic signed [18:0] cross_high;

  logic        [4:0]  shift;
  logic signed [30:0] cross_scaled;
  logic signed [30:0] step_full;
  logic signed [17:0] step;

  logic signed [18:0] rate_sum;
  logic signed [26:0] gain_sum_i;
  logic signed [26:0] gain_sum_q;
  logic signed [17:0] gain_i;
  logic signed [17:0] gain_q;
  logic        [17:0] power;

  // The sums carry a scale of 2**(8-m), so the divisions by 2**(m+2) and
  // 2**(m+1) are fixed shifts by 10 and 9, and the division by 2**m a shift by 8.
  assign a1_i = saturate_12(cross_a1_i[25:10]);
  assign a1_q = saturate_12(cross_a1_q[25:10]);
  assign a2_i = saturate_12(cross_a2_i[25:10]);
  assign a2_q = saturate_12(cross_a2_q[25:10]);

  // form the cross product in two halves of the first-half terms
  assign a1_i_low = {1'b0, a1_i[5:0]};
  assign a1_q_low = {1'b0, a1_q[5:0]};
  assign a1_i_high = a1_i[11:6];
  assign a1_q_high = a1_q[11:6];

  always_ff @(posedge clk) begin
    cross_low <= a2_q * a1_i_low - a2_i * a1_q_low;
    cross_high <= a2_q * a1_i_high - a2_i * a1_q_high;
  end

  // Scale the rate step by 16 / 2**(k+m). The clamp to 18 bits cannot
  // change the saturated rate.
  assign shift = {1'b0, held_power_log2} + {1'b0, seg_len_log2};
  assign cross_scaled = ((cross_high <<< 6) + cross_low) <<< 4;
  assign step_full = cross_scaled >>> shift;

  always_ff @(posedge clk) begin
    step <= saturate_18(step_full);
  end

  // add the step, and take the new gain and power
  assign rate_sum = held_rate + step;
  assign gain_sum_i = gain_a1_i + gain_a2_i;
  assign gain_sum_q = gain_a1_q + gain_a2_q;
  assign gain_i = gain_sum_i[26:9];
  assign gain_q = gain_sum_q[26:9];
  assign power = energy[25:8];

  // Gain and power stay within 16 bits for any 8-bit sample, so only the rate saturates
  assign update_word = {power[15:0], saturate_16(rate_sum), gain_q[15:0], gain_i[15:0]};

endmodule
