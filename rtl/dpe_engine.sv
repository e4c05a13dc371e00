module dpe_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_pass_start,
  input  logic        in_pass_end,
  input  logic        in_update,
  input  logic        in_rotate,
  input  logic        in_preset,
  input  logic [1:0]  in_shift,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_twiddle,
  input  logic [1:0]  next_shift,
  output logic [31:0] out_a,
  output logic [31:0] out_b,
  output logic        width_valid,
  output logic        width_update,
  output logic [1:0]  width_flags
);

  // sign-extension constant of the sixteen booth rows
  localparam logic [31:0] ROW_OFFSET = 32'hAAAC_0000;

  function automatic logic [31:0] majority(
    input logic [31:0] first,
    input logic [31:0] second,
    input logic [31:0] third
  );
    return (first & second) | (first & third) | (second & third);
  endfunction

  // radix-4 booth row: {negative, ~sign, 17-bit partial product}
  function automatic logic [18:0] booth_row(
    input logic [14:0] multiplicand,
    input logic [2:0]  digit,
    input logic        flip
  );
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;
    logic [16:0] selected;
    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    negative = digit[2] ^ flip;
    if (one) begin
      magnitude = {{2{multiplicand[14]}}, multiplicand};
    end else if (two) begin
      magnitude = {multiplicand[14], multiplicand, 1'b0};
    end else begin
      magnitude = 17'd0;
    end
    selected = magnitude ^ {17{negative}};
    return {negative, ~selected[16], selected};
  endfunction

  // rows of first * first_multiplier + second * second_multiplier + 2^14, modulo 2^32
  function automatic logic [16:0][31:0] product_rows(
    input logic [14:0] first,
    input logic [15:0] first_multiplier,
    input logic [14:0] second,
    input logic [15:0] second_multiplier,
    input logic        second_flip
  );
    logic [16:0][31:0] rows;
    logic [16:0]       first_bits;
    logic [16:0]       second_bits;
    logic [18:0]       booth;
    logic              first_negative;
    logic              second_negative;
    first_bits = {first_multiplier, 1'b0};
    second_bits = {second_multiplier, 1'b0};
    first_negative = 1'b0;
    second_negative = 1'b0;
    for (int digit = 0; digit < 8; digit++) begin
      booth = booth_row(first, first_bits[2*digit+2 -: 3], 1'b0);
      rows[digit] = ({14'd0, booth[17:0]} << (2 * digit)) | (({31'd0, first_negative} << (2 * digit)) >> 2);
      first_negative = booth[18];
      booth = booth_row(second, second_bits[2*digit+2 -: 3], second_flip);
      rows[digit + 8] = ({14'd0, booth[17:0]} << (2 * digit)) | (({31'd0, second_negative} << (2 * digit)) >> 2);
      second_negative = booth[18];
    end
    // last two corrections and the rounding bit share bits 15:14
    rows[16] = ROW_OFFSET | {16'd0, first_negative | second_negative, ~(first_negative ^ second_negative), 14'd0};
    return rows;
  endfunction

  // wallace tree 17 -> 12 -> 8 -> 6 -> 4 -> 3 -> 2
  function automatic logic [1:0][31:0] carry_save(input logic [16:0][31:0] rows);
    logic [11:0][31:0] level1;
    logic [7:0][31:0]  level2;
    logic [5:0][31:0]  level3;
    logic [3:0][31:0]  level4;
    logic [2:0][31:0]  level5;
    logic [1:0][31:0]  level6;
    for (int group = 0; group < 5; group++) begin
      level1[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      level1[2*group+1] = majority(rows[3*group], rows[3*group+1], rows[3*group+2]) << 1;
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int group = 0; group < 4; group++) begin
      level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = majority(level1[3*group], level1[3*group+1], level1[3*group+2]) << 1;
    end
    for (int group = 0; group < 2; group++) begin
      level3[2*group] = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
      level3[2*group+1] = majority(level2[3*group], level2[3*group+1], level2[3*group+2]) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      level4[2*group] = level3[3*group] ^ level3[3*group+1] ^ level3[3*group+2];
      level4[2*group+1] = majority(level3[3*group], level3[3*group+1], level3[3*group+2]) << 1;
    end
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = majority(level4[0], level4[1], level4[2]) << 1;
    level5[2] = level4[3];
    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = majority(level5[0], level5[1], level5[2]) << 1;
    return level6;
  endfunction

  function automatic logic [1:0] width_of(input logic [15:0] value);
    logic wide;
    wide = value[15] ^ value[14];
    return {wide, wide | (value[14] ^ value[13])};
  endfunction

  logic gated_clk;
  logic busy;

  logic        input_valid;
  logic        input_end;
  logic        input_update;
  logic        input_rotate;
  logic [1:0]  shift;
  logic [31:0] input_a;
  logic [31:0] input_b;
  logic [31:0] input_twiddle;

  logic        add_valid;
  logic        add_end;
  logic        add_update;
  logic [31:0] add_sum;
  logic [14:0] add_difference_i;
  logic [14:0] add_difference_q;
  logic [15:0] add_cos;
  logic [15:0] add_sin;

  logic        compress_valid;
  logic        compress_end;
  logic        compress_update;
  logic [31:0] compress_sum;
  logic [30:0] compress_sum_i;
  logic [30:3] compress_carry_i;
  logic [30:0] compress_sum_q;
  logic [30:3] compress_carry_q;
  logic [1:0][31:0] tree_i;
  logic [1:0][31:0] tree_q;

  logic        low_valid;
  logic        low_end;
  logic        low_update;
  logic [31:0] low_sum;
  logic [1:0][15:0] high_i;
  logic [1:0][15:0] high_q;
  logic        low_carry_i;
  logic        low_carry_q;

  logic        out_valid;
  logic        out_end;
  logic        out_update;
  logic [1:0]  width_running;

  assign busy = in_valid | input_valid | add_valid | compress_valid | low_valid | out_valid | width_valid;

  dpe_clk_gate u_clk_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // control pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_end <= 1'b0;
      input_update <= 1'b0;
      input_rotate <= 1'b0;
      shift <= 2'd0;
      add_valid <= 1'b0;
      add_end <= 1'b0;
      add_update <= 1'b0;
      compress_valid <= 1'b0;
      compress_end <= 1'b0;
      compress_update <= 1'b0;
      low_valid <= 1'b0;
      low_end <= 1'b0;
      low_update <= 1'b0;
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_update <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_end <= in_valid & in_pass_end;
      input_update <= in_update;
      input_rotate <= in_rotate;
      if (in_valid && in_pass_start) begin
        shift <= in_preset ? in_shift : next_shift;
      end
      add_valid <= input_valid;
      add_end <= input_end;
      add_update <= input_update;
      compress_valid <= add_valid;
      compress_end <= add_end;
      compress_update <= add_update;
      low_valid <= compress_valid;
      low_end <= compress_end;
      low_update <= compress_update;
      out_valid <= low_valid;
      out_end <= low_end;
      out_update <= low_update;
    end
  end

  // operands
  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      input_a <= in_a;
      input_b <= in_b;
      input_twiddle <= in_twiddle;
    end
  end

  // pre-shift, add and subtract, quarter-turn twiddle
  logic signed [15:0] scaled_a_i;
  logic signed [15:0] scaled_a_q;
  logic signed [15:0] scaled_b_i;
  logic signed [15:0] scaled_b_q;
  logic [15:0]        difference_i;
  logic [15:0]        difference_q;
  logic [15:0]        cos_selected;
  logic [15:0]        sin_selected;

  assign scaled_a_i = $signed(input_a[31:16]) >>> shift;
  assign scaled_a_q = $signed(input_a[15:0]) >>> shift;
  assign scaled_b_i = $signed(input_b[31:16]) >>> shift;
  assign scaled_b_q = $signed(input_b[15:0]) >>> shift;
  assign difference_i = scaled_a_i - scaled_b_i;
  assign difference_q = scaled_a_q - scaled_b_q;
  assign cos_selected = input_rotate ? 16'(-input_twiddle[15:0]) : input_twiddle[31:16];
  assign sin_selected = input_rotate ? input_twiddle[31:16] : input_twiddle[15:0];

  always_ff @(posedge gated_clk) begin
    if (input_valid) begin
      add_sum[31:16] <= scaled_a_i + scaled_b_i;
      add_sum[15:0] <= scaled_a_q + scaled_b_q;
      add_difference_i <= difference_i[14:0];
      add_difference_q <= difference_q[14:0];
      add_cos <= cos_selected;
      add_sin <= sin_selected;
    end
  end

  // partial products compressed to sum and carry; bit 31 is above the result and carry bits 2:0 are always 0
  assign tree_i = carry_save(product_rows(add_difference_i, add_cos, add_difference_q, add_sin, 1'b0));
  assign tree_q = carry_save(product_rows(add_difference_q, add_cos, add_difference_i, add_sin, 1'b1));

  always_ff @(posedge gated_clk) begin
    if (add_valid) begin
      compress_sum <= add_sum;
      compress_sum_i <= tree_i[0][30:0];
      compress_carry_i <= tree_i[1][30:3];
      compress_sum_q <= tree_q[0][30:0];
      compress_carry_q <= tree_q[1][30:3];
    end
  end

  // final add, low half
  logic [15:0] low_total_i;
  logic [15:0] low_total_q;

  assign low_total_i = {1'b0, compress_sum_i[14:0]} + {1'b0, compress_carry_i[14:3], 3'd0};
  assign low_total_q = {1'b0, compress_sum_q[14:0]} + {1'b0, compress_carry_q[14:3], 3'd0};

  always_ff @(posedge gated_clk) begin
    if (compress_valid) begin
      low_sum <= compress_sum;
      high_i[0] <= compress_sum_i[30:15];
      high_i[1] <= compress_carry_i[30:15];
      high_q[0] <= compress_sum_q[30:15];
      high_q[1] <= compress_carry_q[30:15];
      low_carry_i <= low_total_i[15];
      low_carry_q <= low_total_q[15];
    end
  end

  // final add, high half, gives the rounded result
  always_ff @(posedge gated_clk) begin
    if (low_valid) begin
      out_a <= low_sum;
      out_b[31:16] <= high_i[0] + high_i[1] + {15'd0, low_carry_i};
      out_b[15:0] <= high_q[0] + high_q[1] + {15'd0, low_carry_q};
    end
  end

  // block width of the pass
  logic [1:0] width_now;

  assign width_now = width_of(out_a[31:16]) | width_of(out_a[15:0]) | width_of(out_b[31:16]) | width_of(out_b[15:0]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_running <= 2'd0;
      width_valid <= 1'b0;
      width_update <= 1'b0;
      width_flags <= 2'd0;
    end else begin
      width_valid <= out_valid & out_end;
      if (out_valid) begin
        if (out_end) begin
          width_running <= 2'd0;
          width_update <= out_update;
          width_flags <= width_running | width_now;
        end else begin
          width_running <= width_running | width_now;
        end
      end
    end
  end

endmodule
