module dpe_recomp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  // gather
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_exp,
  input  logic         in_first,
  input  logic         in_frame,
  // packed cube word, valid while the last stage holds a bin
  output logic         out_valid,
  output logic [63:0]  out_word,
  output logic         out_sat,
  output logic         busy
);

  logic stage_clk;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;

  dpe_clk_gate u_gate (
    .clk       (clk),
    .enable    (advance && (in_valid || busy)),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid;

  // lower bound of the exponent from each channel's width
  logic [127:0] s1_data;
  logic [15:0]  s1_exp;
  logic [4:0]   s1_need [4];
  logic         s1_first;
  logic         s1_frame;

  function automatic logic [4:0] need(input logic [31:0] sample, input logic [3:0] exponent);
    logic [14:0] bits;
    logic [4:0]  length;
    logic [5:0]  total;
    bits = (sample[30:16] ^ {15{sample[31]}}) | (sample[14:0] ^ {15{sample[15]}});
    length = '0;
    for (int b = 0; b < 15; b++) begin
      if (bits[b]) begin
        length = 5'(b + 1);
      end
    end
    total = {1'b0, length} + {2'b0, exponent};
    // a zero sample fits every exponent, any other needs at least width + E - 9 with width = length + 1
    if (sample == 32'b0 || total <= 6'd8) begin
      need = '0;
    end else begin
      need = 5'(total - 6'd8);
    end
  endfunction

  always_ff @(posedge stage_clk) begin
    s1_data <= in_data;
    s1_exp <= in_exp;
    s1_first <= in_first;
    s1_frame <= in_frame;
    for (int c = 0; c < 4; c++) begin
      s1_need[c] <= need(in_data[32*c +: 32], in_exp[4*c +: 4]);
    end
  end

  // base exponent
  logic [127:0] s2_data;
  logic [15:0]  s2_exp;
  logic [3:0]   s2_base;
  logic         s2_first;
  logic         s2_frame;
  logic [4:0]   high_01;
  logic [4:0]   high_23;
  logic [4:0]   highest;

  assign high_01 = s1_need[0] > s1_need[1] ? s1_need[0] : s1_need[1];
  assign high_23 = s1_need[2] > s1_need[3] ? s1_need[2] : s1_need[3];
  assign highest = high_01 > high_23 ? high_01 : high_23;

  always_ff @(posedge stage_clk) begin
    s2_data <= s1_data;
    s2_exp <= s1_exp;
    s2_base <= highest[4] ? 4'd15 : highest[3:0];
    s2_first <= s1_first;
    s2_frame <= s1_frame;
  end

  // each value at the base exponent with two extra fraction bits, saturated to 10 bits
  logic [9:0] s3_value [8];
  logic [3:0] s3_base;
  logic       s3_first;
  logic       s3_frame;

  function automatic logic [9:0] scale(input logic [15:0] sample, input logic [3:0] base, input logic [3:0] exponent);
    logic signed [30:0] wide;
    logic [4:0]         amount;
    amount = 5'd15 + {1'b0, base} - {1'b0, exponent};
    wide = {sample, 15'b0};
    wide = wide >>> amount;
    if (!wide[30] && wide[29:9] != 21'b0) begin
      scale = 10'h1FF;
    end else if (wide[30] && wide[29:9] != {21{1'b1}}) begin
      scale = 10'h200;
    end else begin
      scale = wide[9:0];
    end
  endfunction

  always_ff @(posedge stage_clk) begin
    for (int v = 0; v < 8; v++) begin
      s3_value[v] <= scale(s2_data[16*v +: 16], s2_base, s2_exp[4*(v/2) +: 4]);
    end
    s3_base <= s2_base;
    s3_first <= s2_first;
    s3_frame <= s2_frame;
  end

  // round at base - 1, base and base + 1, and take the smallest exponent that fits
  logic [6:0] mantissa_low [8];
  logic [6:0] mantissa_mid [8];
  logic [6:0] mantissa_high [8];
  logic [6:0] mantissa_clamp [8];
  logic       fits_low;
  logic       fits_mid;
  logic       fits_high;
  logic [3:0] exponent;
  logic [6:0] chosen [8];
  logic       saturated;

  function automatic logic fits(input logic [10:0] value);
    fits = value[10:6] == 5'b00000 || value[10:6] == 5'b11111;
  endfunction

  always_comb begin
    fits_low = s3_base != 4'd0;
    fits_mid = 1'b1;
    fits_high = s3_base != 4'd15;
    for (int v = 0; v < 8; v++) begin
      logic [10:0] low;
      logic [10:0] mid;
      logic [10:0] high;
      logic [10:0] value;
      value = {s3_value[v][9], s3_value[v]};
      low = value + 11'd1;
      low = {low[10], low[10:1]};
      mid = {value[10], value[10:1]} + 11'd1;
      mid = {mid[10], mid[10:1]};
      high = {{2{value[10]}}, value[10:2]} + 11'd1;
      high = {high[10], high[10:1]};
      fits_low = fits_low && fits(low);
      fits_mid = fits_mid && fits(mid);
      fits_high = fits_high && fits(high);
      mantissa_low[v] = low[6:0];
      mantissa_mid[v] = mid[6:0];
      mantissa_high[v] = high[6:0];
      if (fits(mid)) begin
        mantissa_clamp[v] = mid[6:0];
      end else begin
        mantissa_clamp[v] = mid[10] ? 7'h40 : 7'h3F;
      end
    end
  end

  always_comb begin
    saturated = 1'b0;
    if (fits_low) begin
      exponent = s3_base - 4'd1;
      chosen = mantissa_low;
    end else if (fits_mid) begin
      exponent = s3_base;
      chosen = mantissa_mid;
    end else if (fits_high) begin
      exponent = s3_base + 4'd1;
      chosen = mantissa_high;
    end else begin
      exponent = 4'd15;
      chosen = mantissa_clamp;
      saturated = 1'b1;
    end
  end

  // packing
  always_comb begin
    out_word = '0;
    out_word[61] = s3_first && s3_frame;
    out_word[60] = s3_first;
    out_word[59:56] = exponent;
    for (int c = 0; c < 4; c++) begin
      out_word[14*c +: 14] = {chosen[2*c+1], chosen[2*c]};
    end
  end

  assign out_valid = s3_valid;
  assign out_sat = s3_valid && saturated;

endmodule
