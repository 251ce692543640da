// Doppler phase rotator

module dwb_rotator (
  input  logic                    clk,
  input  logic                    phase_first,
  input  logic              [1:0] phase_beam,
  input  logic        [3:0][15:0] beam_rate,
  input  logic              [1:0] serial_beam,
  input  logic             [63:0] sample_word,
  output logic signed       [9:0] rotated_i,
  output logic signed       [9:0] rotated_q
);

  logic        [3:0][15:0] phase;
  logic             [15:0] phase_next;
  logic              [7:0] table_index;
  logic signed       [7:0] table_sine;
  logic signed       [7:0] table_cosine;
  logic signed       [7:0] sine;
  logic signed       [7:0] cosine;
  logic             [15:0] serial_sample;
  logic signed       [7:0] sample_i;
  logic signed       [7:0] sample_q;
  logic signed       [3:0] sine_high;
  logic signed       [3:0] cosine_high;
  logic signed       [4:0] sine_low;
  logic signed       [4:0] cosine_low;
  logic signed      [12:0] high_i;
  logic signed      [12:0] high_q;
  logic signed      [12:0] low_i;
  logic signed      [12:0] low_q;
  logic signed      [16:0] sum_i;
  logic signed      [16:0] sum_q;

  // Advance the phase of the beam at the head of the ring. Entries of a
  // segment come every four cycles, so the ring turns in every cycle and
  // needs no enable.
  assign phase_next = phase_first ? 16'd0 : phase[0] + beam_rate[phase_beam];

  always_ff @(posedge clk) begin
    phase[0] <= phase[1];
    phase[1] <= phase[2];
    phase[2] <= phase[3];
    phase[3] <= phase_next;
    table_index <= phase_next[15:8];
  end

  // look up the table and pick the beam's sample
  dwb_phase_table u_table (
    .index  (table_index),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  assign serial_sample = sample_word[16*serial_beam +: 16];

  always_ff @(posedge clk) begin
    sine <= table_sine;
    cosine <= table_cosine;
    sample_i <= serial_sample[7:0];
    sample_q <= serial_sample[15:8];
  end

  // multiply by each nibble of the table values
  assign sine_high = sine[7:4];
  assign cosine_high = cosine[7:4];
  assign sine_low = {1'b0, sine[3:0]};
  assign cosine_low = {1'b0, cosine[3:0]};

  always_ff @(posedge clk) begin
    high_i <= sample_i * cosine_high + sample_q * sine_high;
    high_q <= sample_q * cosine_high - sample_i * sine_high;
    low_i <= sample_i * cosine_low + sample_q * sine_low;
    low_q <= sample_q * cosine_low - sample_i * sine_low;
  end

  // join the nibbles and drop seven fraction bits
  assign sum_i = (high_i <<< 4) + low_i;
  assign sum_q = (high_q <<< 4) + low_q;

  always_ff @(posedge clk) begin
    rotated_i <= sum_i[16:7];
    rotated_q <= sum_q[16:7];
  end

endmodule
