// LLR format patch bench

`timescale 1ns / 1ps

module llr_patch_tb;

  localparam int RANDOM_CASES = 20000;

  // Patch inputs, the same for the mapped netlist and the RTL
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [7:4]  low_i;
  logic [7:4]  low_q;
  logic [3:0]  high_i;
  logic [3:0]  high_q;
  logic [3:0]  comb_i;
  logic [3:0]  comb_q;
  logic [3:0]  scale;
  logic        llr_sign_i;
  logic        llr_sign_q;

  logic [6:0]  mapped_post_i;
  logic [6:0]  mapped_post_q;
  logic        mapped_sign_i;
  logic        mapped_sign_q;
  logic [6:0]  rtl_post_i;
  logic [6:0]  rtl_post_q;
  logic        rtl_sign_i;
  logic        rtl_sign_q;

  dwb_llr_patch u_mapped (
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .low_i      (low_i),
    .low_q      (low_q),
    .high_i     (high_i),
    .high_q     (high_q),
    .comb_i     (comb_i),
    .comb_q     (comb_q),
    .scale      (scale),
    .llr_sign_i (llr_sign_i),
    .llr_sign_q (llr_sign_q),
    .post_i     (mapped_post_i),
    .sign_i     (mapped_sign_i),
    .post_q     (mapped_post_q),
    .sign_q     (mapped_sign_q)
  );

  dwb_llr_patch_rtl u_rtl (
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .low_i      (low_i),
    .low_q      (low_q),
    .high_i     (high_i),
    .high_q     (high_q),
    .comb_i     (comb_i),
    .comb_q     (comb_q),
    .scale      (scale),
    .llr_sign_i (llr_sign_i),
    .llr_sign_q (llr_sign_q),
    .post_i     (rtl_post_i),
    .sign_i     (rtl_sign_i),
    .post_q     (rtl_post_q),
    .sign_q     (rtl_sign_q)
  );

  int cases = 0;
  int mismatches = 0;
  int group_cases = 0;

  // One half of an entry as the combiner sees it
  // The product is the combined value times the 8-bit noise scale, formed
  // from two nibble products; the LLR is the product with eight bits dropped.
  typedef struct {
    int          combined;
    int          noise_scale;
    int          previous;
    bit          first;
    logic [15:0] sum;
    logic [7:4]  low;
    logic [3:0]  high;
    logic [3:0]  comb;
    logic        llr_sign;
    int          llr;
  } half_t;

  function automatic half_t make_half(int combined, int noise_scale, int previous, bit first);
    half_t half;
    longint low_product;
    longint high_product;
    longint product;
    half.combined = combined;
    half.noise_scale = noise_scale;
    half.previous = first ? 0 : previous;
    half.first = first;
    low_product = longint'(combined) * (noise_scale % 16);
    high_product = longint'(combined) * (noise_scale / 16);
    product = longint'(combined) * noise_scale;
    half.low = low_product[7:4];
    half.high = high_product[3:0];
    half.comb = combined[3:0];
    half.llr = int'(product >>> 8);
    half.llr_sign = product[23];
    half.sum = 16'(half.previous + half.llr);
    return half;
  endfunction

  // Expected posterior from the raw inputs of one half
  // The dropped byte is rebuilt by plain arithmetic: bits 7:4 as the sum of
  // the nibble products' bits, bits 3:0 as the product of the factors' low
  // nibbles. A half rounds up where it lies above one half, and at exactly
  // one half only while the LLR is positive.
  function automatic int expected_posterior(logic [15:0] sum, logic [7:4] low, logic [3:0] high, logic [3:0] comb,
                                            logic [3:0] factor, logic llr_sign);
    int dropped;
    int total;
    dropped = (((int'(low) + int'(high)) % 16) * 16) + ((int'(comb) * int'(factor)) % 16);
    total = int'(signed'(sum));
    if (dropped > 128 || (dropped == 128 && !llr_sign)) begin
      total = int'(signed'(16'(total + 1)));
    end
    if (total > 127) begin
      return 127;
    end
    if (total < -127) begin
      return -127;
    end
    return total;
  endfunction

  // Value on the SRAM pins: sign on bits 15:7
  function automatic int written(logic sign, logic [6:0] post);
    return int'(signed'({{9{sign}}, post}));
  endfunction

  // Apply one entry to both halves and check every output
  task automatic check(string label, half_t in_phase, half_t quadrature, int noise_scale,
                       output int result_i, output int result_q);
    int expected_i;
    int expected_q;
    sum_i = in_phase.sum;
    sum_q = quadrature.sum;
    low_i = in_phase.low;
    low_q = quadrature.low;
    high_i = in_phase.high;
    high_q = quadrature.high;
    comb_i = in_phase.comb;
    comb_q = quadrature.comb;
    scale = 4'(noise_scale);
    llr_sign_i = in_phase.llr_sign;
    llr_sign_q = quadrature.llr_sign;
    #1;
    expected_i = expected_posterior(sum_i, low_i, high_i, comb_i, scale, llr_sign_i);
    expected_q = expected_posterior(sum_q, low_q, high_q, comb_q, scale, llr_sign_q);
    compare(label, "i", expected_i, mapped_sign_i, mapped_post_i, rtl_sign_i, rtl_post_i);
    compare(label, "q", expected_q, mapped_sign_q, mapped_post_q, rtl_sign_q, rtl_post_q);
    result_i = expected_i;
    result_q = expected_q;
    cases++;
    group_cases++;
  endtask

  task automatic compare(string label, string half, int expected, logic mapped_sign, logic [6:0] mapped_post,
                         logic rtl_sign, logic [6:0] rtl_post);
    bit bad;
    bad = $isunknown({mapped_sign, mapped_post, rtl_sign, rtl_post})
       || written(mapped_sign, mapped_post) != expected
       || written(rtl_sign, rtl_post) != expected
       || written(mapped_sign, mapped_post) == -128;
    if (bad) begin
      mismatches++;
      if (mismatches <= 20) begin
        $display("llr_patch_tb: MISMATCH %s half %s: sum %0d, expected %0d, mapped %0d (%b %b), RTL %0d (%b %b)",
                 label, half, half == "i" ? int'(signed'(sum_i)) : int'(signed'(sum_q)), expected,
                 written(mapped_sign, mapped_post), mapped_sign, mapped_post,
                 written(rtl_sign, rtl_post), rtl_sign, rtl_post);
      end
    end
  endtask

  // Report a group of cases
  task automatic report(string group);
    $display("llr_patch_tb: %s: %0d cases, %0d mismatches so far", group, group_cases, mismatches);
    group_cases = 0;
  endtask

  // Entry whose halves scale one combined value each by the same noise scale
  task automatic entry(string label, int combined_i, int combined_q, int noise_scale, int previous_i,
                       int previous_q, bit first, output int result_i, output int result_q);
    half_t in_phase;
    half_t quadrature;
    in_phase = make_half(combined_i, noise_scale, previous_i, first);
    quadrature = make_half(combined_q, noise_scale, previous_q, first);
    check(label, in_phase, quadrature, noise_scale, result_i, result_q);
  endtask

  // Check the rounded value of an exact product against the arithmetic rule
  task automatic rounding(string label, int combined, int noise_scale, int rounded);
    int result_i;
    int result_q;
    entry(label, combined, -combined, noise_scale, 0, 0, 1'b1, result_i, result_q);
    if (result_i != rounded || result_q != -rounded) begin
      mismatches++;
      $display("llr_patch_tb: MISMATCH %s: %0d x %0d gave %0d and %0d, expected %0d and %0d", label, combined,
               noise_scale, result_i, result_q, rounded, -rounded);
    end
  endtask

  initial begin
    int seed;
    int posterior_i;
    int posterior_q;
    int result_i;
    int result_q;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("llr_patch_tb: mapped patch against the RTL and the bench's arithmetic, seed %0d", seed);

    // Exact halves of both signs round away from zero
    // Products of 384, 128, 640 and 2432 are 1.5, 0.5, 2.5 and 9.5 LLR units,
    // and each q half takes the negative product. Scales 24 and 40 use both
    // nibble products.
    rounding("half 1.5", 24, 16, 2);
    rounding("half 0.5", 8, 16, 1);
    rounding("half 2.5", 40, 16, 3);
    rounding("half 9.5", 304, 8, 10);
    rounding("half 1.5 scale 24", 16, 24, 2);
    rounding("half 2.5 scale 40", 16, 40, 3);
    rounding("half 0.5 scale 1", 128, 1, 1);
    rounding("half 1.5 odd combined", 3, 128, 2);
    rounding("half 1.5 scale 8", 48, 8, 2);
    report("exact halves");

    // Products one step from a half
    // Bits 3:0 of the product decide these, and each low nibble of the
    // combined value (odd, 2, 4 and 8 modulo 16) takes its own branch of the
    // zero test.
    rounding("above 1.5", 385, 1, 2);
    rounding("below 1.5", 383, 1, 1);
    rounding("above 0.5", 43, 3, 1);
    rounding("below 0.5", 127, 1, 0);
    rounding("above 0.5 odd", 129, 1, 1);
    rounding("above 0.5 nibble 2", 66, 2, 1);
    rounding("above 0.5 nibble 4", 68, 2, 1);
    rounding("above 0.5 nibble 8", 8, 17, 1);
    rounding("above 0.5 scale 9", 15, 9, 1);
    rounding("below 0.5 scale 9", 14, 9, 0);
    rounding("quarter", 64, 1, 0);
    rounding("three quarters", 192, 1, 1);
    rounding("whole", 256, 1, 1);
    rounding("zero", 0, 200, 0);
    report("near halves");

    // A first repetition writes the rounded LLR alone, saturated
    entry("first 199.2", 200, -200, 255, 55, -55, 1'b1, result_i, result_q);
    entry("first beyond 127", 511, -512, 255, 0, 0, 1'b1, result_i, result_q);
    entry("first -127.5", -255, 255, 128, 0, 0, 1'b1, result_i, result_q);
    entry("first 126.5", 253, -253, 128, 0, 0, 1'b1, result_i, result_q);
    entry("first 127", 254, -254, 128, 0, 0, 1'b1, result_i, result_q);
    entry("first -128", -256, 256, 128, 0, 0, 1'b1, result_i, result_q);
    report("first repetitions");

    // Accumulate up to +127, past it, and back, then the same for -127
    // Each step adds 30.5 LLR units (61 x 128 / 256), which rounds to 31 away
    // from zero and to -31 the other way, while the q half mirrors the i half.
    posterior_i = 0;
    posterior_q = 0;
    for (int step = 0; step < 7; step++) begin
      entry($sformatf("climb %0d", step), 61, -61, 128, posterior_i, posterior_q, step == 0, posterior_i, posterior_q);
    end
    if (posterior_i != 127 || posterior_q != -127) begin
      mismatches++;
      $display("llr_patch_tb: MISMATCH climb ends at %0d and %0d", posterior_i, posterior_q);
    end
    for (int step = 0; step < 16; step++) begin
      entry($sformatf("descend %0d", step), -61, 61, 128, posterior_i, posterior_q, 1'b0, posterior_i, posterior_q);
    end
    if (posterior_i != -127 || posterior_q != 127) begin
      mismatches++;
      $display("llr_patch_tb: MISMATCH descent ends at %0d and %0d", posterior_i, posterior_q);
    end
    for (int step = 0; step < 9; step++) begin
      entry($sformatf("return %0d", step), 61, -61, 128, posterior_i, posterior_q, 1'b0, posterior_i, posterior_q);
    end
    report("accumulate and saturate");

    // Sums on the limits
    // A previous value of -127 with an LLR of -1 (an exact -0.5 stays at -1)
    // reaches -128, which must be written as -127.
    entry("to -128", -1, 1, 128, -127, 127, 1'b0, result_i, result_q);
    entry("to -128 by -1.5", -3, 3, 128, -126, 126, 1'b0, result_i, result_q);
    entry("to 128", 1, -1, 128, 127, -127, 1'b0, result_i, result_q);
    entry("to 127 by rounding", 1, -1, 128, 126, -126, 1'b0, result_i, result_q);
    entry("to -127 by rounding", -3, 3, 128, -125, 125, 1'b0, result_i, result_q);
    entry("stay 127", 0, 0, 200, 127, -127, 1'b0, result_i, result_q);
    report("limits");

    // Carries of the rounding through every bit of the sum, up from 2^k - 1
    // and from -(2^k) - 1
    begin
      half_t in_phase;
      half_t quadrature;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        in_phase = make_half(8, 16, 0, 1'b1);
        quadrature = make_half(8, 16, 0, 1'b1);
        in_phase.sum = 16'((1 << bit_index) - 1);
        quadrature.sum = 16'(-(1 << bit_index) - 1);
        check($sformatf("carry %0d", bit_index), in_phase, quadrature, 16, result_i, result_q);
      end
    end
    report("carry chains");

    // Random entries in the combiner's range, chained as repetitions
    posterior_i = 0;
    posterior_q = 0;
    for (int index = 0; index < RANDOM_CASES; index++) begin
      bit first;
      first = $urandom_range(7) == 0;
      entry($sformatf("random entry %0d", index), $urandom_range(1024) - 512, $urandom_range(1024) - 512,
            $urandom_range(255), posterior_i, posterior_q, first, posterior_i, posterior_q);
    end
    report("random entries");

    // Random raw inputs over the full width of every port
    for (int index = 0; index < RANDOM_CASES; index++) begin
      half_t in_phase;
      half_t quadrature;
      in_phase = make_half(0, 0, 0, 1'b1);
      quadrature = make_half(0, 0, 0, 1'b1);
      {in_phase.sum, in_phase.low, in_phase.high, in_phase.comb, in_phase.llr_sign} = {$urandom, $urandom};
      {quadrature.sum, quadrature.low, quadrature.high, quadrature.comb, quadrature.llr_sign} = {$urandom, $urandom};
      check($sformatf("random raw %0d", index), in_phase, quadrature, $urandom_range(15), result_i, result_q);
    end
    report("random raw inputs");

    if (mismatches != 0) begin
      $error("llr_patch_tb: FAIL, %0d mismatches in %0d cases", mismatches, cases);
    end else begin
      $display("llr_patch_tb: %0d cases, no mismatch", cases);
      $display("LLR PATCH PASS");
    end
    $finish;
  end

endmodule
