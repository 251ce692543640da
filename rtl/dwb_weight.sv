// Conjugate gain weighting

module dwb_weight (
  input  logic                    clk,
  input  logic              [1:0] select_beam,
  input  logic        [3:0][15:0] gain_i,
  input  logic        [3:0][15:0] gain_q,
  input  logic signed       [9:0] rotated_i,
  input  logic signed       [9:0] rotated_q,
  output logic signed      [13:0] weighted_i,
  output logic signed      [13:0] weighted_q
);

  logic        [15:0] beam_gain_i;
  logic        [15:0] beam_gain_q;
  logic signed [7:0]  gain_i_high;
  logic signed [7:0]  gain_q_high;
  logic signed [8:0]  gain_i_low;
  logic signed [8:0]  gain_q_low;
  logic signed [18:0] high_i;
  logic signed [18:0] high_q;
  logic signed [19:0] low_i;
  logic signed [19:0] low_q;
  logic signed [25:0] full_i;
  logic signed [25:0] full_q;

  // pick the beam's gain a cycle ahead of its sample
  always_ff @(posedge clk) begin
    beam_gain_i <= gain_i[select_beam];
    beam_gain_q <= gain_q[select_beam];
  end

  // multiply by the conjugate gain, one byte at a time
  assign gain_i_high = beam_gain_i[15:8];
  assign gain_q_high = beam_gain_q[15:8];
  assign gain_i_low = {1'b0, beam_gain_i[7:0]};
  assign gain_q_low = {1'b0, beam_gain_q[7:0]};

  always_ff @(posedge clk) begin
    high_i <= rotated_i * gain_i_high + rotated_q * gain_q_high;
    high_q <= rotated_q * gain_i_high - rotated_i * gain_q_high;
    low_i <= rotated_i * gain_i_low + rotated_q * gain_q_low;
    low_q <= rotated_q * gain_i_low - rotated_i * gain_q_low;
  end

  // join the bytes and drop twelve fraction bits
  assign full_i = (high_i <<< 8) + low_i;
  assign full_q = (high_q <<< 8) + low_q;

  always_ff @(posedge clk) begin
    weighted_i <= full_i[25:12];
    weighted_q <= full_q[25:12];
  end

endmodule
