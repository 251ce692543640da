// Four-state reset bench

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD_NS   = 7.25;
  localparam int  IDLE_CYCLES = 300;
  localparam int  BLOCK_BEATS = 512;
  localparam int  FRAME_LIMIT = 6000;

  // Clocks
  // axil_clk toggles at each rising clk edge. Inputs change at the falling
  // clk edge, and outputs are sampled a quarter period before the rising edge.
  logic clk      = 1'b0;
  logic axil_clk = 1'b0;
  logic strobe   = 1'b0;
  int   cycle    = 0;

  initial begin
    forever begin
      #(PERIOD_NS * 0.5) clk = 1'b0;
      #(PERIOD_NS * 0.25) strobe = 1'b1;
      #(PERIOD_NS * 0.25) begin
        strobe   = 1'b0;
        clk      = 1'b1;
        axil_clk = ~axil_clk;
        cycle++;
      end
    end
  end

  // Device under test, with every input known from time 0
  logic         rst_n          = 1'b0;
  logic         axil_rst_n     = 1'b0;
  logic [127:0] s_axis_tdata   = '0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tlast   = 1'b0;
  logic         m_axis_tready  = 1'b1;
  logic [7:0]   s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_bready  = 1'b1;
  logic [7:0]   s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready  = 1'b1;
  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Control outputs
  wire [19:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
                         s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, scan_out};

  function automatic string control_text();
    return $sformatf({"s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b awready %b wready %b bvalid %b bresp %b ",
                      "arready %b rvalid %b rresp %b scan_out %b"}, s_axis_tready, m_axis_tvalid, m_axis_tlast,
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                     s_axil_rresp, scan_out);
  endfunction

  // Check every cycle once the first reset has been released
  bit    watching = 1'b0;
  int    errors   = 0;
  int    samples  = 0;
  string phase    = "start";

  always @(posedge strobe) begin
    if (watching) begin
      samples++;
      if ($isunknown(control)) begin
        errors++;
        $error("cycle %0d (%s): unknown control output: %s", cycle, phase, control_text());
        if (errors >= 20) begin
          $display("XCHECK FAIL (%0d misses, stopped)", errors);
          $finish;
        end
      end
    end
  end

  // Resets at their minimum lengths, counted in edges of each reset's own clock
  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_axil();
    do @(negedge clk); while (axil_clk !== 1'b1);
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (4) @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
  endtask

  // AXI4-Lite master, driving at falling clk edges in the high phase of axil_clk
  task automatic axil_step();
    do @(negedge clk); while (axil_clk !== 1'b1);
  endtask

  task automatic axil_sample();
    do @(posedge strobe); while (axil_clk !== 1'b0);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    bit response;
    bit address_done;
    bit data_done;
    int steps;
    axil_step();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    {response, address_done, data_done} = '0;
    steps = 0;
    while (!response && steps < 64) begin
      axil_sample();
      response     = s_axil_bvalid === 1'b1;
      address_done = address_done || (s_axil_awvalid && s_axil_awready === 1'b1);
      data_done    = data_done || (s_axil_wvalid && s_axil_wready === 1'b1);
      steps++;
      axil_step();
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
    end
    if (!response) begin
      errors++;
      $error("cycle %0d: write to %02h got no response", cycle, address);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address);
    bit response;
    bit address_done;
    int steps;
    axil_step();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    {response, address_done} = '0;
    steps = 0;
    while (!response && steps < 64) begin
      axil_sample();
      response     = s_axil_rvalid === 1'b1;
      address_done = address_done || (s_axil_arvalid && s_axil_arready === 1'b1);
      steps++;
      axil_step();
      if (address_done) s_axil_arvalid = 1'b0;
    end
    if (!response) begin
      errors++;
      $error("cycle %0d: read of %02h got no response", cycle, address);
    end
    s_axil_arvalid = 1'b0;
  endtask

  // Send one block and wait for its frame
  int unsigned data_state = 32'h2468_ace1;

  task automatic send_block(input bit with_registers);
    int beat;
    int words;
    int waited;
    beat   = 0;
    words  = 0;
    waited = 0;
    fork
      while (beat < BLOCK_BEATS) begin
        @(negedge clk);
        if (s_axis_tvalid && s_axis_tready === 1'b1) beat++;
        s_axis_tvalid = beat < BLOCK_BEATS;
        for (int i = 0; i < 4; i++) begin
          data_state ^= data_state << 13;
          data_state ^= data_state >> 17;
          data_state ^= data_state << 5;
          s_axis_tdata[32*i +: 32] = data_state;
        end
        s_axis_tlast = beat == BLOCK_BEATS - 1;
      end
      if (with_registers) begin
        axil_write(8'h0C, 32'd24);
        axil_read(8'h0C);
        axil_read(8'h1C);
      end
    join
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    while (waited < FRAME_LIMIT) begin
      @(posedge strobe);
      waited++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        words++;
        if (m_axis_tlast === 1'b1) break;
      end
    end
    if (waited >= FRAME_LIMIT) begin
      errors++;
      $error("cycle %0d (%s): no complete frame within %0d cycles of the block", cycle, phase, FRAME_LIMIT);
    end else begin
      $display("[%0d] %s: frame of %0d words after the block", cycle, phase, words);
    end
  endtask

  task automatic idle(input string name);
    phase = name;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("[%0d] %s: %0d idle cycles checked, %0d misses so far", cycle, phase, IDLE_CYCLES, errors);
  endtask

  initial begin
    $display("[%0d] xcheck: resets at minimum length from an unknown state", cycle);

    // Both resets from the start, released at their minimum lengths
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge axil_clk);
        @(negedge clk);
        axil_rst_n = 1'b1;
      end
    join
    watching = 1'b1;
    idle("first reset, idle");
    phase = "first reset, traffic";
    send_block(1'b1);

    // Core reset alone while a block streams in
    fork
      begin
        phase = "traffic before the core reset";
        send_block(1'b0);
      end
      begin
        repeat (200) @(posedge clk);
        reset_core();
        $display("[%0d] core reset cut the ingress", cycle);
      end
    join_any
    disable fork;
    s_axis_tvalid = 1'b0;
    idle("core reset, idle");
    phase = "core reset, traffic";
    send_block(1'b1);

    // Register file reset alone in the middle of a write
    axil_step();
    s_axil_awaddr  = 8'h04;
    s_axil_wdata   = 32'd5;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    @(posedge axil_clk);
    reset_axil();
    $display("[%0d] register file reset cut a write", cycle);
    idle("register file reset, idle");
    phase = "register file reset, traffic";
    send_block(1'b1);

    // Both resets together during a drain
    fork
      begin
        phase = "traffic before both resets";
        send_block(1'b0);
      end
      begin
        @(posedge m_axis_tvalid);
        fork
          reset_core();
          reset_axil();
        join
        $display("[%0d] both resets cut a drain", cycle);
      end
    join_any
    disable fork;
    s_axis_tvalid = 1'b0;
    idle("both resets, idle");
    phase = "both resets, traffic";
    send_block(1'b1);

    $display("[%0d] xcheck: %0d cycles sampled, %0d misses", cycle, samples, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL (%0d misses)", errors);
    $finish;
  end

endmodule
