module dpe_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load_accept,
  input  logic [1:0]       load_slot,
  input  logic [1:0]       ld_chan,
  input  logic [6:0]       ld_pos,
  input  logic [31:0]      ld_data,
  output logic             load_valid,
  output logic [1:0]       load_target,
  output logic [1:0]       load_channel,
  output logic [6:0]       load_position,
  output logic [31:0]      load_data,
  output logic [7:0]       load_banks,
  input  logic             read_valid,
  input  logic [13:0]      read_info,
  output logic [7:0]       bank_read_valid,
  output logic [7:0][7:0]  bank_read_address,
  input  logic [7:0][31:0] bank_read_data,
  input  logic [13:0]      operand_info,
  output logic [1:0][31:0] operand_a,
  output logic [1:0][31:0] operand_b,
  input  logic             write_valid,
  input  logic [13:0]      write_info,
  input  logic [1:0][31:0] result_a,
  input  logic [1:0][31:0] result_b,
  output logic [7:0]       bank_write_valid,
  output logic [7:0][7:0]  bank_write_address,
  output logic [7:0][31:0] bank_write_data
);

  // sample position of operand 'upper' of butterfly 'butterfly' in pass 'pass'
  function automatic logic [6:0] position(
    input logic [2:0] pass,
    input logic [5:0] butterfly,
    input logic       upper
  );
    case (pass)
      3'd0: return {upper, butterfly};
      3'd1: return {butterfly[5], upper, butterfly[4:0]};
      3'd2: return {butterfly[5:4], upper, butterfly[3:0]};
      3'd3: return {butterfly[5:3], upper, butterfly[2:0]};
      3'd4: return {butterfly[5:2], upper, butterfly[1:0]};
      3'd5: return {butterfly[5:1], upper, butterfly[0]};
      default: return {butterfly, upper};
    endcase
  endfunction

  function automatic logic [2:0] bank_of(
    input logic [6:0] sample,
    input logic [1:0] channel
  );
    return {sample[5] ^ channel[0], sample[6] ^ channel[1], ^sample};
  endfunction

  // operands in order engine 0 upper, engine 0 lower, engine 1 upper, engine 1 lower
  function automatic logic [3:0][6:0] operand_positions(input logic [13:0] info);
    logic [3:0][6:0] positions;
    for (int operand = 0; operand < 4; operand++) begin
      positions[operand] = position(info[9:7], {operand[1], info[6:2]}, operand[0]);
    end
    return positions;
  endfunction

  // load register at the spine end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      load_target <= load_slot;
      load_channel <= ld_chan;
      load_position <= ld_pos;
      load_data <= ld_data;
    end
  end

  always_comb begin
    load_banks = '0;
    load_banks[bank_of(load_position, load_channel)] = load_valid;
  end

  // transform read addresses
  logic [3:0][6:0] read_positions;
  logic [3:0][2:0] read_banks;
  logic [7:0]      read_select;
  logic [7:0][3:0] read_rows;

  assign read_positions = operand_positions(read_info);

  always_comb begin
    read_select = '0;
    read_rows = '0;
    for (int operand = 0; operand < 4; operand++) begin
      read_banks[operand] = bank_of(read_positions[operand], read_info[11:10]);
      read_select[read_banks[operand]] = 1'b1;
      read_rows[read_banks[operand]] = read_positions[operand][4:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_valid <= '0;
    end else begin
      bank_read_valid <= read_valid ? read_select : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_read_address[bank] <= {read_info[13:10], read_rows[bank]};
    end
  end

  // read data at the spine end
  logic [3:0]       read_delay;
  logic [7:0][31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[3]) begin
      read_data <= bank_read_data;
    end
  end

  // operands to the engines
  logic [3:0][6:0] operand_positions_now;

  assign operand_positions_now = operand_positions(operand_info);

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      operand_a[engine] = read_data[bank_of(operand_positions_now[2*engine], operand_info[11:10])];
      operand_b[engine] = read_data[bank_of(operand_positions_now[2*engine+1], operand_info[11:10])];
    end
  end

  // result writes
  logic [3:0][6:0]  write_positions;
  logic [3:0][31:0] write_results;
  logic [7:0]       write_select;
  logic [7:0][3:0]  write_rows;
  logic [7:0][31:0] write_data;

  assign write_positions = operand_positions(write_info);
  assign write_results = {result_b[1], result_a[1], result_b[0], result_a[0]};

  always_comb begin
    write_select = '0;
    write_rows = '0;
    write_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int operand = 0; operand < 4; operand++) begin
        if (bank_of(write_positions[operand], write_info[11:10]) == 3'(bank)) begin
          write_select[bank] = 1'b1;
          write_rows[bank] = write_rows[bank] | write_positions[operand][4:1];
          write_data[bank] = write_data[bank] | write_results[operand];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_valid <= '0;
    end else begin
      bank_write_valid <= write_valid ? write_select : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (write_valid && write_select[bank]) begin
        bank_write_address[bank] <= {write_info[13:10], write_rows[bank]};
        bank_write_data[bank] <= write_data[bank];
      end
    end
  end

endmodule
