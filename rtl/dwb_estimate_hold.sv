// Held estimates

module dwb_estimate_hold (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load_valid,
  input  logic [5:0]        load_address,
  input  logic [63:0]       load_word,
  input  logic              release_valid,
  input  logic [1:0]        release_beam,
  input  logic [1:0]        shift_beam,
  input  logic [1:0]        writeback_beam,
  output logic [3:0][15:0]  gain_i,
  output logic [3:0][15:0]  gain_q,
  output logic [3:0][15:0]  rate,
  output logic [3:0]        update_power_log2,
  output logic [15:0]       update_rate,
  output logic [3:0]        update_segment
);

  function automatic logic [3:0] floor_log2(input logic [15:0] value);
    floor_log2 = 4'd0;
    for (int b = 1; b < 16; b++) begin
      if (value[b])
        floor_log2 = 4'(b);
    end
  endfunction

  wire  [15:0] held_gain_i [4];
  wire  [15:0] held_gain_q [4];
  wire  [15:0] held_rate [4];
  wire  [3:0]  held_power_log2 [4];
  wire  [3:0]  held_segment [4];
  wire  [15:0] outgoing_rate [4];
  wire  [3:0]  outgoing_power_log2 [4];
  wire  [3:0]  outgoing_segment [4];
  logic [3:0]  load_power_log2;
  logic [3:0]  load_enable;
  logic [3:0]  beam_clk;
  logic [3:0]  reloaded;

  // keep only the position of the power's leading one
  assign load_power_log2 = floor_log2(load_word[63:48]);

  for (genvar beam = 0; beam < 4; beam++) begin : g_beam

    logic [15:0] word_gain_i;
    logic [15:0] word_gain_q;
    logic [15:0] word_rate;
    logic [3:0]  word_power_log2;
    logic [3:0]  word_segment;
    logic [15:0] last_rate;
    logic [3:0]  last_power_log2;
    logic [3:0]  last_segment;

    assign load_enable[beam] = load_valid && load_address[1:0] == 2'(beam);

    dwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_enable[beam]),
      .test_enable (scan_en),
      .gated_clk   (beam_clk[beam])
    );

    // load the new segment's word and keep the outgoing one for its update
    always_ff @(posedge beam_clk[beam]) begin
      word_gain_i <= load_word[15:0];
      word_gain_q <= load_word[31:16];
      word_rate <= load_word[47:32];
      word_power_log2 <= load_power_log2;
      word_segment <= load_address[5:2];
      last_rate <= word_rate;
      last_power_log2 <= word_power_log2;
      last_segment <= word_segment;
    end

    assign held_gain_i[beam] = word_gain_i;
    assign held_gain_q[beam] = word_gain_q;
    assign held_rate[beam] = word_rate;
    assign held_power_log2[beam] = word_power_log2;
    assign held_segment[beam] = word_segment;
    assign outgoing_rate[beam] = last_rate;
    assign outgoing_power_log2[beam] = last_power_log2;
    assign outgoing_segment[beam] = last_segment;

    // Mark a beam whose held word was replaced after its segment's last entry.
    // The update then takes the outgoing copy, and takes the held word when no
    // gap has followed yet (idle or hold after the segment).
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        reloaded[beam] <= 1'b0;
      else if (load_enable[beam])
        reloaded[beam] <= 1'b1;
      else if (release_valid && release_beam == 2'(beam))
        reloaded[beam] <= 1'b0;
    end

  end

  assign gain_i = {held_gain_i[3], held_gain_i[2], held_gain_i[1], held_gain_i[0]};
  assign gain_q = {held_gain_q[3], held_gain_q[2], held_gain_q[1], held_gain_q[0]};
  assign rate = {held_rate[3], held_rate[2], held_rate[1], held_rate[0]};

  // select the words of the beams under update
  assign update_power_log2 = reloaded[shift_beam] ? outgoing_power_log2[shift_beam] : held_power_log2[shift_beam];
  assign update_rate = reloaded[writeback_beam] ? outgoing_rate[writeback_beam] : held_rate[writeback_beam];
  assign update_segment = reloaded[writeback_beam] ? outgoing_segment[writeback_beam] : held_segment[writeback_beam];

endmodule
