module dpe_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  // gather
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_exp,
  input  logic [6:0]   in_k,
  input  logic         in_frame,
  // CFAR word, valid while the last stage holds an odd bin
  output logic         out_valid,
  output logic [33:0]  out_word,
  output logic         out_sat,
  output logic         busy
);

  logic stage_clk;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic pair_valid;

  dpe_clk_gate u_gate (
    .clk       (clk),
    .enable    (advance && (in_valid || busy)),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // bin flags: odd bin, first pair of the range bin, frame start
  typedef struct packed {
    logic odd;
    logic first;
    logic frame;
  } flags_t;

  flags_t s1_flags;
  flags_t s2_flags;
  flags_t s3_flags;
  flags_t s4_flags;
  flags_t s5_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || pair_valid;

  // magnitudes of the components and the largest exponent
  logic [15:0] s1_abs [8];
  logic [15:0] s1_exp;
  logic [3:0]  s1_max;
  logic [3:0]  max_01;
  logic [3:0]  max_23;

  assign max_01 = in_exp[3:0] > in_exp[7:4] ? in_exp[3:0] : in_exp[7:4];
  assign max_23 = in_exp[11:8] > in_exp[15:12] ? in_exp[11:8] : in_exp[15:12];

  always_ff @(posedge stage_clk) begin
    for (int v = 0; v < 8; v++) begin
      s1_abs[v] <= in_data[16*v+15] ? 16'(-in_data[16*v +: 16]) : in_data[16*v +: 16];
    end
    s1_exp <= in_exp;
    s1_max <= max_01 > max_23 ? max_01 : max_23;
    s1_flags <= '{odd: in_k[0], first: in_k[6:1] == 6'd0, frame: in_frame};
  end

  // approximate magnitude of each channel and its distance to the largest exponent
  logic [15:0] s2_magnitude [4];
  logic [3:0]  s2_distance [4];
  logic [3:0]  s2_max;

  always_ff @(posedge stage_clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [15:0] larger;
      logic [15:0] smaller;
      if (s1_abs[2*c] > s1_abs[2*c+1]) begin
        larger = s1_abs[2*c];
        smaller = s1_abs[2*c+1];
      end else begin
        larger = s1_abs[2*c+1];
        smaller = s1_abs[2*c];
      end
      s2_magnitude[c] <= larger + {1'b0, smaller[15:1]};
      s2_distance[c] <= s1_max - s1_exp[4*c +: 4];
    end
    s2_max <= s1_max;
    s2_flags <= s1_flags;
  end

  // alignment
  logic [15:0] s3_aligned [4];
  logic [3:0]  s3_max;

  always_ff @(posedge stage_clk) begin
    for (int c = 0; c < 4; c++) begin
      s3_aligned[c] <= s2_magnitude[c] >> s2_distance[c];
    end
    s3_max <= s2_max;
    s3_flags <= s2_flags;
  end

  // sum
  logic [17:0] s4_sum;
  logic [3:0]  s4_max;

  always_ff @(posedge stage_clk) begin
    s4_sum <= {2'b0, s3_aligned[0]} + {2'b0, s3_aligned[1]} + {2'b0, s3_aligned[2]} + {2'b0, s3_aligned[3]};
    s4_max <= s3_max;
    s4_flags <= s3_flags;
  end

  // field exponent before rounding, and the shift that goes with it
  logic [17:0] s5_sum;
  logic [3:0]  s5_exp;
  logic        s5_over;
  logic [4:0]  s5_amount;
  logic [4:0]  length;
  logic [5:0]  raw;

  always_comb begin
    length = '0;
    for (int b = 0; b < 18; b++) begin
      if (s4_sum[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  assign raw = {1'b0, length} + {2'b0, s4_max};

  always_ff @(posedge stage_clk) begin
    s5_sum <= s4_sum;
    // raw - 14 is the exponent once the sum has more bits than the field
    if (length == 5'd0 || raw <= 6'd14) begin
      s5_exp <= 4'd0;
      s5_over <= 1'b0;
      s5_amount <= {1'b0, ~s4_max};
    end else begin
      s5_exp <= 4'(raw - 6'd14);
      s5_over <= raw > 6'd29;
      s5_amount <= length + 5'd1;
    end
    s5_flags <= s4_flags;
  end

  // round half up, where a carry to 4096 moves the field to the next exponent
  logic [31:0] scaled;
  logic [13:0] rounded;
  logic [15:0] field;
  logic        saturated;

  assign scaled = {s5_sum, 14'b0} >> s5_amount;
  assign rounded = {1'b0, scaled[13:1]} + {13'b0, scaled[0]};

  always_comb begin
    saturated = 1'b0;
    if (s5_over || (rounded[12] && s5_exp == 4'd15)) begin
      field = 16'hFFFF;
      saturated = 1'b1;
    end else if (rounded[12]) begin
      field = {s5_exp + 4'd1, 12'd2048};
    end else begin
      field = {s5_exp, rounded[11:0]};
    end
  end

  // pairing of two bins a word
  logic [15:0] pair_field;
  logic        pair_first;
  logic        pair_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (advance && s5_valid) begin
      pair_valid <= !s5_flags.odd;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (s5_valid && !s5_flags.odd) begin
      pair_field <= field;
      pair_first <= s5_flags.first;
      pair_frame <= s5_flags.frame;
    end
  end

  assign out_valid = s5_valid && s5_flags.odd;
  assign out_sat = s5_valid && saturated;
  assign out_word = {pair_frame && pair_first, pair_first, field, pair_field};

endmodule
