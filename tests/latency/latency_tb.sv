// Latency and register lag bench
//
// Measures on the RTL the cycle figures that the interface page (Egress,
// Registers) and the specification (Latency) state, and compares each with
// the stated value: the block start after beat 511, the first egress word
// after the last pass, the egress rate, and the lag from an event at the
// ports to the first read of STATUS, BLOCK_COUNT or DROP_COUNT that shows
// it. Reads run back to back throughout, and every read's data must equal
// the register's value after the clk edge that follows its address
// handshake, which is the rule that turns a register change into a lag.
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
  localparam int START_AFTER_BEAT     = 8;     // specification, Latency
  localparam int WORD_AFTER_PASS      = 20;    // specification, Latency
  localparam int PASS_CYCLES          = 1088;  // specification, Throughput
  localparam int FRAME_CYCLES         = 319;   // interface, Egress: 256 words at four in five cycles
  localparam int FRAME_IDLE           = 63;
  localparam int LAG_BANK_BIT         = 8;     // interface, Registers
  localparam int LAG_DROP             = 1;
  localparam int LAG_DRAIN_BIT        = 2;
  localparam int LAG_BLOCK_COUNT      = 0;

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
    .m_axis_tready (1'b1),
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

  // Register values as they stand after each clk edge
  logic [3:0]  status_after [int];
  logic [15:0] blocks_after [int];
  logic [15:0] drops_after [int];
  logic [3:0]  status_seen;
  logic [15:0] blocks_seen;
  logic [15:0] drops_seen;
  logic [2:0]  state_seen;
  int status_bank_edge = -1;
  int status_drain_edge = -1;
  int blocks_edge = -1;
  int drops_edges [$];
  int start_edge = -1;
  int pass_end_edge = -1;
  int first_valid_edge = -1;
  int frame_end_edge = -1;
  int frame_words = 0;
  int frame_idle = 0;
  int last_beat_edge = -1;
  int drop_beat_edges [$];
  int beat = 0;

  // At the clk edge numbered cycle, values read here are those after edge cycle-1
  always @(posedge clk) begin
    automatic int edge_before = cycle - 1;
    status_after[edge_before] = dut.status;
    blocks_after[edge_before] = dut.block_count;
    drops_after[edge_before] = dut.drop_count;
    if (cycle > 1) begin
      if (dut.status[2:1] != status_seen[2:1] && dut.status[2:1] != 2'b00 && status_bank_edge < 0)
        status_bank_edge = edge_before;
      if (!dut.status[3] && status_seen[3] && status_drain_edge < 0)
        status_drain_edge = edge_before;
      if (dut.block_count != blocks_seen && blocks_edge < 0)
        blocks_edge = edge_before;
      if (dut.drop_count != drops_seen)
        drops_edges.push_back(edge_before);
      if (dut.u_sequencer.state_q == STATE_GAP && state_seen == STATE_IDLE && start_edge < 0)
        start_edge = edge_before;
    end
    // The last cycle of entry 255's slot ends at this edge
    if (dut.u_sequencer.state_q == STATE_SLOT && dut.u_sequencer.entry_q == 8'hFF
        && dut.u_sequencer.slot_cycle_q == 2'd3 && pass_end_edge < 0)
      pass_end_edge = cycle;
    // Ingress beats move at this edge
    if (s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tlast && beat == 511 && last_beat_edge < 0)
        last_beat_edge = cycle;
      else if (s_axis_tlast || beat == 511)
        drop_beat_edges.push_back(cycle);
      beat = (s_axis_tlast || beat == 511) ? 0 : beat + 1;
    end
    // Egress words
    if (m_axis_tvalid && first_valid_edge < 0)
      first_valid_edge = edge_before;
    if (first_valid_edge >= 0 && frame_end_edge < 0) begin
      if (m_axis_tvalid) begin
        frame_words++;
        if (m_axis_tlast)
          frame_end_edge = cycle;
      end else begin
        frame_idle++;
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

  // Beats at one a cycle while ready; tlast on the last only when asked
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

    // One block into an idle sequencer, drained with tready held at 1
    send(512, 1);
    wait (frame_end_edge >= 0);
    repeat (20) @(posedge clk);
    // A block cut short by tlast, and one whose beat 511 has no tlast
    send(10, 1);
    repeat (50) @(posedge clk);
    send(512, 0);
    repeat (50) @(posedge clk);
    reading = 0;
    repeat (20) @(posedge clk);

    if (last_beat_edge < 0 || start_edge < 0 || pass_end_edge < 0 || first_valid_edge < 0
        || frame_end_edge < 0 || status_bank_edge < 0 || status_drain_edge < 0 || blocks_edge < 0
        || drops_edges.size() != 2 || drop_beat_edges.size() != 2) begin
      $display("latency: FAIL an event was not seen");
      failures++;
    end else begin
      // A read shows a change made at edge X when its handshake is at X-1 or later
      expect_figure("cycles from beat 511 to the block start", start_edge - last_beat_edge, START_AFTER_BEAT);
      expect_figure("cycles of the pass", pass_end_edge - start_edge, PASS_CYCLES);
      expect_figure("cycles from the end of the last pass to the first word", first_valid_edge - pass_end_edge,
                    WORD_AFTER_PASS);
      expect_figure("words of the frame", frame_words, 256);
      expect_figure("cycles from the first valid word to the last transfer", frame_end_edge - first_valid_edge,
                    FRAME_CYCLES);
      expect_figure("cycles without a valid word in the frame", frame_idle, FRAME_IDLE);
      expect_figure("lag of the STATUS bank bit after beat 511", status_bank_edge - 1 - last_beat_edge,
                    LAG_BANK_BIT);
      expect_figure("lag of BLOCK_COUNT after the end of the last pass", blocks_edge - 1 - pass_end_edge,
                    LAG_BLOCK_COUNT);
      expect_figure("lag of STATUS bit 3 after the last word", status_drain_edge - 1 - frame_end_edge,
                    LAG_DRAIN_BIT);
      expect_figure("lag of DROP_COUNT after an early tlast", drops_edges[0] - 1 - drop_beat_edges[0], LAG_DROP);
      expect_figure("lag of DROP_COUNT after a beat 511 without tlast", drops_edges[1] - 1 - drop_beat_edges[1],
                    LAG_DROP);
    end
    if (reads_checked < 200) begin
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
