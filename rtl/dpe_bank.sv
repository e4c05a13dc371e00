module dpe_bank #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_off,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        load_valid,
  input  logic [1:0]  load_target,
  input  logic [1:0]  load_channel,
  input  logic [6:0]  load_position,
  input  logic [31:0] load_data,
  output logic        load_pop,
  input  logic        gather_valid,
  input  logic [1:0]  gather_slot,
  input  logic [6:0]  gather_position,
  input  logic [1:0]  gather_tag,
  output logic        return_valid,
  output logic [1:0]  return_tag,
  output logic [31:0] return_data
);

  logic gated_clk;
  logic busy;

  // macro pins
  logic        csb0;
  logic        web0;
  logic [7:0]  addr0;
  logic [31:0] din0;
  logic [31:0] dout0;
  logic        csb1;
  logic [7:0]  addr1;
  logic [31:0] dout1;

  // queues
  logic [3:0][39:0] load_queue;
  logic [1:0]       load_head;
  logic [1:0]       load_tail;
  logic [2:0]       load_count;
  logic [3:0][9:0]  gather_queue;
  logic [1:0]       gather_head;
  logic [1:0]       gather_tail;
  logic [2:0]       gather_count;

  logic load_match;
  logic gather_match;
  logic load_take;
  logic gather_take;

  // read stages of both ports
  logic port1_sampled;
  logic port1_reading;
  logic port0_sampled;
  logic port0_reading;
  logic [1:0] tag_sampled;
  logic [1:0] tag_reading;

  assign load_match = load_valid && {load_position[5] ^ load_channel[0], load_position[6] ^ load_channel[1], ^load_position} == BANK;
  assign gather_match = gather_valid && (^gather_position) == BANK[0];

  // transform writes first, then load writes, then unload reads
  assign load_take = !sram_off && !write_valid && load_count != 3'd0;
  assign gather_take = !sram_off && !write_valid && load_count == 3'd0 && gather_count != 3'd0;

  assign busy = sram_off | read_valid | write_valid | load_match | gather_match | (load_count != 3'd0) | (gather_count != 3'd0)
              | ~csb0 | ~csb1 | port1_sampled | port1_reading | port0_sampled | port0_reading | load_pop | return_valid;

  dpe_clk_gate u_clk_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // queue pointers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_head <= 2'd0;
      load_tail <= 2'd0;
      load_count <= 3'd0;
      gather_head <= 2'd0;
      gather_tail <= 2'd0;
      gather_count <= 3'd0;
    end else begin
      if (load_match) begin
        load_tail <= load_tail + 2'd1;
      end
      if (load_take) begin
        load_head <= load_head + 2'd1;
      end
      load_count <= load_count + {2'd0, load_match} - {2'd0, load_take};
      if (gather_match) begin
        gather_tail <= gather_tail + 2'd1;
      end
      if (gather_take) begin
        gather_head <= gather_head + 2'd1;
      end
      gather_count <= gather_count + {2'd0, gather_match} - {2'd0, gather_take};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_match) begin
      load_queue[load_tail] <= {load_target, load_channel, load_position[4:1], load_data};
    end
    if (gather_match) begin
      gather_queue[gather_tail] <= {gather_slot, gather_position[6] ^ BANK[1], gather_position[5] ^ BANK[2], gather_position[4:1], gather_tag};
    end
  end

  // chip selects are forced off by sram_off on the next edge
  always_ff @(posedge gated_clk) begin
    csb0 <= sram_off | ~(write_valid | load_count != 3'd0 | gather_count != 3'd0);
    csb1 <= sram_off | ~read_valid;
  end

  // port 0 pins
  always_ff @(posedge gated_clk) begin
    if (write_valid) begin
      web0 <= 1'b0;
      addr0 <= write_address;
      din0 <= write_data;
    end else if (load_take) begin
      web0 <= 1'b0;
      addr0 <= load_queue[load_head][39:32];
      din0 <= load_queue[load_head][31:0];
    end else if (gather_take) begin
      web0 <= 1'b1;
      addr0 <= gather_queue[gather_head][9:2];
    end
  end

  // port 1 pins
  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      addr1 <= read_address;
    end
  end

  dpe_sram u_sram (
    .clk    (gated_clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // read data is captured at the macro pins on the second edge after the address
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      port1_sampled <= 1'b0;
      port1_reading <= 1'b0;
      port0_sampled <= 1'b0;
      port0_reading <= 1'b0;
      return_valid <= 1'b0;
      load_pop <= 1'b0;
    end else begin
      port1_sampled <= read_valid & ~sram_off;
      port1_reading <= port1_sampled;
      port0_sampled <= gather_take;
      port0_reading <= port0_sampled;
      return_valid <= port0_reading;
      load_pop <= load_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (gather_take) begin
      tag_sampled <= gather_queue[gather_head][1:0];
    end
    if (port0_sampled) begin
      tag_reading <= tag_sampled;
    end
    if (port0_reading) begin
      return_tag <= tag_reading;
      return_data <= dout0;
    end
    if (port1_reading) begin
      read_data <= dout1;
    end
  end

endmodule
