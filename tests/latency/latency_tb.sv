// Latency and register lag bench
//
// Measures on the RTL the cycle figures that the interface page (Ingress,
// Egress, Registers, Resets) and the specification (Latency) state, and
// compares each with the stated value. Reads of STATUS, BLOCK_COUNT and
// DROP_COUNT run back to back throughout, and every read's data must equal
// the register's value after the clk edge that follows its address
// handshake: that rule turns a register change at edge X into the first
// read that shows it, one whose handshake is at edge X - 1 or later.
// +expect_shift=N adds N to every expected figure, and +read_edge=N checks
// reads against the value after edge N from the handshake in place of 1, so
// that the bench can be seen to fail.

`timescale 1ns / 1ps

module latency_tb;

  localparam real PERIOD_NS = 7.25;
  localparam int  STATE_IDLE = 1;   // sequencer state encoding: INIT, IDLE, HOLD, GAP, SLOT
  localparam int  STATE_GAP  = 3;
  localparam int  STATE_SLOT = 4;

  // Figures as the documents state them
  localparam int START_AFTER_BEAT = 8;     // specification, Latency
  localparam int WORD_AFTER_PASS  = 20;    // specification, Latency
  localparam int PASS_CYCLES      = 1088;  // specification, Throughput
  localparam int FRAME_CYCLES     = 319;   // interface, Egress: 256 words at four in five cycles
  localparam int FRAME_IDLE       = 63;
  localparam int QUEUED_GAP       = 5;     // interface, Egress: cycles between two queued frames
  localparam int LATE_BEAT_WAIT   = 100;   // interface, Ingress: ready is 0 every other cycle
  localparam int LAG_BANK_BIT     = 8;     // interface, Registers
  localparam int LAG_DROP         = 1;
  localparam int LAG_DRAIN_BIT    = 2;
  localparam int LAG_BLOCK_COUNT  = 0;
  localparam int LAG_CORE_RESET   = 2;     // interface, Resets: reads 2 cycles after rst_n falls show 0

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int   cycle = 0;

  // Both clocks rise together at every other clk edge; cycle counts clk edges
  initial begin
    forever begin
      #(PERIOD_NS * 0.5) clk = 1'b0;
      #(PERIOD_NS * 0.5) begin
        clk = 1'b1;
        axil_clk = ~axil_clk;
        cycle++;
      end
    end
  end

  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [7:0]   awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic [7:0]   araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic [7:0]   scan_out;

  dewberry dut (
    .clk (clk), .axil_clk (axil_clk), .rst_n (rst_n), .axil_rst_n (axil_rst_n),
    .s_axis_tdata (s_axis_tdata), .s_axis_tvalid (s_axis_tvalid), .s_axis_tlast (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .s_axil_awaddr (awaddr), .s_axil_awvalid (awvalid), .s_axil_awready (awready),
    .s_axil_wdata (wdata), .s_axil_wstrb (4'hF), .s_axil_wvalid (wvalid), .s_axil_wready (wready),
    .s_axil_bresp (bresp), .s_axil_bvalid (bvalid), .s_axil_bready (1'b1),
    .s_axil_araddr (araddr), .s_axil_arvalid (arvalid), .s_axil_arready (arready),
    .s_axil_rdata (rdata), .s_axil_rresp (rresp), .s_axil_rvalid (rvalid), .s_axil_rready (1'b1),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  int shift = 0;
  int read_edge = 1;
  int failures = 0;

  task automatic expect_figure(input string name, input int seen, input int stated);
    if (seen == stated + shift) begin
      $display("latency: %s %0d, as stated", name, seen);
    end else begin
      $display("latency: FAIL %s %0d, stated %0d", name, seen, stated + shift);
      failures++;
    end
  endtask

  task automatic expect_at_most(input string name, input int seen, input int stated);
    if (seen <= stated - shift) begin
      $display("latency: %s %0d, at most %0d as stated", name, seen, stated);
    end else begin
      $display("latency: FAIL %s %0d, stated at most %0d", name, seen, stated - shift);
      failures++;
    end
  endtask

  // Values as they stand after each clk edge, and events by edge
  logic [3:0]  status_after [int];
  logic [15:0] blocks_after [int];
  logic [15:0] drops_after [int];
  bit          ready_during [int];   // s_axis_tready in the cycle that ends at the edge
  logic [3:0]  status_seen;
  logic [15:0] blocks_seen;
  logic [15:0] drops_seen;
  logic [2:0]  state_seen;
  int bank_edges [$];                // a bank bit of STATUS rises
  int bank_order [$];                // and which bank
  int drain_bit_edges [$];           // STATUS bit 3 falls
  int blocks_edges [$];              // BLOCK_COUNT changes
  int drops_edges [$];               // DROP_COUNT changes
  int start_edges [$];               // IDLE to GAP
  int pass_end_edges [$];            // the last cycle of entry 255's slot ends
  int frame_starts [$];              // m_axis_tvalid rises for a frame's first word
  int frame_ends [$];                // the tlast word moves
  int frame_words [$];
  int frame_idle [$];
  bit in_frame = 0;
  int words = 0;
  int idle = 0;
  int last_beat_edges [$];           // beat 511 with tlast moves
  int drop_beat_edges [$];           // a beat that ends a dropped block moves
  int beat = 0;
  bit status_e_seen = 0;

  // At the clk edge numbered cycle, values read here are those after edge cycle-1
  always @(posedge clk) begin
    automatic int edge_before = cycle - 1;
    status_after[edge_before] = dut.status;
    blocks_after[edge_before] = dut.block_count;
    drops_after[edge_before] = dut.drop_count;
    ready_during[cycle] = s_axis_tready;
    if (dut.status === 4'hE)
      status_e_seen = 1;
    if (cycle > 1) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (dut.status[bank + 1] === 1'b1 && status_seen[bank + 1] === 1'b0) begin
          bank_edges.push_back(edge_before);
          bank_order.push_back(bank);
        end
      end
      if (dut.status[3] === 1'b0 && status_seen[3] === 1'b1)
        drain_bit_edges.push_back(edge_before);
      if (dut.block_count !== blocks_seen && blocks_seen !== 16'bx)
        blocks_edges.push_back(edge_before);
      if (dut.drop_count !== drops_seen && drops_seen !== 16'bx)
        drops_edges.push_back(edge_before);
      if (dut.u_sequencer.state_q == STATE_GAP && state_seen == STATE_IDLE)
        start_edges.push_back(edge_before);
    end
    if (dut.u_sequencer.state_q == STATE_SLOT && dut.u_sequencer.entry_q == 8'hFF
        && dut.u_sequencer.slot_cycle_q == 2'd3)
      pass_end_edges.push_back(cycle);
    // Ingress beats move at this edge
    if (s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tlast && beat == 511)
        last_beat_edges.push_back(cycle);
      else if (s_axis_tlast || beat == 511)
        drop_beat_edges.push_back(cycle);
      beat = (s_axis_tlast || beat == 511) ? 0 : beat + 1;
    end
    // Egress frames
    if (!in_frame && m_axis_tvalid === 1'b1) begin
      in_frame = 1;
      frame_starts.push_back(edge_before);
      words = 0;
      idle = 0;
    end
    if (in_frame) begin
      if (m_axis_tvalid && m_axis_tready) begin
        words++;
        if (m_axis_tlast) begin
          frame_ends.push_back(cycle);
          frame_words.push_back(words);
          frame_idle.push_back(idle);
          in_frame = 0;
        end
      end else if (!m_axis_tvalid) begin
        idle++;
      end
    end
    status_seen = dut.status;
    blocks_seen = dut.block_count;
    drops_seen = dut.drop_count;
    state_seen = dut.u_sequencer.state_q;
  end

  // Back-to-back reads of the three registers, each checked against the
  // value after the clk edge that follows its address handshake
  bit reading = 0;
  int read_handshake = -1;
  logic [7:0] read_address;
  int reads_checked = 0;
  int read_misses = 0;
  int read_turn = 0;

  always @(posedge clk) begin
    if (arvalid && arready) begin
      read_handshake = cycle;
      read_address = araddr;
    end
    if (rvalid && read_handshake >= 0) begin
      automatic logic [31:0] expected;
      case (read_address)
        8'h1C: expected = {28'd0, status_after[read_handshake + read_edge]};
        8'h14: expected = {16'd0, blocks_after[read_handshake + read_edge]};
        default: expected = {16'd0, drops_after[read_handshake + read_edge]};
      endcase
      reads_checked++;
      if (rdata !== expected) begin
        read_misses++;
        $display("latency: FAIL read at %h with its handshake at edge %0d returned %h, not %h",
                 read_address, read_handshake, rdata, expected);
      end
      read_handshake = -1;
    end
  end

  always @(posedge axil_clk) begin
    if (arvalid && arready) begin
      arvalid <= 1'b0;
    end else if (reading && !arvalid && !rvalid) begin
      araddr <= (read_turn == 0) ? 8'h1C : (read_turn == 1) ? 8'h14 : 8'h18;
      read_turn = (read_turn + 1) % 3;
      arvalid <= 1'b1;
    end
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge axil_clk);
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= data;
    wvalid <= 1'b1;
    fork
      begin
        do @(posedge axil_clk); while (!awready);
        awvalid <= 1'b0;
      end
      begin
        do @(posedge axil_clk); while (!wready);
        wvalid <= 1'b0;
      end
    join
    do @(posedge axil_clk); while (!bvalid);
    if (bresp != 2'b00) begin
      $display("latency: FAIL write of %0d to %h answered %0d", data, address, bresp);
      failures++;
    end
  endtask

  // Beats at one a cycle while ready; tlast on the last only when asked.
  // Inputs change at the falling edge.
  task automatic send(input int beats, input bit with_last);
    int sent = 0;
    @(negedge clk);
    while (sent < beats) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tlast = with_last && (sent == beats - 1);
      @(posedge clk);
      if (s_axis_tready) sent++;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic wait_idle();
    wait (dut.u_sequencer.state_q == STATE_IDLE && dut.status == 4'h0);
    repeat (40) @(posedge clk);
  endtask

  int ready_low = 0;
  int ready_pairs = 0;
  int wait_start = 0;
  int late_offer = 0;
  int late_taken = 0;
  int fall_edge = 0;
  int ready_after_drop = 0;
  int bank_misses = 0;

  initial begin
    void'($value$plusargs("expect_shift=%d", shift));
    void'($value$plusargs("read_edge=%d", read_edge));
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (200) @(posedge clk);
    axil_write(8'h00, 1);   // PASS_COUNT
    axil_write(8'h08, 0);   // REPEAT_LOG2
    repeat (20) @(posedge clk);
    reading = 1;

    // 1. One block into an idle sequencer, drained with tready held at 1;
    // then a block cut short by tlast, and one whose beat 511 has no tlast
    send(512, 1);
    wait (frame_ends.size() == 1);
    repeat (20) @(posedge clk);
    send(10, 1);
    repeat (50) @(posedge clk);
    send(512, 0);
    wait_idle();

    // 2. Ingress ready: a block in process, beats 0 to 510 of the next, and
    // beat 511 offered late; then a block whose beat 511 has no tlast while
    // the other bank holds a block
    send(512, 1);
    send(511, 0);
    wait_start = cycle;
    repeat (LATE_BEAT_WAIT) @(posedge clk);
    // Beat 510 moved at edge wait_start; count the cycles after it
    for (int c = wait_start + 1; c <= wait_start + LATE_BEAT_WAIT; c++) begin
      ready_low += !ready_during[c];
      if (c > wait_start + 1)
        ready_pairs += ready_during[c] && ready_during[c - 1];
    end
    // Offer beat 511 in a cycle at ready 0, so that it has to wait
    @(negedge clk);
    if (s_axis_tready) @(posedge clk);
    late_offer = cycle;
    send(1, 1);
    late_taken = last_beat_edges[last_beat_edges.size() - 1];
    send(512, 0);
    repeat (4) @(posedge clk);
    wait_idle();

    // 3. Two drains queued with tready held at 0, two more blocks full, then
    // tready back at 1
    m_axis_tready = 1'b0;
    repeat (4) send(512, 1);
    repeat (3000) @(posedge clk);
    m_axis_tready = 1'b1;
    wait (frame_ends.size() == 7);
    wait_idle();

    // 4. A core reset while reads go on
    @(negedge clk);
    fall_edge = cycle;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    reading = 0;
    repeat (20) @(posedge clk);

    if (last_beat_edges.size() != 7 || start_edges.size() < 1 || pass_end_edges.size() < 1
        || frame_starts.size() != 7 || frame_ends.size() != 7 || bank_edges.size() != 7
        || drain_bit_edges.size() < 1 || blocks_edges.size() != 8 || drops_edges.size() != 4
        || drop_beat_edges.size() != 3) begin
      $display("latency: FAIL events not as planned: %0d blocks, %0d starts, %0d pass ends, %0d frames, %0d bank bits, %0d drain ends, %0d count changes, %0d drop changes, %0d dropping beats",
               last_beat_edges.size(), start_edges.size(), pass_end_edges.size(), frame_ends.size(),
               bank_edges.size(), drain_bit_edges.size(), blocks_edges.size(), drops_edges.size(),
               drop_beat_edges.size());
      failures++;
    end else begin
      // A read shows a change made at edge X when its handshake is at X-1 or later
      expect_figure("cycles from beat 511 to the block start", start_edges[0] - last_beat_edges[0], START_AFTER_BEAT);
      expect_figure("cycles of the pass", pass_end_edges[0] - start_edges[0], PASS_CYCLES);
      expect_figure("cycles from the end of the last pass to the first word", frame_starts[0] - pass_end_edges[0],
                    WORD_AFTER_PASS);
      expect_figure("words of the frame", frame_words[0], 256);
      expect_figure("cycles from the first valid word to the last transfer", frame_ends[0] - frame_starts[0],
                    FRAME_CYCLES);
      expect_figure("cycles without a valid word in the frame", frame_idle[0], FRAME_IDLE);
      expect_figure("lag of the STATUS bank bit after beat 511", bank_edges[0] - 1 - last_beat_edges[0],
                    LAG_BANK_BIT);
      expect_figure("lag of BLOCK_COUNT after the end of the last pass", blocks_edges[0] - 1 - pass_end_edges[0],
                    LAG_BLOCK_COUNT);
      expect_figure("lag of STATUS bit 3 after the last word", drain_bit_edges[0] - 1 - frame_ends[0],
                    LAG_DRAIN_BIT);
      expect_figure("lag of DROP_COUNT after an early tlast", drops_edges[0] - 1 - drop_beat_edges[0], LAG_DROP);
      expect_figure("lag of DROP_COUNT after a beat 511 without tlast", drops_edges[1] - 1 - drop_beat_edges[1],
                    LAG_DROP);
      expect_figure("cycles at ready 0 while beat 511 waits", ready_low, LATE_BEAT_WAIT / 2);
      expect_figure("pairs of cycles in a row at ready 1 while beat 511 waits", ready_pairs, 0);
      expect_at_most("cycles that a late beat 511 waits", late_taken - late_offer - 1, 1);
      for (int c = drop_beat_edges[2] + 1; !ready_during[c] && c < drop_beat_edges[2] + 20; c++)
        ready_after_drop++;
      expect_figure("cycles at ready 0 after a beat 511 without tlast", ready_after_drop, 1);
      for (int b = 0; b < bank_order.size(); b++)
        bank_misses += bank_order[b] != b % 2;
      expect_figure("blocks not in bank 0, 1, 0, 1 and so on from the reset", bank_misses, 0);
      expect_figure("STATUS 0xE seen with two drains queued and both banks full", status_e_seen, 1);
      expect_figure("cycles without a valid word between two queued frames", frame_starts[4] - frame_ends[3],
                    QUEUED_GAP);
      // rst_n fell between edges fall_edge and fall_edge + 1; the last count change is the reset
      expect_figure("first read handshake that shows the core reset's 0, in edges after rst_n falls",
                    blocks_edges[7] - 1 - fall_edge, LAG_CORE_RESET);
    end
    if (reads_checked < 1000) begin
      $display("latency: FAIL only %0d reads checked", reads_checked);
      failures++;
    end
    $display("latency: %0d reads checked against the register after the edge that follows their handshake, %0d missed",
             reads_checked, read_misses);
    if (failures == 0 && read_misses == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
    $finish;
  end

endmodule
