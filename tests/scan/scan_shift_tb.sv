// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  PATTERN   = 64;
  localparam real PERIOD_NS = 40.0;

  // Shift clock
  // Both clock ports carry the same waveform. Inputs change at the falling
  // edge and scan_out is sampled a quarter period before the rising edge.
  logic clk    = 1'b0;
  logic strobe = 1'b0;
  int   edge_count = 0;

  initial begin
    forever begin
      #(PERIOD_NS * 0.25) strobe = 1'b1;
      #(PERIOD_NS * 0.25) begin
        strobe = 1'b0;
        clk    = 1'b1;
        edge_count++;
      end
      #(PERIOD_NS * 0.5) clk = 1'b0;
    end
  end

  // Device under test, in shift mode with the resets held inactive
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire  [31:0] m_axis_tdata;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_bresp;
  wire  [1:0]  s_axil_rresp;
  wire         s_axis_tready, m_axis_tvalid, m_axis_tlast;
  wire         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;

  dewberry dut (
    .clk            (clk),
    .axil_clk       (clk),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Stimulus
  // Each chain is first flushed with zeros for the longest chain's length, so
  // every later output is known. Then a marker, the chain's number and
  // alternating bits go in, and zeros again until the pattern is out.
  int length  [CHAINS];
  int flush   = 0;
  int longest = 0;

  function automatic logic stimulus(input int chain, input int step);
    int offset;
    offset = step - flush;
    if (offset < 0 || offset >= PATTERN) return 1'b0;
    if (offset < 4) return 4'b1011 >> offset;
    if (offset < 7) return chain[offset - 4];
    if (offset == 7) return 1'b0;
    return offset[0];
  endfunction

  // Checks
  int errors = 0;
  int checked [CHAINS];
  int arrival [CHAINS];

  task automatic miss(input string message);
    errors++;
    $error("%s", message);
    if (errors >= 40) begin
      $display("SCAN SHIFT FAIL (%0d misses, stopped)", errors);
      $finish;
    end
  endtask

  initial begin
    string key;

    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("chain_length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain]) || length[chain] <= 0) begin
        $error("no length for chain %0d (+chain_length%0d)", chain, chain);
        $display("SCAN SHIFT FAIL (chain lengths missing)");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      checked[chain] = 0;
      arrival[chain] = -1;
    end
    flush = longest;
    $display("shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, flush + PATTERN + longest);

    // Shift and compare
    // Before rising edge number step, the last flop of a chain of length L
    // holds the bit that went in at step - L.
    for (int step = 0; step < flush + PATTERN + longest; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, step);
      @(posedge strobe);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < length[chain]) continue;
        if (scan_out[chain] !== stimulus(chain, step - length[chain]))
          miss($sformatf("chain %0d, shift %0d: scan_out %b, expected %b", chain, step, scan_out[chain],
                         stimulus(chain, step - length[chain])));
        if (arrival[chain] < 0 && scan_out[chain] === 1'b1) arrival[chain] = step;
        checked[chain]++;
      end
      if (step % 512 == 511) $display("shift: %0d cycles, %0d misses", step + 1, errors);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops listed, marker out after %0d shifts, %0d bits compared", chain, length[chain],
               arrival[chain] - flush, checked[chain]);
      if (arrival[chain] - flush != length[chain])
        miss($sformatf("chain %0d: marker after %0d shifts, the list gives %0d flops", chain, arrival[chain] - flush,
                       length[chain]));
    end
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL (%0d misses)", errors);
    $finish;
  end

endmodule
