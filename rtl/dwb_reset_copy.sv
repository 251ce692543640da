// Synchronous reset copy

module dwb_reset_copy (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_q;
  logic second_q;

  // Sample the reset port without asynchronous clear, so that the flops it resets
  // only change on an edge of their own clock
  always_ff @(posedge clk) begin
    first_q <= reset_n_in;
    second_q <= first_q;
  end

  assign reset_n_out = second_q;

endmodule
