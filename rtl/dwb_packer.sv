// Ingress packer

module dwb_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         write_valid,
  output logic         write_bank,
  output logic         write_odd,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         write_block_end,

  input  logic         block_landed,
  input  logic         block_landed_bank,
  input  logic [1:0]   bank_release,
  output logic [1:0]   bank_full,

  output logic [15:0]  drop_count
);

  logic [127:0] beat_data_q;
  logic         beat_last_q;
  logic         beat_valid_q;
  logic         ready_q;
  logic         ready_seen_q;

  logic         beat_accept;
  logic         beat_final;
  logic         block_complete;
  logic         block_drop;
  logic [8:0]   beat_count_q;
  logic [8:0]   beat_count_next;
  logic         fill_bank_q;
  logic         fill_bank_next;
  logic [1:0]   bank_full_q;
  logic         ready_next;

  logic         write_valid_q;
  logic         write_bank_q;
  logic         write_odd_q;
  logic [7:0]   write_address_q;
  logic [127:0] write_data_q;
  logic         write_block_end_q;

  logic         drop_pulse_q;
  logic [15:0]  drop_count_q;

  // Register the ingress port
  always_ff @(posedge clk) begin
    beat_data_q <= s_axis_tdata;
    beat_last_q <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      beat_valid_q <= s_axis_tvalid;
      ready_seen_q <= ready_q;
    end
  end

  // Frame blocks by tlast against beat 511
  assign beat_accept = beat_valid_q & ready_seen_q;
  assign beat_final = beat_count_q == 9'd511;
  assign block_complete = beat_accept & beat_last_q & beat_final;
  assign block_drop = beat_accept & (beat_last_q ^ beat_final);

  always_comb begin
    beat_count_next = beat_count_q;
    if (beat_accept) begin
      if (beat_last_q || beat_final) begin
        beat_count_next = 9'd0;
      end else begin
        beat_count_next = beat_count_q + 9'd1;
      end
    end
  end

  assign fill_bank_next = fill_bank_q ^ block_complete;

  // Predict ready one beat ahead
  // The ready register cannot see the beat that arrives with it, so it falls for one
  // cycle whenever that beat could be beat 511 and the other bank is still taken.
  assign ready_next = sync_rst_n
                    & ~bank_full_q[fill_bank_next]
                    & ~(ready_q & (beat_count_next == 9'd511) & bank_full_q[~fill_bank_next]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_count_q <= 9'd0;
      fill_bank_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      beat_count_q <= beat_count_next;
      fill_bank_q <= fill_bank_next;
    end
  end

  // Track full banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full_q <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (block_landed && block_landed_bank == bank[0]) begin
          bank_full_q[bank] <= 1'b1;
        end else if (bank_release[bank]) begin
          bank_full_q[bank] <= 1'b0;
        end
      end
    end
  end

  // Drive the write bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_block_end_q <= 1'b0;
    end else begin
      write_valid_q <= beat_accept;
      write_block_end_q <= block_complete;
    end
  end

  // Load the beat data on every clock, qualified by write_valid, to keep the
  // accept decision off 128 enables
  always_ff @(posedge clk) begin
    write_data_q <= beat_data_q;
    if (beat_accept) begin
      write_bank_q <= fill_bank_q;
      write_odd_q <= beat_count_q[0];
      write_address_q <= beat_count_q[8:1];
    end
  end

  // Count dropped blocks
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      drop_pulse_q <= 1'b0;
      drop_count_q <= 16'd0;
    end else begin
      drop_pulse_q <= block_drop;
      drop_count_q <= drop_count_q + {15'd0, drop_pulse_q};
    end
  end

  assign s_axis_tready = ready_q;
  assign write_valid = write_valid_q;
  assign write_bank = write_bank_q;
  assign write_odd = write_odd_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign write_block_end = write_block_end_q;
  assign bank_full = bank_full_q;
  assign drop_count = drop_count_q;

  // Check bank hand-over
  property landed_bank_was_free;
    @(posedge clk) disable iff (!rst_n)
      block_landed |-> !bank_full_q[block_landed_bank];
  endproperty
  assert property (landed_bank_was_free);

  property released_bank_was_full;
    @(posedge clk) disable iff (!rst_n)
      bank_release != 2'b00 |-> (bank_release & ~bank_full_q) == 2'b00;
  endproperty
  assert property (released_bank_was_full);

  property beat_only_into_free_bank;
    @(posedge clk) disable iff (!rst_n)
      beat_accept |-> !bank_full_q[fill_bank_q];
  endproperty
  assert property (beat_only_into_free_bank);

endmodule
