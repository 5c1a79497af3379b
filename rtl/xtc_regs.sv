// AXI4-Lite register file

module xtc_regs
  import xtc_pkg::*;
(
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,

  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  output logic [COLUMN_BITS-1:0] columns,
  output logic [ROW_BITS-1:0]    rows,
  output logic [K_BITS-1:0]      k,
  output logic [SAMPLE_BITS-1:0] threshold0,
  output logic [SAMPLE_BITS-1:0] threshold1,
  output logic [3:0]             error_clear_toggle,
  output logic                   error_reset,

  input  logic [3:0]             error,
  input  logic [31:0]            frames,
  input  logic [31:0]            pulses
);

  // Register the reset
  // The ready and valid outputs also see the port itself, so that they are
  // low from the first edge of a reset and in the cycle it is released.
  logic reset_n;

  always_ff @(posedge axi_clk) begin
    reset_n <= axi_rst_n;
  end

  logic active;

  assign active = reset_n & axi_rst_n;
  assign error_reset = !reset_n;

  // Capture the write address and data
  logic       write_address_held;
  logic       write_data_held;
  logic [9:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic       aw_taken;
  logic       w_taken;
  logic       b_taken;
  logic       write_now;

  assign aw_taken = s_axil_awvalid & s_axil_awready;
  assign w_taken = s_axil_wvalid & s_axil_wready;
  assign b_taken = s_axil_bvalid & s_axil_bready;
  assign write_now = write_address_held & write_data_held;

  always_ff @(posedge axi_clk) begin
    if (aw_taken) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (w_taken) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      write_address_held <= (write_address_held | aw_taken) & !write_now;
      write_data_held <= (write_data_held | w_taken) & !write_now;
    end
  end

  // Check the write against the map and the field ranges
  logic        mapped;
  logic        in_range;
  logic        writable;
  logic [1:0]  write_response;
  logic signed [31:0] write_signed;

  assign write_signed = write_data;

  always_comb begin
    mapped = 1'b1;
    in_range = 1'b1;
    writable = 1'b1;
    unique case (write_address)
      ADDRESS_ID, ADDRESS_FRAMES, ADDRESS_PULSES: writable = 1'b0;
      ADDRESS_COLUMNS: in_range = (write_data >= 32'd16) && (write_data <= 32'd4096) && (write_data[2:0] == 3'd0);
      ADDRESS_ROWS: in_range = (write_data >= 32'd2) && (write_data <= 32'd3072);
      ADDRESS_K: in_range = (write_data >= 32'd4) && (write_data <= 32'd10);
      ADDRESS_THRESHOLD0, ADDRESS_THRESHOLD1: in_range = (write_signed >= -32'sd2048) && (write_signed <= 32'sd2047);
      ADDRESS_ERROR: in_range = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  always_comb begin
    if (!mapped) begin
      write_response = RESPONSE_DECERR;
    end else if (!writable || !in_range || (write_strobe != 4'b1111)) begin
      write_response = RESPONSE_SLVERR;
    end else begin
      write_response = RESPONSE_OKAY;
    end
  end

  logic write_accepted;

  assign write_accepted = write_now && (write_response == RESPONSE_OKAY);

  // Update the settings
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      columns <= COLUMNS_DEFAULT;
      rows <= ROWS_DEFAULT;
      k <= K_DEFAULT;
      threshold0 <= THRESHOLD_DEFAULT;
      threshold1 <= THRESHOLD_DEFAULT;
      error_clear_toggle <= '0;
    end else if (write_accepted) begin
      unique case (write_address)
        ADDRESS_COLUMNS: columns <= write_data[COLUMN_BITS-1:0];
        ADDRESS_ROWS: rows <= write_data[ROW_BITS-1:0];
        ADDRESS_K: k <= write_data[K_BITS-1:0];
        ADDRESS_THRESHOLD0: threshold0 <= write_data[SAMPLE_BITS-1:0];
        ADDRESS_THRESHOLD1: threshold1 <= write_data[SAMPLE_BITS-1:0];
        ADDRESS_ERROR: error_clear_toggle <= error_clear_toggle ^ write_data[3:0];
        default: ;
      endcase
    end
  end

  // Answer the write
  always_ff @(posedge axi_clk) begin
    if (write_now) begin
      s_axil_bresp <= write_response;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!active) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_bvalid <= (s_axil_bvalid & !s_axil_bready) | write_now;
      if (!write_address_held && !write_data_held && !s_axil_bvalid && !s_axil_awready && !s_axil_wready) begin
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
      end else begin
        s_axil_awready <= s_axil_awready & !aw_taken;
        s_axil_wready <= s_axil_wready & !w_taken;
      end
      if (b_taken) begin
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
      end
    end
  end

  // Capture the read address
  logic       read_held;
  logic [9:0] read_address;
  logic       ar_taken;
  logic       r_taken;

  assign ar_taken = s_axil_arvalid & s_axil_arready;
  assign r_taken = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge axi_clk) begin
    if (ar_taken) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      read_held <= 1'b0;
    end else begin
      read_held <= ar_taken;
    end
  end

  // Select the read data
  logic [31:0] read_value;
  logic [1:0]  read_response;

  always_comb begin
    read_value = '0;
    read_response = RESPONSE_OKAY;
    unique case (read_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_COLUMNS: read_value = 32'(columns);
      ADDRESS_ROWS: read_value = 32'(rows);
      ADDRESS_K: read_value = 32'(k);
      ADDRESS_THRESHOLD0: read_value = {{20{threshold0[SAMPLE_BITS-1]}}, threshold0};
      ADDRESS_THRESHOLD1: read_value = {{20{threshold1[SAMPLE_BITS-1]}}, threshold1};
      ADDRESS_ERROR: read_value = {28'd0, error};
      ADDRESS_FRAMES: read_value = frames;
      ADDRESS_PULSES: read_value = pulses;
      default: read_response = RESPONSE_DECERR;
    endcase
  end

  // Answer the read
  always_ff @(posedge axi_clk) begin
    if (read_held) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_response;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!active) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_rvalid <= (s_axil_rvalid & !s_axil_rready) | read_held;
      if (!read_held && !s_axil_rvalid && !s_axil_arready) begin
        s_axil_arready <= 1'b1;
      end else begin
        s_axil_arready <= (s_axil_arready & !ar_taken) | r_taken;
      end
    end
  end

endmodule
