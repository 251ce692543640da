// LLR format patch

module dwb_llr_patch (
  input  logic [15:0] sum_i,
  input  logic [15:0] sum_q,
  input  logic [7:4]  low_i,
  input  logic [7:4]  low_q,
  input  logic [3:0]  high_i,
  input  logic [3:0]  high_q,
  input  logic [3:0]  comb_i,
  input  logic [3:0]  comb_q,
  input  logic [3:0]  scale,
  input  logic        llr_sign_i,
  input  logic        llr_sign_q,
  output logic [6:0]  post_i,
  output logic        sign_i,
  output logic [6:0]  post_q,
  output logic        sign_q
);

  logic [3:0]  fraction_i;
  logic [3:0]  fraction_q;
  logic        round_i;
  logic        round_q;
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;
  logic [15:0] posterior_i;
  logic [15:0] posterior_q;

  // Test bits 3:0 of the low nibble product for zero from its factors
  function automatic logic low_bits_zero(input logic [3:0] value, input logic [3:0] factor);
    if (value[0]) begin
      return factor == 4'd0;
    end else if (value[1]) begin
      return factor[2:0] == 3'd0;
    end else if (value[2]) begin
      return factor[1:0] == 2'd0;
    end else begin
      return !(value[3] && factor[0]);
    end
  endfunction

  // Saturate at -127 and 127
  function automatic logic [15:0] saturate_posterior(input logic [15:0] sum);
    if (!sum[15] && sum[14:7] != 8'd0) begin
      return 16'h007F;
    end else if (sum[15] && (sum[14:7] != 8'hFF || sum[6:0] == 7'd0)) begin
      return 16'hFF81;
    end else begin
      return sum;
    end
  endfunction

  // Rebuild bits 7:4 of the scaled product, the dropped fraction of the LLR
  assign fraction_i = low_i + high_i;
  assign fraction_q = low_q + high_q;

  // Round half away from zero
  // A negative LLR at exactly one half has already been rounded down by the
  // truncation, so it takes no carry.
  assign round_i = fraction_i[3] && (fraction_i[2:0] != 3'd0 || !low_bits_zero(comb_i, scale) || !llr_sign_i);
  assign round_q = fraction_q[3] && (fraction_q[2:0] != 3'd0 || !low_bits_zero(comb_q, scale) || !llr_sign_q);

  // Add the carry to the unrounded posterior
  assign rounded_i = sum_i + 16'(round_i);
  assign rounded_q = sum_q + 16'(round_q);

  // Saturate, and drive bits 15:7 from the sign alone
  assign posterior_i = saturate_posterior(rounded_i);
  assign posterior_q = saturate_posterior(rounded_q);
  assign post_i = posterior_i[6:0];
  assign post_q = posterior_q[6:0];
  assign sign_i = posterior_i[15];
  assign sign_q = posterior_q[15];

endmodule
