module dpe_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_off,
  input  logic        win_req,
  input  logic [5:0]  win_addr,
  output logic [31:0] win_data,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [6:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,
  input  logic        twiddle_valid,
  input  logic [13:0] twiddle_info,
  output logic [31:0] twiddle
);

  logic        csb0;
  logic        web0;
  logic [6:0]  addr0;
  logic [31:0] din0;
  logic [31:0] dout0;
  logic        csb1;
  logic [5:0]  addr1;
  logic [31:0] dout1;

  // twiddle index k * 2^p of the butterfly offset k
  logic [4:0] step;
  logic [5:0] index;

  assign step = twiddle_info[6:2];

  always_comb begin
    case (twiddle_info[9:7])
      3'd0: index = {1'b0, step};
      3'd1: index = {step, 1'b0};
      3'd2: index = {step[3:0], 2'd0};
      3'd3: index = {step[2:0], 3'd0};
      3'd4: index = {step[1:0], 4'd0};
      3'd5: index = {step[0], 5'd0};
      default: index = 6'd0;
    endcase
  end

  // twiddle reads on port 1, registered at the spine end and at the pins
  logic       request_valid;
  logic [5:0] request_index;
  logic       port1_sampled;
  logic       port1_reading;
  logic       port1_captured;
  logic [31:0] port1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      port1_sampled <= 1'b0;
      port1_reading <= 1'b0;
      port1_captured <= 1'b0;
    end else begin
      request_valid <= twiddle_valid;
      port1_sampled <= request_valid & ~sram_off;
      port1_reading <= port1_sampled;
      port1_captured <= port1_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_valid) begin
      request_index <= index;
    end
    if (request_valid) begin
      addr1 <= request_index;
    end
    csb1 <= sram_off | ~request_valid;
    if (port1_reading) begin
      port1_data <= dout1;
    end
    if (port1_captured) begin
      twiddle <= port1_data;
    end
  end

  // port 0: window reads first, then register port accesses
  logic        pending;
  logic        pending_write;
  logic [6:0]  pending_address;
  logic [31:0] pending_data;
  logic        access_take;
  logic        port0_sampled;
  logic        port0_reading;
  logic        access_sampled;
  logic        access_reading;

  assign access_take = pending & ~win_req & ~sram_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      port0_sampled <= 1'b0;
      port0_reading <= 1'b0;
      access_sampled <= 1'b0;
      access_reading <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      if (tbl_req) begin
        pending <= 1'b1;
      end else if (access_take) begin
        pending <= 1'b0;
      end
      port0_sampled <= (win_req & ~sram_off) | (access_take & ~pending_write);
      port0_reading <= port0_sampled;
      access_sampled <= access_take;
      access_reading <= access_sampled;
      tbl_ack <= access_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      pending_write <= tbl_write;
      pending_address <= tbl_addr;
      pending_data <= tbl_wdata;
    end
  end

  always_ff @(posedge clk) begin
    csb0 <= sram_off | ~(win_req | pending);
    if (win_req) begin
      web0 <= 1'b1;
      addr0 <= {1'b1, win_addr};
    end else if (pending) begin
      web0 <= ~pending_write;
      addr0 <= pending_address;
      din0 <= pending_data;
    end
  end

  always_ff @(posedge clk) begin
    if (port0_reading) begin
      win_data <= dout0;
    end
  end

  assign tbl_rdata = win_data;

  dpe_sram u_sram (
    .clk    (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  ({1'b0, addr0}),
    .din0   (din0),
    .dout0  (dout0),
    .csb1   (csb1),
    .addr1  ({2'd0, addr1}),
    .dout1  (dout1)
  );

endmodule
