// Reset synchronizer

module dwb_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic first_q;
  logic second_q;

  // Assert at once, release after two clocks
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // Bypass the synchronizer in test mode so that the reset port controls every flop
  assign reset_n_out = scan_mode ? reset_n_in : second_q;

endmodule
