// Block and pass sequencer

module dwb_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  input  logic [2:0]  cfg_pass_count,
  input  logic [3:0]  cfg_seg_len_log2,
  input  logic [3:0]  cfg_repeat_log2,
  input  logic [7:0]  cfg_noise_scale,

  input  logic [1:0]  bank_full,
  output logic [1:0]  bank_release,

  input  logic        drain_done,
  input  logic        drain_done_buffer,

  output logic        est_read,
  output logic        est_init,
  output logic [5:0]  est_addr,

  output logic        slot_valid,
  output logic        seg_first,
  output logic        seg_half,
  output logic        seg_last,
  output logic [3:0]  seg_len_log2,
  output logic        read_bank,
  output logic [7:0]  read_address,

  output logic [7:0]  entry_symbol,
  output logic        entry_first_repeat,
  output logic        entry_first_pass,
  output logic        entry_write_buffer,
  output logic        entry_block_first,
  output logic        entry_block_last,
  output logic [7:0]  block_noise_scale,
  output logic [8:0]  block_symbol_count,

  output logic [15:0] block_count,
  output logic [3:0]  status
);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    HOLD,
    GAP,
    SLOT
  } state_t;

  typedef struct packed {
    logic       seg_first;
    logic       seg_half;
    logic       seg_last;
    logic [3:0] seg_len_log2;
    logic       bank;
    logic [7:0] address;
    logic [7:0] symbol;
    logic       first_repeat;
    logic       first_pass;
    logic       write_buffer;
    logic       block_first;
    logic       block_last;
  } slot_t;

  state_t      state_q;
  state_t      state_next;
  logic [5:0]  init_address_q;
  logic [1:0]  gap_beam_q;
  logic [1:0]  slot_cycle_q;
  logic [7:0]  entry_q;
  logic [2:0]  pass_q;
  logic [4:0]  writeback_wait_q;
  logic        write_buffer_q;
  logic        next_bank_q;
  logic        active_bank_q;
  logic [1:0]  busy_q;
  logic [1:0]  release_q;

  logic [2:0]  block_pass_count_q;
  logic [3:0]  block_seg_len_log2_q;
  logic [3:0]  block_repeat_log2_q;
  logic [7:0]  block_noise_scale_q;

  logic [7:0]  segment_mask;
  logic [7:0]  repeat_mask;
  logic [3:0]  segment_index;
  logic        segment_end;
  logic        pass_end;
  logic        last_pass;
  logic        slot_end;
  logic        slot_start;
  logic        writeback_done;
  logic        buffer_free;
  logic        one_segment;
  logic        pass_may_start;
  logic        block_may_start;
  logic        pass_start;
  logic        block_start;
  logic        block_end;
  logic        pass_advance;

  logic        est_read_q;
  logic        est_init_q;
  logic [5:0]  est_addr_q;
  logic        slot_issue_valid_q;
  slot_t       slot_issue_q;
  logic        slot_valid_q;
  slot_t       slot_q;

  logic        block_end_pulse_q;
  logic [15:0] block_count_q;
  logic [3:0]  status_sample_q;
  logic [3:0]  status_q;

  // Decode the entry position
  assign segment_mask = 8'hFF >> (4'd8 - block_seg_len_log2_q);
  assign repeat_mask = ~(8'hFF << block_repeat_log2_q);
  assign segment_index = 4'(entry_q >> block_seg_len_log2_q);
  assign segment_end = (entry_q | ~segment_mask) == 8'hFF;
  assign pass_end = entry_q == 8'hFF;
  assign last_pass = pass_q == block_pass_count_q;
  assign slot_start = (state_q == SLOT) && (slot_cycle_q == 2'd0);
  assign slot_end = slot_cycle_q == 2'd3;

  // Decide whether a pass or a block may start
  // A one-segment pass, or the first pass after one, reads the words that the pass
  // before it is still writing back, so it waits for the write-back counter.
  assign writeback_done = writeback_wait_q == 5'd23;
  assign buffer_free = !busy_q[!write_buffer_q];
  assign one_segment = block_seg_len_log2_q == 4'd8;
  assign pass_may_start = buffer_free && (!one_segment || writeback_done);
  assign block_may_start = bank_full[next_bank_q]
                        && buffer_free
                        && (!(one_segment || cfg_seg_len_log2 == 4'd8) || writeback_done);

  // Select the next state
  always_comb begin
    state_next = state_q;
    pass_start = 1'b0;
    block_start = 1'b0;
    block_end = 1'b0;
    pass_advance = 1'b0;
    case (state_q)
      INIT: begin
        if (init_address_q == 6'd63) begin
          state_next = IDLE;
        end
      end
      // A start from IDLE or HOLD can put its first estimate reads on the
      // previous pass's last write-backs, which the store's single port
      // would lose, so it also waits for the write-back counter.
      IDLE: begin
        if (block_may_start && writeback_done) begin
          state_next = GAP;
          block_start = 1'b1;
        end
      end
      HOLD: begin
        if (pass_may_start && writeback_done) begin
          state_next = GAP;
          pass_start = 1'b1;
        end
      end
      GAP: begin
        if (gap_beam_q == 2'd3) begin
          state_next = SLOT;
        end
      end
      SLOT: begin
        if (slot_end && segment_end) begin
          if (!pass_end) begin
            state_next = GAP;
          end else if (!last_pass) begin
            pass_advance = 1'b1;
            if (pass_may_start) begin
              state_next = GAP;
              pass_start = 1'b1;
            end else begin
              state_next = HOLD;
            end
          end else begin
            block_end = 1'b1;
            if (block_may_start) begin
              state_next = GAP;
              block_start = 1'b1;
            end else begin
              state_next = IDLE;
            end
          end
        end
      end
      default: begin
        state_next = INIT;
      end
    endcase
  end

  // Step the state and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= INIT;
      init_address_q <= 6'd0;
      gap_beam_q <= 2'd0;
      slot_cycle_q <= 2'd0;
      entry_q <= 8'd0;
      pass_q <= 3'd1;
      write_buffer_q <= 1'b1;
      next_bank_q <= 1'b0;
      active_bank_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (state_q == INIT) begin
        init_address_q <= init_address_q + 6'd1;
      end
      if (state_q == GAP) begin
        gap_beam_q <= gap_beam_q + 2'd1;
      end
      if (state_q == SLOT) begin
        slot_cycle_q <= slot_cycle_q + 2'd1;
        if (slot_end) begin
          entry_q <= entry_q + 8'd1;
        end
      end
      if (block_start) begin
        pass_q <= 3'd1;
      end else if (pass_advance) begin
        pass_q <= pass_q + 3'd1;
      end
      if (block_start || pass_start) begin
        write_buffer_q <= !write_buffer_q;
      end
      if (block_start) begin
        active_bank_q <= next_bank_q;
        next_bank_q <= !next_bank_q;
      end
    end
  end

  // Copy the configuration at block start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_pass_count_q <= 3'd3;
      block_seg_len_log2_q <= 4'd4;
      block_repeat_log2_q <= 4'd4;
      block_noise_scale_q <= 8'd16;
    end else if (block_start) begin
      block_pass_count_q <= cfg_pass_count;
      block_seg_len_log2_q <= cfg_seg_len_log2;
      block_repeat_log2_q <= cfg_repeat_log2;
      block_noise_scale_q <= cfg_noise_scale;
    end
  end

  // Count cycles since the last sample read of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_wait_q <= 5'd23;
    end else if (slot_start && pass_end) begin
      writeback_wait_q <= 5'd1;
    end else if (!writeback_done) begin
      writeback_wait_q <= writeback_wait_q + 5'd1;
    end
  end

  // Mark buffers that wait for the egress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 2'b00;
      release_q <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (block_end && write_buffer_q == buffer[0]) begin
          busy_q[buffer] <= 1'b1;
        end else if (drain_done && drain_done_buffer == buffer[0]) begin
          busy_q[buffer] <= 1'b0;
        end
        release_q[buffer] <= block_end && active_bank_q == buffer[0];
      end
    end
  end

  // Issue estimate commands one cycle ahead of the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_read_q <= 1'b0;
      est_init_q <= 1'b0;
      est_addr_q <= 6'd0;
    end else begin
      est_read_q <= state_q == GAP;
      est_init_q <= state_q == INIT;
      if (state_q == INIT) begin
        est_addr_q <= init_address_q;
      end else begin
        est_addr_q <= {segment_index, gap_beam_q};
      end
    end
  end

  // Issue the slot two cycles after its state
  // The sample read trails the estimate command by one more register, which puts
  // the read of beam j's word exactly four cycles before the segment's first entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_issue_valid_q <= 1'b0;
      slot_valid_q <= 1'b0;
    end else begin
      slot_issue_valid_q <= slot_start;
      slot_valid_q <= slot_issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_issue_q.seg_first <= (entry_q & segment_mask) == 8'd0;
      slot_issue_q.seg_half <= (entry_q & segment_mask & ~(segment_mask >> 1)) != 8'd0;
      slot_issue_q.seg_last <= segment_end;
      slot_issue_q.seg_len_log2 <= block_seg_len_log2_q;
      slot_issue_q.bank <= active_bank_q;
      slot_issue_q.address <= entry_q;
      slot_issue_q.symbol <= entry_q >> block_repeat_log2_q;
      slot_issue_q.first_repeat <= (entry_q & repeat_mask) == 8'd0;
      slot_issue_q.first_pass <= pass_q == 3'd1;
      slot_issue_q.write_buffer <= write_buffer_q;
      slot_issue_q.block_first <= (pass_q == 3'd1) && (entry_q == 8'd0);
      slot_issue_q.block_last <= last_pass && pass_end;
    end
    if (slot_issue_valid_q) begin
      slot_q <= slot_issue_q;
    end
  end

  // Count finished blocks and sample the status
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      block_end_pulse_q <= 1'b0;
      block_count_q <= 16'd0;
      status_sample_q <= 4'd0;
      status_q <= 4'd0;
    end else begin
      block_end_pulse_q <= block_end;
      block_count_q <= block_count_q + {15'd0, block_end_pulse_q};
      status_sample_q <= {busy_q != 2'b00, bank_full, state_q == HOLD || state_q == GAP || state_q == SLOT};
      status_q <= status_sample_q;
    end
  end

  assign bank_release = release_q;
  assign est_read = est_read_q;
  assign est_init = est_init_q;
  assign est_addr = est_addr_q;
  assign slot_valid = slot_valid_q;
  assign seg_first = slot_q.seg_first;
  assign seg_half = slot_q.seg_half;
  assign seg_last = slot_q.seg_last;
  assign seg_len_log2 = slot_q.seg_len_log2;
  assign read_bank = slot_q.bank;
  assign read_address = slot_q.address;
  assign entry_symbol = slot_q.symbol;
  assign entry_first_repeat = slot_q.first_repeat;
  assign entry_first_pass = slot_q.first_pass;
  assign entry_write_buffer = slot_q.write_buffer;
  assign entry_block_first = slot_q.block_first;
  assign entry_block_last = slot_q.block_last;
  assign block_noise_scale = block_noise_scale_q;
  assign block_symbol_count = 9'd256 >> block_repeat_log2_q;
  assign block_count = block_count_q;
  assign status = status_q;

  // Check the pass interlocks
  property pass_never_writes_busy_buffer;
    @(posedge clk) disable iff (!rst_n)
      (pass_start || block_start) |-> !busy_q[!write_buffer_q];
  endproperty
  assert property (pass_never_writes_busy_buffer);

  property block_starts_on_full_bank;
    @(posedge clk) disable iff (!rst_n)
      block_start |-> bank_full[next_bank_q];
  endproperty
  assert property (block_starts_on_full_bank);

  property drain_ends_on_busy_buffer;
    @(posedge clk) disable iff (!rst_n)
      drain_done |-> busy_q[drain_done_buffer];
  endproperty
  assert property (drain_ends_on_busy_buffer);

endmodule
