// Posterior egress

module dwb_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        drain_request,
  input  logic        drain_request_buffer,
  input  logic [8:0]  drain_request_count,

  output logic        drain_read,
  output logic        drain_read_buffer,
  output logic [7:0]  drain_read_address,
  input  logic [31:0] drain_read_data,

  output logic        drain_done,
  output logic        drain_done_buffer,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int unsigned DEPTH = 4;

  logic [1:0]       queue_valid_q;
  logic [1:0]       queue_buffer_q;
  logic [1:0][8:0]  queue_count_q;
  logic [1:0]       queue_valid_next;
  logic [1:0]       queue_buffer_next;
  logic [1:0][8:0]  queue_count_next;

  logic [8:0]       issue_address_q;
  logic             issue;
  logic             issue_last;
  logic [2:0]       reserved_q;
  logic             read_q;
  logic             read_last_q;
  logic             read_buffer_q;
  logic [7:0]       read_address_q;
  logic [2:1]       return_valid_q;
  logic [2:1]       return_last_q;

  logic [DEPTH-1:0][32:0] fifo_q;
  logic [1:0]       fifo_write_q;
  logic [1:0]       fifo_read_q;
  logic [2:0]       fifo_fill_q;
  logic             fifo_ready_q;
  logic             push;
  logic             pop;
  logic [2:0]       fill_hold;
  logic [2:0]       fill_pop;
  logic [2:0]       reserved_hold;
  logic [2:0]       reserved_pop;
  logic [1:0]       read_next;
  logic [32:0]      head_word;

  logic             out_valid_q;
  logic             out_last_q;
  logic [31:0]      out_data_q;
  logic             fifo_clk;
  logic             frame_done;
  logic             done_q;
  logic             done_buffer_q;

  // Queue up to two drains
  assign frame_done = out_valid_q & m_axis_tready & out_last_q;

  always_comb begin
    queue_valid_next = queue_valid_q;
    queue_buffer_next = queue_buffer_q;
    queue_count_next = queue_count_q;
    if (frame_done) begin
      queue_valid_next = {1'b0, queue_valid_q[1]};
      queue_buffer_next = {1'b0, queue_buffer_q[1]};
      queue_count_next = {9'd0, queue_count_q[1]};
    end
    if (drain_request) begin
      if (!queue_valid_next[0]) begin
        queue_valid_next[0] = 1'b1;
        queue_buffer_next[0] = drain_request_buffer;
        queue_count_next[0] = drain_request_count;
      end else begin
        queue_valid_next[1] = 1'b1;
        queue_buffer_next[1] = drain_request_buffer;
        queue_count_next[1] = drain_request_count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid_q <= 2'b00;
      queue_buffer_q <= 2'b00;
      queue_count_q <= '0;
    end else begin
      queue_valid_q <= queue_valid_next;
      queue_buffer_q <= queue_buffer_next;
      queue_count_q <= queue_count_next;
    end
  end

  // Issue reads while the FIFO has room for their data
  // A slot is reserved from the read until its word leaves the FIFO, and the check sees
  // a freed slot a cycle after the pop, so words leave four in every five cycles.
  assign issue = queue_valid_q[0]
               & (issue_address_q != queue_count_q[0])
               & (reserved_q != 3'(DEPTH));
  assign issue_last = issue_address_q == queue_count_q[0] - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_address_q <= 9'd0;
      read_q <= 1'b0;
      read_last_q <= 1'b0;
      read_buffer_q <= 1'b0;
      read_address_q <= 8'd0;
      return_valid_q <= 2'b00;
      return_last_q <= 2'b00;
    end else begin
      if (frame_done) begin
        issue_address_q <= 9'd0;
      end else if (issue) begin
        issue_address_q <= issue_address_q + 9'd1;
      end
      read_q <= issue;
      read_last_q <= issue & issue_last;
      if (issue) begin
        read_buffer_q <= queue_buffer_q[0];
        read_address_q <= issue_address_q[7:0];
      end
      return_valid_q <= {return_valid_q[1], read_q};
      return_last_q <= {return_last_q[1], read_last_q};
    end
  end

  // Buffer the returned words
  // Every counter step below is worked out from registers, and tready only selects
  // between the results because it arrives late in the cycle.
  assign push = return_valid_q[2];
  assign pop = fifo_ready_q & (~out_valid_q | m_axis_tready);

  assign fill_hold = fifo_fill_q + {2'd0, push};
  assign fill_pop = fill_hold - 3'd1;
  assign reserved_hold = reserved_q + {2'd0, issue};
  assign reserved_pop = reserved_hold - 3'd1;
  assign read_next = fifo_read_q + 2'd1;
  assign head_word = fifo_q[fifo_read_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_fill_q <= 3'd0;
      fifo_ready_q <= 1'b0;
      reserved_q <= 3'd0;
    end else begin
      if (push) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (pop) begin
        fifo_read_q <= read_next;
        fifo_fill_q <= fill_pop;
        fifo_ready_q <= fill_pop != 3'd0;
        reserved_q <= reserved_pop;
      end else begin
        fifo_fill_q <= fill_hold;
        fifo_ready_q <= fill_hold != 3'd0;
        reserved_q <= reserved_hold;
      end
    end
  end

  // Gate the FIFO's clock on a push
  // The entries keep their load condition too, so the gate only saves power.
  dwb_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      fifo_q[fifo_write_q] <= {return_last_q[2], drain_read_data};
    end
  end

  // Drive the output register
  // tready acts on this register directly, so a stalled word holds and the next word
  // loads in the same cycle as a transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      out_data_q <= 32'd0;
    end else if (pop) begin
      out_valid_q <= 1'b1;
      {out_last_q, out_data_q} <= head_word;
    end else if (m_axis_tready) begin
      out_valid_q <= 1'b0;
    end
  end

  // Release the buffer after its last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      done_buffer_q <= 1'b0;
    end else begin
      done_q <= frame_done;
      if (frame_done) begin
        done_buffer_q <= queue_buffer_q[0];
      end
    end
  end

  assign drain_read = read_q;
  assign drain_read_buffer = read_buffer_q;
  assign drain_read_address = read_address_q;
  assign drain_done = done_q;
  assign drain_done_buffer = done_buffer_q;
  assign m_axis_tdata = out_data_q;
  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tlast = out_last_q;

  // Check queue and FIFO limits
  property queue_has_room;
    @(posedge clk) disable iff (!rst_n)
      drain_request |-> !(&queue_valid_q) || frame_done;
  endproperty
  assert property (queue_has_room);

  property fifo_has_room;
    @(posedge clk) disable iff (!rst_n)
      push |-> fifo_fill_q != 3'(DEPTH) || pop;
  endproperty
  assert property (fifo_has_room);

  property last_word_ends_drain;
    @(posedge clk) disable iff (!rst_n)
      push && return_last_q[2] |-> !issue && issue_address_q == queue_count_q[0];
  endproperty
  assert property (last_word_ends_drain);

endmodule
