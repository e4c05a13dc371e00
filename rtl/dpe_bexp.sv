module dpe_bexp (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            width_valid,
  input  logic            width_update,
  input  logic [1:0][1:0] width_flags,
  input  logic            channel_start,
  input  logic [1:0]      channel_slot,
  input  logic [1:0]      channel_index,
  input  logic [1:0]      channel_shift,
  output logic [1:0]      next_shift,
  output logic [3:0][15:0] exponents
);

  logic       merged_valid;
  logic [1:0] merged_flags;
  logic [1:0] selected_shift;
  logic [3:0] exponent;
  logic [3:0] exponent_next;
  logic [2:0] updates;
  logic [1:0] current_slot;
  logic [1:0] current_channel;

  // reduction over both engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_flags <= 2'd0;
    end else begin
      merged_valid <= width_valid & width_update;
      merged_flags <= width_flags[0] | width_flags[1];
    end
  end

  // shift selection and exponent sum
  assign selected_shift = merged_flags[1] ? 2'd2 : {1'b0, merged_flags[0]};
  assign exponent_next = exponent + {2'd0, selected_shift};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_shift <= 2'd0;
      exponent <= 4'd0;
      updates <= 3'd0;
      current_slot <= 2'd0;
      current_channel <= 2'd0;
    end else if (channel_start) begin
      exponent <= {2'd0, channel_shift};
      updates <= 3'd0;
      current_slot <= channel_slot;
      current_channel <= channel_index;
    end else if (merged_valid) begin
      next_shift <= selected_shift;
      exponent <= exponent_next;
      updates <= updates + 3'd1;
    end
  end

  // the sixth selected shift is that of pass 6, which completes the exponent
  // each exponent field gets its own enable, because one synthesis front end
  // wrote only channel 0 from a variable part-select of a variable element
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (!channel_start && merged_valid && updates == 3'd5 && current_slot == 2'(slot) && current_channel == 2'(channel)) begin
          exponents[slot][4*channel +: 4] <= exponent_next;
        end
      end
    end
  end

endmodule
