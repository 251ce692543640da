// AXI4-Lite register file

module dwb_regs (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        axil_sync_rst_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [2:0]  cfg_pass_count,
  output logic [3:0]  cfg_seg_len_log2,
  output logic [3:0]  cfg_repeat_log2,
  output logic [7:0]  cfg_noise_scale,

  input  logic [15:0] block_count,
  input  logic [15:0] drop_count,
  input  logic [3:0]  status
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] PASS_COUNT = 6'h00;
  localparam logic [5:0] SEG_LEN_LOG2 = 6'h01;
  localparam logic [5:0] REPEAT_LOG2 = 6'h02;
  localparam logic [5:0] NOISE_SCALE = 6'h03;
  localparam logic [5:0] BEAM_THRESHOLD = 6'h04;
  localparam logic [5:0] BLOCK_COUNT = 6'h05;
  localparam logic [5:0] DROP_COUNT = 6'h06;
  localparam logic [5:0] STATUS = 6'h07;

  logic        aw_valid_in_q;
  logic [5:0]  aw_word_in_q;
  logic        w_valid_in_q;
  logic [31:0] w_data_in_q;
  logic [3:0]  w_strb_in_q;
  logic        ar_valid_in_q;
  logic [5:0]  ar_word_in_q;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        aw_open_q;
  logic        w_open_q;
  logic        ar_open_q;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;

  logic        aw_full_q;
  logic [5:0]  aw_word_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic        w_strb_ok_q;
  logic        commit;
  logic        write_legal;
  logic        write_field;

  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic        read_legal;

  logic [2:0]  pass_count_q;
  logic [3:0]  seg_len_log2_q;
  logic [3:0]  repeat_log2_q;
  logic [7:0]  noise_scale_q;

  // Register the channel inputs
  always_ff @(posedge axil_clk) begin
    aw_valid_in_q <= s_axil_awvalid;
    aw_word_in_q <= s_axil_awaddr[7:2];
    w_valid_in_q <= s_axil_wvalid;
    w_data_in_q <= s_axil_wdata;
    w_strb_in_q <= s_axil_wstrb;
    ar_valid_in_q <= s_axil_arvalid;
    ar_word_in_q <= s_axil_araddr[7:2];
  end

  // Open each ready for single cycles
  // The inputs are registered, so a transfer is only seen one cycle after it happens.
  // Ready therefore rises at most every other cycle and stays low after a transfer.
  assign aw_fire = aw_valid_in_q & aw_open_q;
  assign w_fire = w_valid_in_q & w_open_q;
  assign ar_fire = ar_valid_in_q & ar_open_q;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= axil_sync_rst_n & ~awready_q & ~aw_fire & ~aw_full_q & ~bvalid_q;
      wready_q <= axil_sync_rst_n & ~wready_q & ~w_fire & ~w_full_q & ~bvalid_q;
      arready_q <= axil_sync_rst_n & ~arready_q & ~ar_fire & ~rvalid_q;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_sync_rst_n) begin
      aw_open_q <= 1'b0;
      w_open_q <= 1'b0;
      ar_open_q <= 1'b0;
    end else begin
      aw_open_q <= awready_q;
      w_open_q <= wready_q;
      ar_open_q <= arready_q;
    end
  end

  // Hold the write address and data until both are in
  always_ff @(posedge axil_clk) begin
    if (!axil_sync_rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
    end else begin
      if (aw_fire) begin
        aw_full_q <= 1'b1;
      end else if (commit) begin
        aw_full_q <= 1'b0;
      end
      if (w_fire) begin
        w_full_q <= 1'b1;
      end else if (commit) begin
        w_full_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_sync_rst_n) begin
      aw_word_q <= 6'd0;
      w_data_q <= 32'd0;
      w_strb_ok_q <= 1'b0;
    end else begin
      if (aw_fire) begin
        aw_word_q <= aw_word_in_q;
      end
      if (w_fire) begin
        w_data_q <= w_data_in_q;
        w_strb_ok_q <= w_strb_in_q == 4'b1111;
      end
    end
  end

  // Check the written value
  assign commit = aw_full_q & w_full_q;

  always_comb begin
    write_field = 1'b0;
    write_legal = 1'b0;
    case (aw_word_q)
      PASS_COUNT: begin
        write_field = 1'b1;
        write_legal = (w_data_q >= 32'd1) && (w_data_q <= 32'd4);
      end
      SEG_LEN_LOG2: begin
        write_field = 1'b1;
        write_legal = (w_data_q >= 32'd4) && (w_data_q <= 32'd8);
      end
      REPEAT_LOG2: begin
        write_field = 1'b1;
        write_legal = w_data_q <= 32'd8;
      end
      NOISE_SCALE: begin
        write_field = 1'b1;
        write_legal = w_data_q <= 32'd255;
      end
      BEAM_THRESHOLD: begin
        write_legal = 1'b1;
      end
      default: begin
        write_legal = 1'b0;
      end
    endcase
    write_legal = write_legal & w_strb_ok_q;
  end

  // Write the configuration
  always_ff @(posedge axil_clk) begin
    if (!axil_sync_rst_n) begin
      pass_count_q <= 3'd3;
      seg_len_log2_q <= 4'd4;
      repeat_log2_q <= 4'd4;
      noise_scale_q <= 8'd16;
    end else if (commit && write_legal && write_field) begin
      case (aw_word_q)
        PASS_COUNT: pass_count_q <= w_data_q[2:0];
        SEG_LEN_LOG2: seg_len_log2_q <= w_data_q[3:0];
        REPEAT_LOG2: repeat_log2_q <= w_data_q[3:0];
        default: noise_scale_q <= w_data_q[7:0];
      endcase
    end
  end

  // Answer the write
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      bvalid_q <= 1'b0;
    end else if (bvalid_q) begin
      bvalid_q <= ~s_axil_bready;
    end else begin
      bvalid_q <= commit;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_sync_rst_n) begin
      bresp_q <= OKAY;
    end else if (commit) begin
      bresp_q <= write_legal ? OKAY : SLVERR;
    end
  end

  // Select the read value
  always_comb begin
    read_legal = 1'b1;
    case (ar_word_in_q)
      PASS_COUNT: read_value = {29'd0, pass_count_q};
      SEG_LEN_LOG2: read_value = {28'd0, seg_len_log2_q};
      REPEAT_LOG2: read_value = {28'd0, repeat_log2_q};
      NOISE_SCALE: read_value = {24'd0, noise_scale_q};
      BEAM_THRESHOLD: read_value = 32'd0;
      BLOCK_COUNT: read_value = {16'd0, block_count};
      DROP_COUNT: read_value = {16'd0, drop_count};
      STATUS: read_value = {28'd0, status};
      default: begin
        read_value = 32'd0;
        read_legal = 1'b0;
      end
    endcase
  end

  // Answer the read
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      rvalid_q <= 1'b0;
    end else if (rvalid_q) begin
      rvalid_q <= ~s_axil_rready;
    end else begin
      rvalid_q <= ar_fire;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_sync_rst_n) begin
      rdata_q <= 32'd0;
      rresp_q <= OKAY;
    end else if (ar_fire) begin
      rdata_q <= read_value;
      rresp_q <= read_legal ? OKAY : SLVERR;
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;
  assign cfg_pass_count = pass_count_q;
  assign cfg_seg_len_log2 = seg_len_log2_q;
  assign cfg_repeat_log2 = repeat_log2_q;
  assign cfg_noise_scale = noise_scale_q;

  // Check one write at a time
  property write_commits_once;
    @(posedge axil_clk) disable iff (!axil_rst_n)
      commit |=> !commit;
  endproperty
  assert property (write_commits_once);

  property no_second_address;
    @(posedge axil_clk) disable iff (!axil_rst_n)
      aw_fire |-> !aw_full_q;
  endproperty
  assert property (no_second_address);

endmodule
