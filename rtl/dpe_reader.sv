module dpe_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_off,
  input  logic        scan_en,
  input  logic        tables_ready,
  input  logic        hold_input,
  // cube read stream
  input  logic [63:0] cube_rd_data,
  input  logic        cube_rd_valid,
  output logic        cube_rd_ready,
  // window reads
  output logic        win_req,
  output logic [5:0]  win_addr,
  input  logic [31:0] win_data,
  // load stream
  output logic        ld_valid,
  input  logic        ld_ready,
  output logic [1:0]  ld_chan,
  output logic [6:0]  ld_pos,
  output logic [31:0] ld_data,
  output logic        ld_last,
  output logic [7:0]  ld_shift,
  output logic        ld_frame,
  // status
  output logic        input_sat,
  output logic        marker_err,
  output logic        idle
);

  logic word_clk;
  logic pipe_clk;
  logic pipe_enable;
  logic take;
  logic advance;

  assign take = cube_rd_valid && cube_rd_ready;

  // bin position, dropping words until the first frame start
  logic       synced;
  logic [6:0] chirp;
  logic       keep;

  assign keep = synced || cube_rd_data[61];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      chirp <= '0;
    end else if (take && keep) begin
      synced <= 1'b1;
      chirp <= chirp + 7'd1;
    end
  end

  // window word prefetch
  logic        window_ok;
  logic        window_stale;
  logic [2:0]  window_pending;
  logic        window_arrive;
  logic        window_invalid;
  logic        window_next_pair;
  logic        window_ok_next;
  logic [31:0] window_word;

  assign window_arrive = window_pending[2];
  assign window_invalid = !tables_ready || hold_input;
  // an odd chirp taken moves the next word to a new pair, so its word is read at once
  assign window_next_pair = take && chirp[0];

  always_comb begin
    window_ok_next = window_ok;
    if (window_invalid) begin
      window_ok_next = 1'b0;
    end else if (window_arrive && !window_stale) begin
      window_ok_next = 1'b1;
    end else if (window_next_pair) begin
      window_ok_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_req <= 1'b0;
      window_pending <= '0;
      window_ok <= 1'b0;
      window_stale <= 1'b0;
    end else begin
      win_req <= !window_invalid && !sram_off
              && (window_next_pair || (!window_ok && !win_req && window_pending == 3'b0));
      window_pending <= {window_pending[1:0], win_req};
      window_ok <= window_ok_next;
      window_stale <= (window_stale || window_invalid) && (win_req || window_pending[1:0] != 2'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (window_next_pair) begin
      win_addr <= chirp[6:1] + 6'd1;
    end else begin
      win_addr <= chirp[6:1];
    end
    if (window_arrive && !window_stale) begin
      window_word <= win_data;
    end
  end

  // word register, loaded whenever ready is high
  logic [61:0] word;
  logic [15:0] word_coefficient;
  logic [6:0]  word_pos;
  logic        word_valid;
  logic [1:0]  channel;
  logic        word_busy_next;
  logic        bin_frame;

  dpe_clk_gate u_word_gate (
    .clk       (clk),
    .enable    (cube_rd_ready),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= cube_rd_data[61:0];
    word_pos <= chirp;
    word_coefficient <= chirp[0] ? window_word[15:0] : window_word[31:16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      channel <= '0;
      bin_frame <= 1'b0;
      input_sat <= 1'b0;
      marker_err <= 1'b0;
    end else begin
      if (take && keep) begin
        word_valid <= 1'b1;
        channel <= '0;
      end else if (word_valid && advance) begin
        channel <= channel + 2'd1;
        if (channel == 2'd3) begin
          word_valid <= 1'b0;
        end
      end
      if (word_valid && channel == 2'd0 && word_pos == 7'd0) begin
        bin_frame <= word[61];
      end
      input_sat <= word_valid && channel == 2'd0 && word[59:56] >= 4'd10;
      marker_err <= word_valid && channel == 2'd0 && ((word_pos == 7'd0) != word[60]);
    end
  end

  // ready, at most one cycle in four
  logic [1:0] ready_history;
  logic       drained;
  logic       slot_ok;

  assign word_busy_next = (take && keep) || (word_valid && !(advance && channel == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_rd_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      cube_rd_ready <= !sram_off && tables_ready && !hold_input && slot_ok
                    && !cube_rd_ready && ready_history == 2'b0
                    && !word_busy_next && window_ok_next;
      ready_history <= {ready_history[0], cube_rd_ready};
    end
  end

  // expansion
  logic        s1_valid;
  logic [15:0] s1_i;
  logic [15:0] s1_q;
  logic [15:0] s1_coefficient;
  logic [1:0]  s1_chan;
  logic [6:0]  s1_pos;
  logic        s1_frame;
  logic [6:0]  mantissa_i;
  logic [6:0]  mantissa_q;

  always_comb begin
    case (channel)
      2'd0: {mantissa_i, mantissa_q} = word[13:0];
      2'd1: {mantissa_i, mantissa_q} = word[27:14];
      2'd2: {mantissa_i, mantissa_q} = word[41:28];
      default: {mantissa_i, mantissa_q} = word[55:42];
    endcase
  end

  function automatic logic [15:0] expand(input logic [6:0] mantissa, input logic [3:0] exponent);
    logic [21:0] wide;
    wide = {{15{mantissa[6]}}, mantissa} << exponent;
    if (!wide[21] && wide[20:15] != 6'b0) begin
      expand = 16'h7FFF;
    end else if (wide[21] && wide[20:15] != 6'b111111) begin
      expand = 16'h8000;
    end else begin
      expand = wide[15:0];
    end
  endfunction

  dpe_clk_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    s1_i <= expand(mantissa_i, word[59:56]);
    s1_q <= expand(mantissa_q, word[59:56]);
    s1_coefficient <= word_coefficient;
    s1_chan <= channel;
    s1_pos <= word_pos;
    s1_frame <= bin_frame;
  end

  // window multiply, products with each coefficient byte
  logic               s2_valid;
  logic signed [23:0] s2_i_high;
  logic signed [23:0] s2_i_low;
  logic signed [23:0] s2_q_high;
  logic signed [23:0] s2_q_low;
  logic [1:0]         s2_chan;
  logic [6:0]         s2_pos;
  logic               s2_frame;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [8:0]  coefficient_high;
  logic signed [8:0]  coefficient_low;

  assign x_i = s1_i;
  assign x_q = s1_q;
  assign coefficient_high = {1'b0, s1_coefficient[15:8]};
  assign coefficient_low = {1'b0, s1_coefficient[7:0]};

  always_ff @(posedge pipe_clk) begin
    s2_i_high <= x_i * coefficient_high;
    s2_i_low <= x_i * coefficient_low;
    s2_q_high <= x_q * coefficient_high;
    s2_q_low <= x_q * coefficient_low;
    s2_chan <= s1_chan;
    s2_pos <= s1_pos;
    s2_frame <= s1_frame;
  end

  // window multiply, sum and round
  logic               s3_valid;
  logic [17:0]        s3_i;
  logic [17:0]        s3_q;
  logic [1:0]         s3_chan;
  logic [6:0]         s3_pos;
  logic               s3_frame;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  assign sum_i = {{1{s2_i_high[23]}}, s2_i_high, 8'b0} + {{9{s2_i_low[23]}}, s2_i_low} + 33'sd16384;
  assign sum_q = {{1{s2_q_high[23]}}, s2_q_high, 8'b0} + {{9{s2_q_low[23]}}, s2_q_low} + 33'sd16384;

  always_ff @(posedge pipe_clk) begin
    s3_i <= sum_i[32:15];
    s3_q <= sum_q[32:15];
    s3_chan <= s2_chan;
    s3_pos <= s2_pos;
    s3_frame <= s2_frame;
  end

  // clamp, width and load register
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [1:0]  top_bits;
  logic [1:0]  width_bits [4];
  logic [7:0]  shifts;
  logic        s3_last;

  function automatic logic [15:0] clamp(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      clamp = value[15:0];
    end else if (value[17]) begin
      clamp = 16'h8000;
    end else begin
      clamp = 16'h7FFF;
    end
  endfunction

  assign y_i = clamp(s3_i);
  assign y_q = clamp(s3_q);
  // bits 14 and 13 of x ^ sign decide a pre-shift of 2 or 1
  assign top_bits = (y_i[14:13] ^ {2{y_i[15]}}) | (y_q[14:13] ^ {2{y_q[15]}});
  assign s3_last = s3_pos == 7'd127 && s3_chan == 2'd3;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] bits;
      bits = width_bits[c] | ((s3_chan == c[1:0]) ? top_bits : 2'b00);
      shifts[2*c +: 2] = bits[1] ? 2'd2 : {1'b0, bits[0]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    ld_data <= {y_i, y_q};
    ld_chan <= s3_chan;
    ld_pos <= s3_pos;
    ld_last <= s3_last;
    ld_shift <= shifts;
    ld_frame <= s3_frame;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        width_bits[c] <= '0;
      end
    end else if (advance && s3_valid) begin
      for (int c = 0; c < 4; c++) begin
        if (s3_last) begin
          width_bits[c] <= '0;
        end else if (s3_chan == c[1:0]) begin
          width_bits[c] <= width_bits[c] | top_bits;
        end
      end
    end
  end

  // pipeline flow
  logic ld_sent;

  assign advance = !ld_valid || ld_ready;
  assign pipe_enable = advance && (word_valid || s1_valid || s2_valid || s3_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      ld_valid <= 1'b0;
      ld_sent <= 1'b0;
    end else begin
      if (advance) begin
        s1_valid <= word_valid;
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
        ld_valid <= s3_valid;
      end
      ld_sent <= ld_valid && ld_ready;
    end
  end

  // a bin's first word waits for an empty pipeline and a free slot
  assign drained = !word_valid && !s1_valid && !s2_valid && !s3_valid && !ld_valid && !ld_sent;
  assign slot_ok = chirp != 7'd0 || (drained && ld_ready);
  assign idle = drained && chirp == 7'd0;

endmodule
