// Dewberry-MRC testbench

`timescale 1ns / 1ps

module dewberry_tb;

  localparam int MAX_BEATS  = 8192;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_WORDS  = 8192;
  localparam int MAX_FRAMES = 256;
  localparam int PASS_LIMIT = 1088;

  localparam logic [7:0] PASS_COUNT     = 8'h00;
  localparam logic [7:0] SEG_LEN_LOG2   = 8'h04;
  localparam logic [7:0] REPEAT_LOG2    = 8'h08;
  localparam logic [7:0] NOISE_SCALE    = 8'h0C;
  localparam logic [7:0] BEAM_THRESHOLD = 8'h10;
  localparam logic [7:0] BLOCK_COUNT    = 8'h14;
  localparam logic [7:0] DROP_COUNT     = 8'h18;
  localparam logic [7:0] STATUS         = 8'h1C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int TOGETHER = 0;
  localparam int AW_FIRST = 1;
  localparam int W_FIRST  = 2;

  // {NOISE_SCALE, REPEAT_LOG2, SEG_LEN_LOG2, PASS_COUNT}
  localparam logic [19:0] RESET_CONFIG = {8'd16, 4'd4, 4'd4, 4'd3};

  // Clocks and resets

  real    period_ns  = 7.25;
  logic   clk        = 1'b0;
  logic   axil_clk   = 1'b0;
  logic   strobe     = 1'b0;
  longint cycle      = 0;
  logic   rst_n      = 1'b1;
  logic   axil_rst_n = 1'b1;

  // Every input changes at a falling clk edge, and every output is sampled
  // at the strobe, a quarter of a period before the rising edge that the
  // sample stands for. axil_clk toggles at each rising clk edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.375) strobe = 1'b1;
      #(period_ns * 0.125) begin
        strobe   = 1'b0;
        clk      = 1'b1;
        axil_clk = ~axil_clk;
        cycle    = cycle + 1;
      end
      #(period_ns * 0.5) clk = 1'b0;
    end
  end

  // Device under test

  logic [127:0] s_axis_tdata   = '0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tlast   = 1'b0;
  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready  = 1'b0;
  logic [7:0]   s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 1'b1;
  logic [7:0]   s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 1'b1;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [7:0]   scan_in        = '0;
  wire  [7:0]   scan_out;

  dewberry dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state

  string  test_name = "workload";
  int     seed      = 1;
  int     errors    = 0;
  longint watchdog  = 400000;
  bit     finished  = 1'b0;
  int     max_errors = 20;

  // The simulator goes on with the calling process after $finish, so park it
  task automatic stop(input string verdict);
    if (!finished) begin
      finished = 1'b1;
      $display("%s", verdict);
      $finish;
    end
    forever @(negedge clk);
  endtask

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= max_errors) stop($sformatf("BENCH FAIL (%0d errors, stopped)", errors));
  endtask

  function automatic int unsigned shuffle(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned rng_in  = 32'h1234_5678;
  int unsigned rng_eg  = 32'h9abc_def1;

  // Case files

  logic [131:0] beat_mem   [0:MAX_BEATS-1];
  logic [31:0]  block_mem  [0:MAX_BLOCKS-1];
  logic [35:0]  expect_mem [0:MAX_WORDS-1];
  logic [31:0]  count_mem  [0:4];

  string case_name      = "";
  int    beat_total     = 0;
  int    block_total    = 0;
  int    word_total     = 0;
  int    drop_expected  = 0;
  int    block_expected = 0;
  int    block_end       [MAX_BLOCKS];
  int    processed       [MAX_BLOCKS];
  int    processed_total = 0;
  bit    good_end        [MAX_BEATS];

  function automatic logic [19:0] block_config(input int block);
    return block_mem[block][31:12];
  endfunction

  function automatic int config_words(input logic [19:0] config_value);
    return 256 >> config_value[11:8];
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    index;
    int    words;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 5; i++) count_mem[i] = '0;
    $readmemh({folder, "counts.hex"}, count_mem);
    beat_total     = count_mem[0];
    block_total    = count_mem[1];
    word_total     = count_mem[2];
    drop_expected  = count_mem[3];
    block_expected = count_mem[4];
    if (beat_total <= 0 || beat_total > MAX_BEATS || block_total <= 0 || block_total > MAX_BLOCKS
        || word_total > MAX_WORDS) begin
      fail($sformatf("case %s is missing or too large (beats %0d, blocks %0d, words %0d)",
                     name, beat_total, block_total, word_total));
      stop("BENCH FAIL");
    end
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "blocks.hex"}, block_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);

    // Derive block boundaries and the beats that end good blocks
    for (int i = 0; i < MAX_BEATS; i++) good_end[i] = 1'b0;
    index = 0;
    words = 0;
    processed_total = 0;
    for (int b = 0; b < block_total; b++) begin
      index += int'(block_mem[b][10:0]);
      block_end[b] = index;
      if (!block_mem[b][11]) begin
        processed[processed_total++] = b;
        good_end[index - 1] = 1'b1;
        words += config_words(block_config(b));
      end
    end
    if (index != beat_total) fail($sformatf("%s: blocks.hex covers %0d beats, beats.hex has %0d", name, index, beat_total));
    if (words != word_total) fail($sformatf("%s: the good blocks give %0d words, expect.hex has %0d", name, words, word_total));
    if (processed_total != block_expected) fail($sformatf("%s: %0d good blocks against BLOCK_COUNT %0d", name, processed_total, block_expected));
    $display("[%0d] case %s: %0d beats, %0d blocks (%0d good), %0d words", cycle, name, beat_total, block_total,
             processed_total, word_total);
  endtask

  // Ingress driver

  bit     in_run       = 1'b0;
  bit     in_junk      = 1'b0;
  bit     in_junk_last = 1'b0;
  bit     in_fire      = 1'b0;
  bit     in_holding   = 1'b0;
  int     in_next      = 0;
  int     in_limit     = 0;
  int     in_gap       = 0;
  longint in_first_cycle = 0;
  longint in_last_cycle  = 0;

  always @(negedge clk) begin : ingress
    if (in_fire) begin
      in_next++;
      in_fire    = 1'b0;
      in_holding = 1'b0;
    end
    if (!in_run) begin
      s_axis_tvalid = 1'b0;
      in_holding    = 1'b0;
    end else if (!in_holding && in_next < in_limit) begin
      rng_in = shuffle(rng_in);
      if (in_gap == 0 || rng_in % 100 >= in_gap) begin
        if (in_junk) begin
          for (int i = 0; i < 4; i++) begin
            rng_in = shuffle(rng_in);
            s_axis_tdata[32*i +: 32] = rng_in;
          end
          s_axis_tlast = (in_next % 512 == 511) || (in_junk_last && in_next == in_limit - 1);
        end else begin
          s_axis_tdata = beat_mem[in_next][127:0];
          s_axis_tlast = beat_mem[in_next][128];
        end
        s_axis_tvalid = 1'b1;
        in_holding    = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end else if (!in_holding) begin
      s_axis_tvalid = 1'b0;
    end
  end

  // Egress driver

  bit eg_stall = 1'b0;
  int eg_ready = 100;

  always @(negedge clk) begin : egress
    if (eg_stall) begin
      m_axis_tready = 1'b0;
    end else if (eg_ready >= 100) begin
      m_axis_tready = 1'b1;
    end else begin
      rng_eg = shuffle(rng_eg);
      m_axis_tready = rng_eg % 100 < eg_ready;
    end
  end

  // Egress checker

  bit          check_on         = 1'b0;
  bit          egress_forbidden = 1'b0;
  int          exp_next         = 0;
  int          words_seen       = 0;
  int          frame_count      = 0;
  int          frame_words      = 0;
  longint      frame_first [MAX_FRAMES];
  longint      frame_last  [MAX_FRAMES];
  logic [32:0] captured    [0:1023];
  int          captured_count   = 0;

  task automatic take_word();
    logic [32:0] word;
    word = {m_axis_tlast, m_axis_tdata};
    if (frame_words == 0 && frame_count < MAX_FRAMES) frame_first[frame_count] = cycle;
    frame_words++;
    words_seen++;
    if (captured_count < 1024) captured[captured_count++] = word;
    if (check_on) begin
      if (exp_next >= word_total) begin
        fail($sformatf("%s: extra egress word %09h after all %0d expected words", case_name, word, word_total));
      end else if (word !== expect_mem[exp_next][32:0]) begin
        fail($sformatf("%s: egress word %0d (frame %0d word %0d) is tlast %b data %08h, expected tlast %b data %08h",
                       case_name, exp_next, frame_count + 1, frame_words, word[32], word[31:0],
                       expect_mem[exp_next][32], expect_mem[exp_next][31:0]));
      end
      exp_next++;
    end
    if (word[32]) begin
      if (frame_count < MAX_FRAMES) frame_last[frame_count] = cycle;
      $display("[%0d] frame %0d ends after %0d words", cycle, frame_count + 1, frame_words);
      frame_count++;
      frame_words = 0;
    end
  endtask

  // AXI4-Lite bookkeeping

  bit     axil_lock       = 1'b0;
  bit     axil_ready_held = 1'b1;
  int     b_pending       = 0;
  int     r_pending       = 0;
  int     b_handshakes    = 0;
  int     r_handshakes    = 0;
  int     writes_done     = 0;
  int     reads_done      = 0;
  int     address_wait    = 0;

  // Monitors

  bit          core_armed       = 1'b0;
  bit          axil_armed       = 1'b0;
  bit          core_reset_seen  = 1'b0;
  bit          axil_reset_seen  = 1'b0;
  int          core_quiet       = 0;
  int          axil_quiet       = 0;
  bit          eg_waiting       = 1'b0;
  logic [32:0] eg_waiting_word  = '0;
  bit          b_waiting        = 1'b0;
  logic [1:0]  b_waiting_resp   = '0;
  bit          r_waiting        = 1'b0;
  logic [33:0] r_waiting_word   = '0;
  bit          aw_open          = 1'b0;
  bit          w_open           = 1'b0;
  bit          ar_open          = 1'b0;

  always @(posedge strobe) begin : monitor
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: %s did not finish within %0d cycles", test_name, watchdog));
      stop("BENCH FAIL");
    end

    // Scan outputs in functional mode
    if ((core_armed || axil_armed) && scan_out !== 8'h00) fail($sformatf("scan_out is %02h in functional mode", scan_out));

    if (core_armed) begin
      // Core domain in reset and up to the third edge after the port rises,
      // where the synchronizer has released and the ready registers rise
      if (!rst_n) core_quiet = 3;
      if (!rst_n || core_quiet > 0) begin
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
          fail($sformatf("core domain in reset: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
        if (rst_n) core_quiet--;
      end

      // Ingress handshake
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        in_fire = 1'b1;
        if (in_next == 0) in_first_cycle = cycle;
        if (s_axis_tlast) in_last_cycle = cycle;
        if (!in_junk && in_next < MAX_BEATS && good_end[in_next]) egress_forbidden = 1'b0;
      end

      // Egress handshake and hold rule
      if (egress_forbidden && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid rose after a core reset before a new block was complete");
      if (m_axis_tvalid === 1'b1 && m_axis_tready) take_word();
      if (eg_waiting && !core_reset_seen && {m_axis_tvalid, m_axis_tlast, m_axis_tdata} !== {1'b1, eg_waiting_word})
        fail($sformatf("egress word %09h changed or vanished before it moved", eg_waiting_word));
      eg_waiting      = m_axis_tvalid === 1'b1 && !m_axis_tready;
      eg_waiting_word = {m_axis_tlast, m_axis_tdata};
      core_reset_seen = 1'b0;
    end

    // AXI4-Lite, before each rising axil_clk edge
    if (axil_armed && axil_clk == 1'b0) begin
      if (!axil_rst_n) axil_quiet = 3;
      if (!axil_rst_n || axil_quiet > 0) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
          fail($sformatf("AXI4-Lite in reset: awready %b wready %b arready %b bvalid %b rvalid %b", s_axil_awready,
                         s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        if (axil_rst_n) axil_quiet--;
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        b_handshakes++;
        if (b_pending == 0) fail("write response with no write outstanding");
        else b_pending--;
        aw_open = 1'b0;
        w_open  = 1'b0;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        r_handshakes++;
        if (r_pending == 0) fail("read response with no read outstanding");
        else r_pending--;
        ar_open = 1'b0;
      end

      // One write and one read at a time: no address or data is taken
      // before the response of the transfer that it would follow
      if (!axil_rst_n) {aw_open, w_open, ar_open} = '0;
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        if (aw_open) fail("write address taken before the previous write was answered");
        aw_open = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        if (w_open) fail("write data taken before the previous write was answered");
        w_open = 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        if (ar_open) fail("read address taken before the previous read was answered");
        ar_open = 1'b1;
      end
      if (b_waiting && !axil_reset_seen && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_waiting_resp))
        fail("write response changed or vanished before bready");
      if (r_waiting && !axil_reset_seen && {s_axil_rvalid, s_axil_rresp, s_axil_rdata} !== {1'b1, r_waiting_word})
        fail("read response changed or vanished before rready");
      b_waiting       = s_axil_bvalid === 1'b1 && !s_axil_bready;
      b_waiting_resp  = s_axil_bresp;
      r_waiting       = s_axil_rvalid === 1'b1 && !s_axil_rready;
      r_waiting_word  = {s_axil_rresp, s_axil_rdata};
      axil_reset_seen = 1'b0;
    end
  end

  // Judge a domain from the first clock edge inside its first reset. A
  // random start state can hold the synchronized reset low from time 0, and
  // then the asynchronous clear sees no edge until the clock runs.
  always @(posedge clk) if (!rst_n) core_armed = 1'b1;
  always @(posedge axil_clk) if (!axil_rst_n) axil_armed = 1'b1;

  // Handshake outputs clear as soon as a later reset asserts
  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    if (core_armed) begin
      #(period_ns * 0.02);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("core reset asserted: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    end
  end

  always @(negedge axil_rst_n) begin
    axil_reset_seen = 1'b1;
    if (axil_armed) begin
      #(period_ns * 0.02);
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail("AXI4-Lite reset asserted: a ready or valid output stayed high");
    end
  end

  // AXI4-Lite master

  task automatic axil_drive_point();
    do @(negedge clk); while (axil_clk !== 1'b1);
  endtask

  task automatic axil_sample_point();
    do @(posedge strobe); while (axil_clk !== 1'b0);
  endtask

  // Wait out a reset and its synchronizer, so that no transfer starts inside them
  task automatic axil_acquire();
    while (axil_lock || !axil_rst_n || axil_quiet > 0) @(negedge clk);
    axil_lock = 1'b1;
  endtask

  task automatic axil_release();
    axil_lock = 1'b0;
  endtask

  task automatic write_raw(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                           input int order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit done;
    bit response_seen;
    int delay;
    int steps;
    axil_drive_point();
    b_pending++;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe_bits;
    s_axil_awvalid = order != W_FIRST;
    s_axil_wvalid  = order != AW_FIRST;
    address_done   = 1'b0;
    data_done      = 1'b0;
    done           = 1'b0;
    delay          = 2;
    steps          = 0;
    response       = 2'bxx;
    while (!done) begin
      axil_sample_point();
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        if (!(address_done && data_done)) fail($sformatf("write to %02h answered before its address and data", address));
        response = s_axil_bresp;
        done     = 1'b1;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1'b1;
      response_seen = s_axil_bvalid === 1'b1;
      axil_drive_point();

      // Drive other values on a channel once it has moved, as a master may
      if (address_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = ~address;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata  = ~data;
        s_axil_wstrb  = ~strobe_bits;
      end

      // Hold back the second channel until the first is taken or two cycles pass
      if (delay > 0) delay--;
      if (order == AW_FIRST && !data_done && (address_done || delay == 0)) s_axil_wvalid = 1'b1;
      if (order == W_FIRST && !address_done && (data_done || delay == 0)) s_axil_awvalid = 1'b1;
      if (!axil_ready_held) s_axil_bready = response_seen && !done;
      if (++steps > 64) begin
        fail($sformatf("write to %02h got no response", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        b_pending      = 0;
        return;
      end
    end
    if (!axil_ready_held) s_axil_bready = 1'b0;
    writes_done++;
  endtask

  task automatic read_raw(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit done;
    bit response_seen;
    int steps;
    axil_drive_point();
    r_pending++;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    address_done   = 1'b0;
    done           = 1'b0;
    steps          = 0;
    address_wait   = 0;
    data           = 'x;
    response       = 2'bxx;
    while (!done) begin
      axil_sample_point();
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        if (!address_done) fail($sformatf("read of %02h answered before its address was taken", address));
        data     = s_axil_rdata;
        response = s_axil_rresp;
        done     = 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) address_done = 1'b1;
      if (!address_done) address_wait++;
      response_seen = s_axil_rvalid === 1'b1;
      axil_drive_point();
      if (address_done) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr  = ~address;
      end
      if (!axil_ready_held) s_axil_rready = response_seen && !done;
      if (++steps > 64) begin
        fail($sformatf("read of %02h got no response", address));
        s_axil_arvalid = 1'b0;
        r_pending      = 0;
        return;
      end
    end
    if (!axil_ready_held) s_axil_rready = 1'b0;
    reads_done++;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                            input int order, output logic [1:0] response);
    axil_acquire();
    write_raw(address, data, strobe_bits, order, response);
    axil_release();
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_acquire();
    read_raw(address, data, response);
    axil_release();
  endtask

  task automatic check_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                             input int order, input logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, strobe_bits, order, response);
    if (response !== expected)
      fail($sformatf("write %08h to %02h with wstrb %b: response %b, expected %b", data, address, strobe_bits,
                     response, expected));
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected_data,
                            input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    if (response !== expected || data !== expected_data)
      fail($sformatf("read of %02h: %08h response %b, expected %08h response %b", address, data, response,
                     expected_data, expected));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %02h: response %b", address, response));
  endtask

  task automatic check_reset_values();
    check_read(PASS_COUNT, 32'd3, OKAY);
    check_read(SEG_LEN_LOG2, 32'd4, OKAY);
    check_read(REPEAT_LOG2, 32'd4, OKAY);
    check_read(NOISE_SCALE, 32'd16, OKAY);
    check_read(BEAM_THRESHOLD, 32'd0, OKAY);
  endtask

  // Configuration

  logic [19:0] shadow_config = RESET_CONFIG;

  task automatic write_config(input logic [19:0] config_value);
    check_write(PASS_COUNT, {28'd0, config_value[3:0]}, 4'hF, TOGETHER, OKAY);
    check_write(SEG_LEN_LOG2, {28'd0, config_value[7:4]}, 4'hF, TOGETHER, OKAY);
    check_write(REPEAT_LOG2, {28'd0, config_value[11:8]}, 4'hF, TOGETHER, OKAY);
    check_write(NOISE_SCALE, {24'd0, config_value[19:12]}, 4'hF, TOGETHER, OKAY);
    shadow_config = config_value;
  endtask

  // Poll until BLOCK_COUNT shows that the block after `count` earlier
  // blocks has started. STATUS bit 0 is polled as well, because a block
  // that waits in IDLE for a drain has not copied its configuration yet.
  task automatic wait_block_started(input int count);
    logic [31:0] value;
    forever begin
      read_register(BLOCK_COUNT, value);
      if (value[15:0] == count[15:0]) begin
        read_register(STATUS, value);
        if (value[0]) return;
      end else if (value[15:0] != 16'(count - 1)) begin
        fail($sformatf("BLOCK_COUNT %0d while waiting for block %0d to start", value[15:0], count + 1));
        return;
      end
      repeat (12) @(negedge clk);
    end
  endtask

  // Resets

  task automatic note_core_reset();
    in_run           = 1'b0;
    egress_forbidden = 1'b1;
    frame_words      = 0;
  endtask

  task automatic note_axil_reset();
    b_pending      = 0;
    r_pending      = 0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    aw_open        = 1'b0;
    w_open         = 1'b0;
    ar_open        = 1'b0;
    shadow_config  = RESET_CONFIG;
  endtask

  // Lengths count rising edges of each reset's own clock. The first reset
  // of a run falls before any clock edge, later ones at a falling clk edge
  // in the high phase of axil_clk.
  task automatic reset_both(input int core_cycles, input int axil_cycles);
    if (cycle > 0) axil_drive_point();
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    note_core_reset();
    note_axil_reset();
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (axil_cycles) @(posedge axil_clk);
        @(negedge clk);
        axil_rst_n = 1'b1;
      end
    join
  endtask

  task automatic core_reset_alone(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    note_core_reset();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Cut a transfer with an AXI4-Lite reset of minimum length, then read
  // PASS_COUNT in the first cycle after the synchronizer releases.
  task automatic axil_cut(input bit cut_read);
    logic [31:0] value;
    logic [1:0]  response;
    int          writes_before;
    int          reads_before;
    axil_acquire();
    writes_before = b_handshakes;
    reads_before  = r_handshakes;
    axil_drive_point();
    if (cut_read) begin
      r_pending++;
      s_axil_araddr  = NOISE_SCALE;
      s_axil_arvalid = 1'b1;
    end else begin
      b_pending++;
      s_axil_awaddr  = BEAM_THRESHOLD;
      s_axil_wdata   = 32'h0000_005A;
      s_axil_wstrb   = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
    end
    axil_sample_point();
    axil_drive_point();
    axil_rst_n = 1'b0;
    note_axil_reset();
    writes_done += b_handshakes - writes_before;
    reads_done  += r_handshakes - reads_before;
    $display("[%0d] AXI4-Lite reset cuts a %s", cycle, cut_read ? "read" : "write");
    repeat (8) @(negedge clk);
    axil_rst_n = 1'b1;
    axil_drive_point();
    read_raw(PASS_COUNT, value, response);
    if (response !== OKAY || value !== 32'd3)
      fail($sformatf("first read after the AXI4-Lite reset: %08h response %b", value, response));
    $display("[%0d] first access after the AXI4-Lite reset taken after %0d cycles of waiting", cycle, address_wait);
    axil_release();
    check_reset_values();
  endtask

  // Case playback

  bit config_busy  = 1'b0;
  int block_base   = 0;
  int cut_write_at = -1;
  int cut_read_at  = -1;

  task automatic follow_configs();
    logic [19:0] next_config;
    logic [31:0] value;
    bit          cut;
    if (block_config(processed[0]) != shadow_config) write_config(block_config(processed[0]));
    for (int j = 1; j < processed_total; j++) begin
      next_config = block_config(processed[j]);
      cut         = j - 1 == cut_write_at || j - 1 == cut_read_at;
      if (next_config == shadow_config && !cut) continue;
      wait (in_next >= block_end[processed[j - 1]]);
      wait_block_started(block_base + j - 1);

      // AXI4-Lite reset while this block is processed
      if (cut) begin
        axil_cut(j - 1 == cut_read_at);
        read_register(BLOCK_COUNT, value);
        if (value !== 32'(block_base + j - 1))
          fail($sformatf("BLOCK_COUNT %0d after the AXI4-Lite reset, expected %0d", value, block_base + j - 1));
        read_register(STATUS, value);
        if (!value[0]) fail("STATUS shows no block in process after the AXI4-Lite reset");
      end
      write_config(next_config);
    end
    config_busy = 1'b0;
  endtask

  // Call at a rising clk edge. The first beat goes out at the next falling edge.
  task automatic start_stream(input int gap, input int base, input bit follow);
    exp_next       = 0;
    check_on       = 1'b1;
    frame_count    = 0;
    frame_words    = 0;
    captured_count = 0;
    block_base     = base;
    in_junk        = 1'b0;
    in_next        = 0;
    in_limit       = beat_total;
    in_gap         = gap;
    in_fire        = 1'b0;
    in_run         = 1'b1;
    config_busy    = follow;
    if (follow) begin
      fork
        follow_configs();
      join_none
    end
  endtask

  task automatic begin_case(input int gap, input int base);
    if (block_config(processed[0]) != shadow_config) write_config(block_config(processed[0]));
    @(posedge clk);
    start_stream(gap, base, 1'b1);
  endtask

  task automatic start_junk(input int beats, input bit last);
    @(posedge clk);
    check_on     = 1'b0;
    in_junk      = 1'b1;
    in_junk_last = last;
    in_next      = 0;
    in_limit     = beats;
    in_gap       = 0;
    in_fire      = 1'b0;
    in_run       = 1'b1;
  endtask

  // Restart the ingress for the fourth clock edge after the core reset, the
  // first that can carry a transfer
  task automatic restart_first_cycle(input bit junk, input int junk_beats);
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    if (junk) begin
      check_on     = 1'b0;
      in_junk      = 1'b1;
      in_junk_last = 1'b1;
      in_next      = 0;
      in_limit     = junk_beats;
      in_gap       = 0;
      in_fire      = 1'b0;
      in_run       = 1'b1;
    end else begin
      start_stream(0, 0, 1'b1);
    end
    @(posedge strobe);
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      $display("[%0d] first beat taken at the first edge that can carry it after the core reset", cycle);
    end else begin
      int late;
      late = 0;
      while (!(s_axis_tvalid && s_axis_tready === 1'b1) && late < 100) begin
        @(posedge strobe);
        late++;
      end
      fail($sformatf("first beat after the core reset taken %0d cycles after the first edge that can carry it", late));
    end
  endtask

  task automatic finish_case(input int extra_drops);
    logic [31:0] value;
    wait (exp_next >= word_total && !config_busy);
    repeat (300) @(posedge clk);
    if (in_next != beat_total) fail($sformatf("%s: %0d of %0d beats taken", case_name, in_next, beat_total));
    read_register(BLOCK_COUNT, value);
    if (value !== 32'(block_base + block_expected))
      fail($sformatf("%s: BLOCK_COUNT %0d, expected %0d", case_name, value, block_base + block_expected));
    read_register(DROP_COUNT, value);
    if (value !== 32'(drop_expected + extra_drops))
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d", case_name, value, drop_expected + extra_drops));
    $display("[%0d] %s: %0d words in %0d frames and both counters checked", cycle, case_name, exp_next, frame_count);
  endtask

  task automatic stall_at_frame(input int frame, input int cycles);
    wait (frame_count > frame || (frame_count == frame && frame_words > 0));
    @(posedge clk);
    eg_stall = 1'b1;
    $display("[%0d] decoder stalls for %0d cycles", cycle, cycles);
    repeat (cycles) @(posedge clk);
    eg_stall = 1'b0;
  endtask

  // Measure the start-to-start block interval from frame `first` on
  task automatic check_interval(input int first, input int expected, output int interval);
    interval = 0;
    if (frame_count < first + 2) begin
      fail($sformatf("%s: %0d frames are too few to measure the block interval", case_name, frame_count));
      return;
    end
    interval = int'(frame_first[first + 1] - frame_first[first]);
    for (int k = first + 1; k + 1 < frame_count; k++) begin
      if (frame_first[k + 1] - frame_first[k] != longint'(interval))
        fail($sformatf("%s: block interval %0d to %0d is %0d cycles, %0d before", case_name, k + 1, k + 2,
                       frame_first[k + 1] - frame_first[k], interval));
    end
    if (interval != expected)
      fail($sformatf("%s: block interval %0d cycles, expected %0d", case_name, interval, expected));
    $display("[%0d] %s: block interval %0d cycles", cycle, case_name, interval);
  endtask

  // Runs

  task automatic run_workload();
    logic [19:0] config_value;
    int          segments;
    int          interval;
    int          pass_cycles;
    watchdog = 60000;
    load_case("workload");
    reset_both(8, 4);
    begin_case(0, 0);

    // Check the ingress wait with both banks full
    wait (in_next == 1024 && s_axis_tvalid);
    repeat (64) @(posedge clk);
    begin
      logic [31:0] value;
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high while both banks hold blocks");
      read_register(STATUS, value);
      if (value[2:0] !== 3'b111) fail($sformatf("STATUS %04b while both banks hold blocks", value[3:0]));
    end

    finish_case(0);
    config_value = block_config(processed[0]);
    segments     = 256 >> config_value[7:4];
    check_interval(1, int'(config_value[3:0]) * (1024 + 4 * segments), interval);
    pass_cycles = (interval + int'(config_value[3:0]) - 1) / int'(config_value[3:0]);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    if (pass_cycles > PASS_LIMIT) fail($sformatf("pass_cycles %0d exceeds %0d", pass_cycles, PASS_LIMIT));
  endtask

  task automatic run_configs();
    watchdog = 120000;
    load_case("configs");
    reset_both(8, 4);
    eg_ready = 70;
    begin_case(30, 0);
    fork
      stall_at_frame(2, 1500);
    join_none
    finish_case(0);
  endtask

  task automatic run_seg256();
    logic [19:0] config_value;
    int          interval;
    watchdog = 30000;
    load_case("seg256");
    reset_both(8, 4);
    begin_case(0, 0);
    finish_case(0);
    config_value = block_config(processed[0]);
    if (config_value[7:4] != 4'd8) fail("seg256 does not use one segment per pass");
    check_interval(0, int'(config_value[3:0]) * 1048, interval);
  endtask

  task automatic run_powers();
    watchdog = 30000;
    load_case("powers");
    reset_both(8, 4);
    begin_case(0, 0);
    finish_case(0);
  endtask

  task automatic run_framing();
    watchdog = 80000;
    load_case("framing");
    reset_both(8, 4);
    begin_case(0, 0);
    finish_case(0);
  endtask

  task automatic run_stall();
    longint first_gap;
    longint second_gap;
    watchdog = 80000;
    load_case("workload");
    reset_both(8, 4);
    begin_case(20, 0);
    fork
      begin
        stall_at_frame(2, 1500);
        stall_at_frame(5, 2600);
      end
    join_none
    finish_case(0);

    // A held pass starts when the drain ends, so the gap is the same for both stalls
    first_gap  = frame_first[3] - frame_last[2];
    second_gap = frame_first[6] - frame_last[5];
    $display("[%0d] last word to next frame: %0d and %0d cycles", cycle, first_gap, second_gap);
    if (first_gap != second_gap) fail("the held pass does not start at a fixed delay after the drain ends");
    if (frame_first[3] - frame_first[2] <= 3 * PASS_LIMIT || frame_first[6] - frame_first[5] <= 3 * PASS_LIMIT)
      fail("no pass waited for the stalled drain");
  endtask

  task automatic run_idle();
    logic [31:0] value;
    logic [19:0] first_config;
    int          seen;
    watchdog = 30000;
    load_case("short");
    reset_both(8, 4);
    repeat (80) @(posedge clk);
    check_read(STATUS, 32'd0, OKAY);
    first_config = block_config(processed[0]);
    write_config(first_config);

    // Send the first block slowly
    eg_stall = 1'b1;
    @(posedge clk);
    start_stream(75, 0, 1'b0);
    in_limit = block_end[processed[0]];
    for (int i = 0; i < 4; i++) begin
      repeat (300) @(posedge clk);
      read_register(STATUS, value);
      if (value[0] || value[3]) fail($sformatf("STATUS %04b while the first bank fills", value[3:0]));
      check_read(BLOCK_COUNT, 32'd0, OKAY);
    end
    wait (in_next >= in_limit);
    do read_register(STATUS, value); while (!value[0]);
    $display("[%0d] block 1 started", cycle);
    if (value[2:1] == 2'b00) fail($sformatf("STATUS %04b: no bank holds the block in process", value[3:0]));

    // Rewrite NOISE_SCALE during the block
    check_write(NOISE_SCALE, {24'd0, first_config[19:12] ^ 8'h55}, 4'hF, TOGETHER, OKAY);
    shadow_config[19:12] = first_config[19:12] ^ 8'h55;

    // Hold the drain and check IDLE
    do read_register(STATUS, value); while (!value[3]);
    $display("[%0d] drain waits for the decoder", cycle);
    check_read(BLOCK_COUNT, 32'd1, OKAY);
    read_register(STATUS, value);
    if (value[2:0] !== 3'b000) fail($sformatf("STATUS %04b after the only block ended", value[3:0]));
    @(posedge clk);
    eg_stall = 1'b0;
    wait (frame_count == 1);
    repeat (20) @(posedge clk);
    check_read(STATUS, 32'd0, OKAY);
    seen = words_seen;
    repeat (300) @(posedge clk);
    if (words_seen != seen) fail("egress words while idle");
    check_read(STATUS, 32'd0, OKAY);

    // Send the second block
    write_config(block_config(processed[1]));
    @(posedge clk);
    in_gap   = 0;
    in_limit = beat_total;
    finish_case(0);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0]  response;
    int          responses;
    bit          met;
    int          meetings;
    watchdog = 30000;
    reset_both(8, 4);
    repeat (80) @(posedge clk);

    $display("[%0d] reset values", cycle);
    check_reset_values();
    check_read(BLOCK_COUNT, 32'd0, OKAY);
    check_read(DROP_COUNT, 32'd0, OKAY);
    check_read(STATUS, 32'd0, OKAY);

    $display("[%0d] field limits and illegal values", cycle);
    check_write(PASS_COUNT, 32'd1, 4'hF, TOGETHER, OKAY);
    check_read(PASS_COUNT, 32'd1, OKAY);
    check_write(PASS_COUNT, 32'd0, 4'hF, TOGETHER, SLVERR);
    check_write(PASS_COUNT, 32'd5, 4'hF, TOGETHER, SLVERR);
    check_write(PASS_COUNT, 32'd7, 4'hF, TOGETHER, SLVERR);
    check_read(PASS_COUNT, 32'd1, OKAY);
    check_write(PASS_COUNT, 32'd4, 4'hF, TOGETHER, OKAY);
    check_read(PASS_COUNT, 32'd4, OKAY);
    check_write(PASS_COUNT, 32'h0000_0009, 4'hF, TOGETHER, SLVERR);
    check_write(PASS_COUNT, 32'h8000_0002, 4'hF, TOGETHER, SLVERR);
    check_read(PASS_COUNT, 32'd4, OKAY);

    check_write(SEG_LEN_LOG2, 32'd4, 4'hF, TOGETHER, OKAY);
    check_read(SEG_LEN_LOG2, 32'd4, OKAY);
    check_write(SEG_LEN_LOG2, 32'd3, 4'hF, TOGETHER, SLVERR);
    check_write(SEG_LEN_LOG2, 32'd0, 4'hF, TOGETHER, SLVERR);
    check_read(SEG_LEN_LOG2, 32'd4, OKAY);
    check_write(SEG_LEN_LOG2, 32'd8, 4'hF, TOGETHER, OKAY);
    check_read(SEG_LEN_LOG2, 32'd8, OKAY);
    check_write(SEG_LEN_LOG2, 32'd9, 4'hF, TOGETHER, SLVERR);
    check_write(SEG_LEN_LOG2, 32'd15, 4'hF, TOGETHER, SLVERR);
    check_write(SEG_LEN_LOG2, 32'h0000_0016, 4'hF, TOGETHER, SLVERR);
    check_read(SEG_LEN_LOG2, 32'd8, OKAY);

    check_write(REPEAT_LOG2, 32'd0, 4'hF, TOGETHER, OKAY);
    check_read(REPEAT_LOG2, 32'd0, OKAY);
    check_write(REPEAT_LOG2, 32'd9, 4'hF, TOGETHER, SLVERR);
    check_read(REPEAT_LOG2, 32'd0, OKAY);
    check_write(REPEAT_LOG2, 32'd8, 4'hF, TOGETHER, OKAY);
    check_read(REPEAT_LOG2, 32'd8, OKAY);
    check_write(REPEAT_LOG2, 32'd15, 4'hF, TOGETHER, SLVERR);
    check_write(REPEAT_LOG2, 32'h0000_0013, 4'hF, TOGETHER, SLVERR);
    check_write(REPEAT_LOG2, 32'h0100_0002, 4'hF, TOGETHER, SLVERR);
    check_read(REPEAT_LOG2, 32'd8, OKAY);

    check_write(NOISE_SCALE, 32'd0, 4'hF, TOGETHER, OKAY);
    check_read(NOISE_SCALE, 32'd0, OKAY);
    check_write(NOISE_SCALE, 32'h0000_0100, 4'hF, TOGETHER, SLVERR);
    check_read(NOISE_SCALE, 32'd0, OKAY);
    check_write(NOISE_SCALE, 32'd255, 4'hF, TOGETHER, OKAY);
    check_read(NOISE_SCALE, 32'd255, OKAY);
    check_write(NOISE_SCALE, 32'h8000_0010, 4'hF, TOGETHER, SLVERR);
    check_write(NOISE_SCALE, 32'h0000_01FF, 4'hF, TOGETHER, SLVERR);
    check_read(NOISE_SCALE, 32'd255, OKAY);

    $display("[%0d] reserved, read-only and unmapped offsets", cycle);
    check_write(BEAM_THRESHOLD, 32'h0000_00FF, 4'hF, TOGETHER, OKAY);
    check_read(BEAM_THRESHOLD, 32'd0, OKAY);
    check_write(BEAM_THRESHOLD, 32'hFFFF_FFFF, 4'hF, TOGETHER, OKAY);
    check_read(BEAM_THRESHOLD, 32'd0, OKAY);
    check_write(BLOCK_COUNT, 32'd5, 4'hF, TOGETHER, SLVERR);
    check_write(DROP_COUNT, 32'd5, 4'hF, TOGETHER, SLVERR);
    check_write(STATUS, 32'd1, 4'hF, TOGETHER, SLVERR);
    check_read(BLOCK_COUNT, 32'd0, OKAY);
    check_read(DROP_COUNT, 32'd0, OKAY);
    check_read(STATUS, 32'd0, OKAY);
    check_read(8'h20, 32'd0, SLVERR);
    check_read(8'h24, 32'd0, SLVERR);
    check_read(8'h80, 32'd0, SLVERR);
    check_read(8'hFC, 32'd0, SLVERR);
    check_write(8'h20, 32'd1, 4'hF, TOGETHER, SLVERR);
    check_write(8'hFC, 32'd1, 4'hF, TOGETHER, SLVERR);

    // Ignore address bits 1:0
    check_read(8'h03, 32'd4, OKAY);
    check_write(8'h06, 32'd6, 4'hF, TOGETHER, OKAY);
    check_read(SEG_LEN_LOG2, 32'd6, OKAY);
    check_read(8'h1E, 32'd0, OKAY);

    $display("[%0d] write strobes", cycle);
    check_write(NOISE_SCALE, 32'd7, 4'b0000, TOGETHER, SLVERR);
    check_write(NOISE_SCALE, 32'd7, 4'b0001, TOGETHER, SLVERR);
    check_write(NOISE_SCALE, 32'd7, 4'b0111, TOGETHER, SLVERR);
    check_write(NOISE_SCALE, 32'd7, 4'b1110, TOGETHER, SLVERR);
    check_write(NOISE_SCALE, 32'd7, 4'b1000, TOGETHER, SLVERR);
    check_read(NOISE_SCALE, 32'd255, OKAY);

    $display("[%0d] channel order", cycle);
    check_write(NOISE_SCALE, 32'd17, 4'hF, AW_FIRST, OKAY);
    check_read(NOISE_SCALE, 32'd17, OKAY);
    check_write(NOISE_SCALE, 32'd18, 4'hF, W_FIRST, OKAY);
    check_read(NOISE_SCALE, 32'd18, OKAY);
    check_write(NOISE_SCALE, 32'd19, 4'hF, TOGETHER, OKAY);
    check_read(NOISE_SCALE, 32'd19, OKAY);
    check_write(SEG_LEN_LOG2, 32'd3, 4'hF, AW_FIRST, SLVERR);
    check_write(SEG_LEN_LOG2, 32'd9, 4'hF, W_FIRST, SLVERR);
    check_read(SEG_LEN_LOG2, 32'd6, OKAY);

    $display("[%0d] late bready and rready", cycle);
    axil_ready_held = 1'b0;
    axil_drive_point();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    check_write(REPEAT_LOG2, 32'd3, 4'hF, AW_FIRST, OKAY);
    check_write(REPEAT_LOG2, 32'd12, 4'hF, TOGETHER, SLVERR);
    check_read(REPEAT_LOG2, 32'd3, OKAY);
    check_read(8'h44, 32'd0, SLVERR);
    axil_ready_held = 1'b1;
    axil_drive_point();
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;

    $display("[%0d] back-to-back transfers with bready and rready held", cycle);
    responses = b_handshakes;
    for (int i = 0; i < 12; i++) check_write(NOISE_SCALE, 32'(i * 21), 4'hF, i % 3, OKAY);
    if (b_handshakes - responses != 12) fail($sformatf("%0d write responses for 12 writes", b_handshakes - responses));
    responses = r_handshakes;
    for (int i = 0; i < 12; i++) check_read(NOISE_SCALE, 32'd231, OKAY);
    if (r_handshakes - responses != 12) fail($sformatf("%0d read responses for 12 reads", r_handshakes - responses));

    $display("[%0d] read and write of one register in the same cycle", cycle);
    check_write(PASS_COUNT, 32'd2, 4'hF, TOGETHER, OKAY);
    same_cycle_read_write(PASS_COUNT, 32'd4, 32'd2, met);
    meetings = int'(met);
    if (met) check_read(PASS_COUNT, 32'd4, OKAY);
    same_cycle_read_write(NOISE_SCALE, 32'd99, 32'd231, met);
    meetings += int'(met);
    if (met) check_read(NOISE_SCALE, 32'd99, OKAY);
    same_cycle_read_write(SEG_LEN_LOG2, 32'd5, 32'd6, met);
    meetings += int'(met);
    if (met) check_read(SEG_LEN_LOG2, 32'd5, OKAY);
    if (meetings == 0) fail("AW and AR were never taken in one cycle, so the read-before-write rule went untested");

    // The slave's ready outputs toggle while idle, so this phase comes last:
    // it shifts their phases, which the search for one cycle above depends on.
    $display("[%0d] requests that wait for the previous response", cycle);
    check_write(PASS_COUNT, 32'd2, 4'hF, TOGETHER, OKAY);
    check_write(NOISE_SCALE, 32'd19, 4'hF, TOGETHER, OKAY);
    waiting_read(PASS_COUNT, 32'd2, NOISE_SCALE, 32'd19);
    waiting_write(NOISE_SCALE, 32'd23, PASS_COUNT, 32'd4);
    check_read(NOISE_SCALE, 32'd23, OKAY);
    check_read(PASS_COUNT, 32'd4, OKAY);

    repeat (20) @(posedge clk);
  endtask

  // Offer a second read as soon as the first address is taken, and hold
  // rready low for eight cycles. The first response must hold its data, and
  // the second address must wait for it.
  task automatic waiting_read(input logic [7:0] first_address, input logic [31:0] first_data,
                              input logic [7:0] second_address, input logic [31:0] second_data);
    logic [31:0] data [2];
    logic [1:0]  response [2];
    int          answered;
    int          steps;
    bit          first_taken;
    bit          second_taken;
    longint      answer_at;
    longint      second_at;
    axil_acquire();
    axil_drive_point();
    r_pending += 2;
    s_axil_rready  = 1'b0;
    s_axil_araddr  = first_address;
    s_axil_arvalid = 1'b1;
    {first_taken, second_taken} = '0;
    answered = 0;
    steps    = 0;
    while (answered < 2 && steps < 64) begin
      axil_sample_point();
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        if (!(answered == 0 ? first_taken : second_taken)) fail("read answered before its address was taken");
        data[answered]     = s_axil_rdata;
        response[answered] = s_axil_rresp;
        if (answered == 0) answer_at = cycle;
        answered++;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        if (!first_taken) begin
          first_taken = 1'b1;
        end else begin
          second_taken = 1'b1;
          second_at    = cycle;
        end
      end
      axil_drive_point();
      steps++;
      if (first_taken && !second_taken) begin
        s_axil_araddr  = second_address;
        s_axil_arvalid = 1'b1;
      end else begin
        s_axil_arvalid = !first_taken;
        if (second_taken) s_axil_araddr = ~second_address;
      end
      s_axil_rready = steps >= 8;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    axil_release();
    if (answered < 2) begin
      fail($sformatf("%0d of two waiting reads answered", answered));
      r_pending = 0;
      return;
    end
    reads_done += 2;
    $display("[%0d] second read address taken %0d cycles after the first response", cycle, second_at - answer_at);
    if (response[0] !== OKAY || data[0] !== first_data || response[1] !== OKAY || data[1] !== second_data)
      fail($sformatf("waiting reads of %02h and %02h: %08h response %b and %08h response %b, expected %08h and %08h",
                     first_address, second_address, data[0], response[0], data[1], response[1], first_data,
                     second_data));
  endtask

  // Offer a second write address as soon as the first is taken, and the
  // first data six cycles later, then the second data at once. The second
  // write must wait for the answer to the first.
  task automatic waiting_write(input logic [7:0] first_address, input logic [31:0] first_data,
                               input logic [7:0] second_address, input logic [31:0] second_data);
    logic [1:0] response [2];
    int         answered;
    int         steps;
    int         address_count;
    int         data_count;
    int         data_delay;
    longint     answer_at;
    longint     second_at;
    axil_acquire();
    axil_drive_point();
    b_pending += 2;
    s_axil_awaddr  = first_address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = first_data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b0;
    answered      = 0;
    steps         = 0;
    address_count = 0;
    data_count    = 0;
    data_delay    = 0;
    while (answered < 2 && steps < 64) begin
      axil_sample_point();
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        if (address_count <= answered || data_count <= answered) fail("write answered before its address and data");
        response[answered] = s_axil_bresp;
        if (answered == 0) answer_at = cycle;
        answered++;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_count++;
        if (address_count == 2) second_at = cycle;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_count++;
      axil_drive_point();
      steps++;
      s_axil_awvalid = address_count < 2;
      s_axil_awaddr  = address_count == 0 ? first_address : address_count == 1 ? second_address : ~second_address;
      if (address_count > 0) data_delay++;
      s_axil_wvalid = data_count < 2 && data_delay >= 6;
      s_axil_wdata  = data_count == 0 ? first_data : data_count == 1 ? second_data : ~second_data;
      s_axil_wstrb  = data_count < 2 ? 4'hF : 4'h0;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    axil_release();
    if (answered < 2) begin
      fail($sformatf("%0d of two waiting writes answered", answered));
      b_pending = 0;
      return;
    end
    writes_done += 2;
    $display("[%0d] second write address taken %0d cycles after the first response", cycle, second_at - answer_at);
    if (response[0] !== OKAY || response[1] !== OKAY)
      fail($sformatf("waiting writes to %02h and %02h: responses %b and %b", first_address, second_address,
                     response[0], response[1]));
  endtask

  // Present AW, W and AR so that both address handshakes land in one
  // axil_clk cycle. The slave may order them by its own state, so the idle
  // gap before the attempt and the skew between the channels are varied.
  task automatic same_cycle_read_write(input logic [7:0] address, input logic [31:0] data,
                                       input logic [31:0] old_data, output bit met);
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          write_done;
    bit          read_done;
    bit          aw_taken;
    bit          w_taken;
    bit          ar_taken;
    int          aw_delay;
    int          ar_delay;
    int          steps;
    longint      aw_at;
    longint      ar_at;
    met = 1'b0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      aw_delay = attempt % 3 == 1 ? 1 : 0;
      ar_delay = attempt % 3 == 2 ? 1 : 0;
      axil_acquire();
      repeat (1 + attempt / 3) axil_drive_point();
      b_pending++;
      r_pending++;
      s_axil_awaddr  = address;
      s_axil_wdata   = data;
      s_axil_wstrb   = 4'hF;
      s_axil_araddr  = address;
      s_axil_awvalid = aw_delay == 0;
      s_axil_wvalid  = aw_delay == 0;
      s_axil_arvalid = ar_delay == 0;
      {write_done, read_done, aw_taken, w_taken, ar_taken} = '0;
      steps = 0;
      while (!(write_done && read_done) && steps < 64) begin
        axil_sample_point();
        if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
          write_response = s_axil_bresp;
          write_done     = 1'b1;
        end
        if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
          read_data     = s_axil_rdata;
          read_response = s_axil_rresp;
          read_done     = 1'b1;
        end
        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
          aw_taken = 1'b1;
          aw_at    = cycle;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1) w_taken = 1'b1;
        if (s_axil_arvalid && s_axil_arready === 1'b1) begin
          ar_taken = 1'b1;
          ar_at    = cycle;
        end
        axil_drive_point();
        steps++;
        s_axil_awvalid = !aw_taken && steps >= aw_delay;
        s_axil_wvalid  = !w_taken && steps >= aw_delay;
        s_axil_arvalid = !ar_taken && steps >= ar_delay;
        if (aw_taken) s_axil_awaddr = ~address;
        if (w_taken) begin
          s_axil_wdata = ~data;
          s_axil_wstrb = 4'h0;
        end
        if (ar_taken) s_axil_araddr = ~address;
      end
      axil_release();
      if (!(write_done && read_done)) begin
        fail($sformatf("simultaneous read and write of %02h did not complete", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        b_pending      = 0;
        r_pending      = 0;
        return;
      end
      writes_done++;
      reads_done++;
      if (write_response !== OKAY) fail($sformatf("simultaneous write to %02h: response %b", address, write_response));
      if (aw_at == ar_at) begin
        if (read_response !== OKAY || read_data !== old_data)
          fail($sformatf("simultaneous read of %02h returned %08h response %b, expected the old value %08h", address,
                         read_data, read_response, old_data));
        $display("[%0d] AW and AR of %02h taken in one cycle on attempt %0d", cycle, address, attempt + 1);
        met = 1'b1;
        return;
      end

      // Put the old value back for the next attempt
      $display("[%0d] AW %0d cycles after AR (AW delayed %0d, AR delayed %0d, read %08h)", cycle, (aw_at - ar_at) / 2,
               aw_delay, ar_delay, read_data);
      check_write(address, old_data, 4'hF, TOGETHER, OKAY);
    end
    $display("[%0d] AW and AR of %02h not taken in one cycle in 12 attempts", cycle, address);
  endtask

  task automatic run_reset_core();
    watchdog = 80000;

    // Core reset in the middle of a drain
    load_case("workload");
    reset_both(8, 4);
    eg_ready = 25;
    begin_case(0, 0);
    wait (frame_count == 0 && frame_words == 5);

    // Load the next case and its configuration while the core is held in reset
    @(negedge clk);
    rst_n = 1'b0;
    note_core_reset();
    $display("[%0d] core reset cuts frame 1 after 5 words", cycle);
    load_case("reset_after");
    if (block_config(processed[0]) != shadow_config) write_config(block_config(processed[0]));
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    eg_ready = 100;
    restart_first_cycle(1'b0, 0);
    finish_case(0);

    // Core reset in the middle of a block on the ingress
    start_junk(1600, 1'b0);
    wait (in_next >= 1124);
    check_write(NOISE_SCALE, 32'h0000_005A, 4'hF, TOGETHER, OKAY);
    wait (in_next >= 1224);
    core_reset_alone(6);
    $display("[%0d] core reset cut the third block after 200 beats", cycle);
    restart_first_cycle(1'b1, 312);
    check_read(NOISE_SCALE, 32'h0000_005A, OKAY);
    check_read(PASS_COUNT, {28'd0, shadow_config[3:0]}, OKAY);
    check_read(SEG_LEN_LOG2, {28'd0, shadow_config[7:4]}, OKAY);
    check_read(REPEAT_LOG2, {28'd0, shadow_config[11:8]}, OKAY);
    write_config(block_config(processed[0]));
    wait (in_next >= 312);
    @(posedge clk);
    start_stream(0, 0, 1'b1);
    finish_case(1);
  endtask

  task automatic run_reset_axil();
    watchdog = 120000;
    load_case("configs");
    if (processed_total < 5) fail("configs has too few blocks for two AXI4-Lite resets");
    reset_both(8, 4);
    cut_write_at = 1;
    cut_read_at  = 3;
    begin_case(0, 0);
    finish_case(0);
  endtask

  task automatic run_reset_min();
    bit axil_done;
    bit all_reset_config;
    watchdog = 80000;
    load_case("reset_after");
    all_reset_config = 1'b1;
    for (int j = 0; j < processed_total; j++) if (block_config(processed[j]) != RESET_CONFIG) all_reset_config = 1'b0;

    // Both resets together at their minimum length from the start state
    $display("[%0d] both resets at minimum length", cycle);
    fork
      reset_both(4, 4);
      begin
        @(posedge rst_n);
        restart_first_cycle(1'b0, 0);
      end
      begin
        @(posedge axil_rst_n);
        first_access_after_axil_reset();
      end
    join
    finish_case(0);

    // Core reset alone at minimum length, with an AXI4-Lite reset alone during the case
    start_junk(700, 1'b0);
    wait (in_next >= 700);
    $display("[%0d] core reset alone at minimum length", cycle);
    core_reset_alone(4);
    restart_first_cycle(1'b0, 0);
    axil_done = 1'b0;
    if (all_reset_config) begin
      wait (in_next >= 600);
      axil_cut(1'b1);
      axil_done = 1'b1;
    end
    finish_case(0);

    // Both together again in the middle of traffic
    start_junk(700, 1'b0);
    wait (in_next >= 700);
    $display("[%0d] both resets at minimum length in traffic", cycle);
    fork
      reset_both(4, 4);
      begin
        @(posedge rst_n);
        restart_first_cycle(1'b0, 0);
      end
      begin
        @(posedge axil_rst_n);
        first_access_after_axil_reset();
      end
    join
    finish_case(0);
    if (!axil_done) axil_cut(1'b0);

    // Pulses far below the minimum length
    reset_glitch();
    repeat (12) @(posedge clk);
    reset_both(4, 4);
    repeat (4) @(posedge axil_clk);
    check_reset_values();
  endtask

  // Pulse both resets for a tenth of a period between two clock edges, so
  // that no edge samples them. The handshake outputs must still stay 0 up to
  // the third edge after the ports rise, as after a reset of full length.
  // What else such a pulse resets is not defined, so a full reset follows.
  task automatic reset_glitch();
    axil_acquire();
    axil_drive_point();
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    note_core_reset();
    note_axil_reset();
    #(period_ns * 0.1);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    core_quiet = 3;
    axil_quiet = 3;
    $display("[%0d] both resets pulsed for %.3f ns between two clock edges", cycle, period_ns * 0.1);
    axil_release();
  endtask

  // Call when axil_rst_n rises. The read goes out in the first cycle after the synchronizer.
  task automatic first_access_after_axil_reset();
    logic [31:0] value;
    logic [1:0]  response;
    if (axil_lock) fail("AXI4-Lite master busy when the reset ended");
    axil_lock = 1'b1;
    axil_drive_point();
    read_raw(PASS_COUNT, value, response);
    if (response !== OKAY || value !== 32'd3)
      fail($sformatf("first read after the AXI4-Lite reset: %08h response %b", value, response));
    $display("[%0d] first access after the AXI4-Lite reset taken after %0d cycles of waiting", cycle, address_wait);
    axil_release();
    check_reset_values();
  endtask

  // Sweep the fall of axil_rst_n over every clk cycle around the block
  // start that copies a written configuration. The block must run whole
  // with either the written or the reset configuration, never a mix.
  task automatic run_reset_sweep();
    logic [19:0] written;
    int          written_words;
    int          reset_words;
    int          threshold;
    int          outcome [-8:14];
    longint      last_beat;
    longint      latency;
    bit          same_words;
    int          switches;
    watchdog = 200000;
    load_case("short");
    written       = block_config(processed[0]);
    written_words = config_words(written);
    reset_words   = config_words(RESET_CONFIG);
    threshold     = (int'(written[3:0]) + int'(RESET_CONFIG[3:0])) * PASS_LIMIT / 2;
    if (written[3:0] == RESET_CONFIG[3:0] || written_words == reset_words)
      fail("short does not differ enough from the reset configuration for the sweep");

    for (int offset = -8; offset <= 14; offset++) begin
      reset_both(6, 4);
      repeat (4) @(posedge clk);
      write_config(written);
      @(posedge clk);
      start_stream(0, 0, 1'b0);
      check_on = 1'b0;
      in_limit = block_end[processed[0]];
      wait (in_next >= 1);
      last_beat = in_first_cycle + longint'(block_end[processed[0]]) - 1;
      wait (cycle >= last_beat + longint'(offset));
      @(negedge clk);
      axil_rst_n = 1'b0;
      note_axil_reset();
      repeat (8) @(negedge clk);
      axil_rst_n = 1'b1;
      first_access_after_axil_reset();
      wait (frame_count >= 1 || cycle > last_beat + 6000);
      repeat (150) @(posedge clk);
      if (in_last_cycle != last_beat) fail($sformatf("block took beats with gaps (last beat at %0d, planned %0d)",
                                                     in_last_cycle, last_beat));
      latency = frame_first[0] - last_beat;

      // Classify the block by its words and its length
      same_words = captured_count == written_words && frame_count == 1;
      for (int i = 0; i < captured_count && same_words; i++) if (captured[i] !== expect_mem[i][32:0]) same_words = 1'b0;
      if (same_words && latency < longint'(threshold)) begin
        outcome[offset] = 1;
      end else if (captured_count == reset_words && frame_count == 1 && latency > longint'(threshold)) begin
        outcome[offset] = 0;
      end else begin
        outcome[offset] = -1;
        fail($sformatf("reset %0d cycles after the last beat: %0d words in %0d frames, first after %0d cycles",
                       offset, captured_count, frame_count, latency));
      end
      $display("[%0d] AXI4-Lite reset %0d cycles after the last beat: the block ran with the %0s configuration", cycle,
               offset, outcome[offset] == 1 ? "written" : outcome[offset] == 0 ? "reset" : "torn");
    end

    // Check for one switch from reset to written values
    switches = 0;
    for (int offset = -7; offset <= 14; offset++) if (outcome[offset] != outcome[offset - 1]) switches++;
    if (outcome[-8] != 0 || outcome[14] != 1 || switches != 1)
      fail($sformatf("sweep is not one clean switch from reset to written values (%0d switches)", switches));
  endtask

  // Start the second block from IDLE in each cycle around the write-back of
  // the first block's last segment. Its last beat is held back until the
  // first block's pass has run plus the given delay.
  localparam int START_FIRST = 8;
  localparam int START_LAST  = 24;

  task automatic run_start_window();
    logic [19:0] config_value;
    longint      pass_cycles;
    longint      first_last;
    int          errors_before;
    int          missed;
    watchdog = cycle + 80000;
    load_case("short");
    config_value = block_config(processed[0]);
    if (processed_total != 2 || block_config(processed[1]) != config_value || config_value[7:4] == 4'd8)
      fail("short needs two blocks of one configuration with several segments");
    pass_cycles = longint'(config_value[3:0]) * (1024 + 4 * (256 >> config_value[7:4]));
    missed = 0;
    for (int delay = START_FIRST; delay <= START_LAST; delay++) begin
      errors_before = errors;
      reset_both(6, 4);
      repeat (4) @(posedge clk);
      write_config(config_value);
      @(posedge clk);
      start_stream(0, 0, 1'b0);
      in_limit = block_end[processed[0]];
      wait (in_next >= in_limit);
      first_last = in_last_cycle;
      in_limit = beat_total - 1;
      wait (in_next >= in_limit);
      wait (cycle >= first_last + pass_cycles + delay);
      in_limit = beat_total;
      finish_case(0);
      if (errors != errors_before) missed++;
      $display("[%0d] second block's last beat %0d cycles after the first block's pass: %0s", cycle, delay,
               errors == errors_before ? "matches" : "differs");
    end
    if (missed > 0)
      $display("[%0d] %0d of %0d start cycles differ from the model", cycle, missed, START_LAST - START_FIRST + 1);
  endtask

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    rng_in  = shuffle(rng_in ^ seed);
    rng_eg  = shuffle(rng_eg ^ (seed * 7));
    #1;
    $display("[%0d] run %s, seed %0d, clk period %.3f ns", cycle, test_name, seed, period_ns);
    case (test_name)
      "workload":    run_workload();
      "configs":     run_configs();
      "seg256":      run_seg256();
      "framing":     run_framing();
      "powers":      run_powers();
      "stall":       run_stall();
      "idle": begin
        run_idle();
        run_start_window();
      end
      "registers":   run_registers();
      "reset_core":  run_reset_core();
      "reset_axil":  run_reset_axil();
      "reset_min":   run_reset_min();
      "reset_sweep": run_reset_sweep();
      "start_window": run_start_window();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    // Match responses to requests
    if (b_handshakes != writes_done) fail($sformatf("%0d write responses for %0d writes", b_handshakes, writes_done));
    if (r_handshakes != reads_done) fail($sformatf("%0d read responses for %0d reads", r_handshakes, reads_done));
    $display("[%0d] %s done: %0d writes, %0d reads", cycle, test_name, writes_done, reads_done);
    if (errors == 0) stop("BENCH PASS");
    else stop($sformatf("BENCH FAIL (%0d errors)", errors));
  end

endmodule
