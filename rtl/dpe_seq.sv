module dpe_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic        ld_last,
  input  logic [7:0]  ld_shift,
  input  logic        ld_frame,
  output logic [1:0]  load_slot,
  input  logic [7:0]  load_banks,
  input  logic [7:0]  load_pops,
  output logic        read_valid,
  output logic [13:0] read_info,
  output logic        operand_valid,
  output logic [13:0] operand_info,
  output logic        write_valid,
  output logic [13:0] write_info,
  output logic        unload_ready,
  output logic [1:0]  unload_slot,
  input  logic        gather_first,
  input  logic        gather_final,
  input  logic        unload_done,
  input  logic [1:0]  unload_done_slot,
  output logic [3:0]  slot_frames,
  output logic        fft_idle
);

  // info fields: slot 13:12, channel 11:10, pass 9:7, step 6:2, pass-0 shift 1:0
  localparam int LATENCY_OPERAND = 5;
  localparam int LATENCY_WRITE = 10;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] LOADED = 3'd2;
  localparam logic [2:0] TRANSFORMING = 3'd3;
  localparam logic [2:0] TRANSFORMED = 3'd4;
  localparam logic [2:0] UNLOADING = 3'd5;

  logic [3:0][2:0] slot_state;
  logic [3:0][2:0] slot_state_next;
  logic [3:0][7:0] slot_shifts;
  logic [1:0]      load_pointer;
  logic [1:0]      transform_pointer;
  logic [1:0]      unload_pointer;

  // load acceptance
  logic            load_accept;
  logic            load_closing;
  logic [7:0]      pops;
  logic [7:0][2:0] load_count;
  logic [7:0][2:0] load_count_next;
  logic [7:0][2:0] drain_count;
  logic            drained;
  logic            credit_ok;
  logic            slot_open;

  assign load_accept = ld_valid & ld_ready;
  assign load_slot = load_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pops <= 8'd0;
    end else begin
      pops <= load_pops;
    end
  end

  // load queue credits
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      load_count_next[bank] = load_count[bank] + {2'd0, load_banks[bank]} - {2'd0, pops[bank]};
    end
  end

  // a sample in the load register and one taken in the next cycle can both reach a queue before the count stops the load
  always_comb begin
    credit_ok = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      if (load_count_next[bank] > 3'(QUEUE_DEPTH - 2)) begin
        credit_ok = 1'b0;
      end
    end
  end

  // a loaded bin waits until every queued load write taken before its last sample has left the queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
      drain_count <= '0;
    end else begin
      load_count <= load_count_next;
      for (int bank = 0; bank < 8; bank++) begin
        if (load_closing) begin
          drain_count[bank] <= load_count_next[bank];
        end else if (pops[bank] && drain_count[bank] != 3'd0) begin
          drain_count[bank] <= drain_count[bank] - 3'd1;
        end
      end
    end
  end

  assign drained = (drain_count == '0);
  assign slot_open = (slot_state[load_pointer] == FREE) || (slot_state[load_pointer] == LOADING);

  // a bin's last sample closes the slot one cycle later, when it leaves the load register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_ready <= 1'b0;
      load_closing <= 1'b0;
    end else begin
      ld_ready <= slot_open & credit_ok & ~(load_accept & ld_last) & ~load_closing;
      load_closing <= load_accept & ld_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept && ld_last) begin
      slot_shifts[load_pointer] <= ld_shift;
      slot_frames[load_pointer] <= ld_frame;
    end
  end

  // transform issue counters
  logic       issue_active;
  logic [1:0] issue_slot;
  logic [1:0] issue_channel;
  logic [2:0] issue_pass;
  logic [5:0] issue_step;
  logic       start_now;
  logic       continue_now;
  logic       slot_finished;
  logic [1:0] following_slot;

  assign following_slot = transform_pointer + 2'd1;
  assign slot_finished = issue_active && issue_pass == 3'd6 && issue_step == 6'd31 && issue_channel == 2'd3;
  assign start_now = !issue_active && slot_state[transform_pointer] == LOADED && drained;
  assign continue_now = slot_finished && slot_state[following_slot] == LOADED && drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_slot <= 2'd0;
      issue_channel <= 2'd0;
      issue_pass <= 3'd0;
      issue_step <= 6'd0;
      transform_pointer <= 2'd0;
    end else begin
      if (start_now) begin
        issue_active <= 1'b1;
        issue_slot <= transform_pointer;
        issue_channel <= 2'd0;
        issue_pass <= 3'd0;
        issue_step <= 6'd0;
      end else if (issue_active) begin
        if (issue_pass == 3'd6 && issue_step == 6'd31) begin
          issue_pass <= 3'd0;
          issue_step <= 6'd0;
          issue_channel <= issue_channel + 2'd1;
          if (slot_finished) begin
            transform_pointer <= following_slot;
            issue_slot <= following_slot;
            issue_active <= continue_now;
          end
        end else if (issue_step == 6'd41) begin
          issue_pass <= issue_pass + 3'd1;
          issue_step <= 6'd0;
        end else begin
          issue_step <= issue_step + 6'd1;
        end
      end
    end
  end

  assign read_valid = issue_active & ~issue_step[5];
  assign read_info = {issue_slot, issue_channel, issue_pass, issue_step[4:0], slot_shifts[issue_slot][2*issue_channel +: 2]};

  // delay to the engine inputs and to the result writes
  logic [LATENCY_WRITE:1]        pipe_valid;
  logic [LATENCY_WRITE:1][13:0]  pipe_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LATENCY_WRITE-1:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid || pipe_valid != '0) begin
      pipe_info <= {pipe_info[LATENCY_WRITE-1:1], read_info};
    end
  end

  assign operand_valid = pipe_valid[LATENCY_OPERAND];
  assign operand_info = pipe_info[LATENCY_OPERAND];
  assign write_valid = pipe_valid[LATENCY_WRITE];
  assign write_info = pipe_info[LATENCY_WRITE];

  // the last result of a slot has left for its bank
  logic       written;
  logic [1:0] written_slot;

  assign written = write_valid && write_info[11:10] == 2'd3 && write_info[9:7] == 3'd6 && write_info[6:2] == 5'd31;
  assign written_slot = write_info[13:12];

  // unload
  assign unload_ready = (slot_state[unload_pointer] == TRANSFORMED) || (slot_state[unload_pointer] == UNLOADING);
  assign unload_slot = unload_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_pointer <= 2'd0;
    end else if (gather_final) begin
      unload_pointer <= unload_pointer + 2'd1;
    end
  end

  // slot ring
  always_comb begin
    slot_state_next = slot_state;
    for (int slot = 0; slot < 4; slot++) begin
      if (load_accept && load_pointer == 2'(slot) && slot_state[slot] == FREE) begin
        slot_state_next[slot] = LOADING;
      end
      if (load_closing && load_pointer == 2'(slot)) begin
        slot_state_next[slot] = LOADED;
      end
      if ((start_now && transform_pointer == 2'(slot)) || (continue_now && following_slot == 2'(slot))) begin
        slot_state_next[slot] = TRANSFORMING;
      end
      if (written && written_slot == 2'(slot)) begin
        slot_state_next[slot] = TRANSFORMED;
      end
      if (gather_first && unload_pointer == 2'(slot)) begin
        slot_state_next[slot] = UNLOADING;
      end
      if (unload_done && unload_done_slot == 2'(slot)) begin
        slot_state_next[slot] = FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= '0;
      load_pointer <= 2'd0;
      fft_idle <= 1'b1;
    end else begin
      slot_state <= slot_state_next;
      if (load_closing) begin
        load_pointer <= load_pointer + 2'd1;
      end
      fft_idle <= (slot_state_next == '0);
    end
  end

endmodule
