module dpe_gather (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                unload_ready,
  input  logic [1:0]          unload_slot,
  output logic                gather_first,
  output logic                gather_final,
  output logic                unload_done,
  output logic [1:0]          unload_done_slot,
  output logic                gather_valid,
  output logic [1:0]          gather_slot,
  output logic [6:0]          gather_position,
  output logic [1:0]          gather_tag,
  input  logic [7:0]          return_valid,
  input  logic [7:0][1:0]     return_tag,
  input  logic [7:0][31:0]    return_data,
  input  logic [3:0][15:0]    exponents,
  input  logic [3:0]          slot_frames,
  output logic                ul_valid,
  input  logic                ul_ready,
  output logic [127:0]        ul_data,
  output logic [15:0]         ul_exp,
  output logic [6:0]          ul_k,
  output logic                ul_frame
);

  logic [6:0] issue_bin;
  logic [2:0] used;
  logic [1:0] head;
  logic [1:0] tail;
  logic       issue;
  logic       take;
  logic [6:0] output_bin;
  logic [1:0] output_slot;
  logic [1:0] ul_slot;

  logic [3:0][6:0]       entry_position;
  logic [3:0][3:0]       entry_valid;
  logic [3:0][3:0][31:0] entry_data;

  // bins leave in order k = 0 to 127 from position bitrev7(k)
  assign issue = unload_ready && used != 3'd4;
  assign gather_first = issue && issue_bin == 7'd0;
  assign gather_final = issue && issue_bin == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_bin <= 7'd0;
      tail <= 2'd0;
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= issue;
      if (issue) begin
        issue_bin <= issue_bin + 7'd1;
        tail <= tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      gather_slot <= unload_slot;
      gather_position <= {<<{issue_bin}};
      gather_tag <= tail;
      entry_position[tail] <= {<<{issue_bin}};
    end
  end

  // returns at the spine end
  logic [7:0]       returned;
  logic [7:0][1:0]  returned_tag;
  logic [7:0][31:0] returned_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (return_valid[bank]) begin
        returned_tag[bank] <= return_tag[bank];
        returned_data[bank] <= return_data[bank];
      end
    end
  end

  // lane l of an entry comes from bank {l, parity of the position}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (returned[2*lane + (^entry_position[entry])] && returned_tag[2*lane + (^entry_position[entry])] == 2'(entry)) begin
            entry_valid[entry][lane] <= 1'b1;
          end
        end
        if (issue && tail == 2'(entry)) begin
          entry_valid[entry] <= 4'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (returned[2*lane + (^entry_position[entry])] && returned_tag[2*lane + (^entry_position[entry])] == 2'(entry)) begin
          entry_data[entry][lane] <= returned_data[2*lane + (^entry_position[entry])];
        end
      end
    end
  end

  // output register
  logic [6:0]   head_position;
  logic [127:0] head_data;

  assign head_position = entry_position[head];
  assign take = used != 3'd0 && entry_valid[head] == 4'hF && (!ul_valid || ul_ready);

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      head_data[32*channel +: 32] = entry_data[head][{channel[0] ^ head_position[5], channel[1] ^ head_position[6]}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_valid <= 1'b0;
      head <= 2'd0;
      used <= 3'd0;
      output_bin <= 7'd0;
      output_slot <= 2'd0;
    end else begin
      if (take) begin
        ul_valid <= 1'b1;
        head <= head + 2'd1;
        output_bin <= output_bin + 7'd1;
        if (output_bin == 7'd127) begin
          output_slot <= output_slot + 2'd1;
        end
      end else if (ul_ready) begin
        ul_valid <= 1'b0;
      end
      used <= used + {2'd0, issue} - {2'd0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ul_data <= head_data;
      ul_k <= output_bin;
      ul_exp <= exponents[output_slot];
      ul_frame <= slot_frames[output_slot];
      ul_slot <= output_slot;
    end
  end

  assign unload_done = ul_valid && ul_ready && ul_k == 7'd127;
  assign unload_done_slot = ul_slot;

endmodule
