// Row buffer, two banks of three SRAMs

module xtc_row_buffer
  import xtc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       reset_n,

  input  logic                       request_valid,
  input  logic                       request_write,
  input  logic [WORD_INDEX_BITS-1:0] request_write_word,
  input  logic [WORD_BITS-1:0]       request_write_data,
  input  logic [WORD_INDEX_BITS-1:0] request_read_word,

  output logic [WORD_BITS-1:0]       read_data
);

  // Word w of a row sits in bank w mod 2 at address w/2. Each request
  // writes in the first cycle and reads in the second, so a read of the word
  // just written returns the new data.
  logic                       write_step;
  logic                       read_step;
  logic                       capture_step;
  logic [WORD_INDEX_BITS-1:0] read_word;
  logic                       capture_bank;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_step <= 1'b0;
      read_step <= 1'b0;
      capture_step <= 1'b0;
    end else begin
      write_step <= request_valid;
      read_step <= write_step;
      capture_step <= read_step;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_valid) begin
      read_word <= request_read_word;
    end
    if (read_step) begin
      capture_bank <= read_word[0];
    end
  end

  // Drive the macros from registers
  logic [1:0]       chip_enable;
  logic [1:0]       write_enable;
  logic [7:0]       address [2];
  logic [WORD_BITS-1:0] write_data;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      chip_enable <= '0;
      write_enable <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (request_valid && request_write && (request_write_word[0] == bank[0])) begin
          chip_enable[bank] <= 1'b1;
          write_enable[bank] <= 1'b1;
        end else if (write_step && (read_word[0] == bank[0])) begin
          chip_enable[bank] <= 1'b1;
          write_enable[bank] <= 1'b0;
        end else begin
          chip_enable[bank] <= 1'b0;
          write_enable[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (request_valid && request_write && (request_write_word[0] == bank[0])) begin
        address[bank] <= request_write_word[WORD_INDEX_BITS-1:1];
      end else if (write_step && (read_word[0] == bank[0])) begin
        address[bank] <= read_word[WORD_INDEX_BITS-1:1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_valid && request_write) begin
      write_data <= request_write_data;
    end
  end

  // Macros
  logic [WORD_BITS-1:0] bank0_data;
  logic [WORD_BITS-1:0] bank1_data;

  xtc_sram u_bank0_sram0 (
    .clk          (core_clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data[127:0]),
    .read_data    (bank0_data[127:0])
  );

  xtc_sram u_bank0_sram1 (
    .clk          (core_clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data[255:128]),
    .read_data    (bank0_data[255:128])
  );

  xtc_sram u_bank0_sram2 (
    .clk          (core_clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data[383:256]),
    .read_data    (bank0_data[383:256])
  );

  xtc_sram u_bank1_sram0 (
    .clk          (core_clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data[127:0]),
    .read_data    (bank1_data[127:0])
  );

  xtc_sram u_bank1_sram1 (
    .clk          (core_clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data[255:128]),
    .read_data    (bank1_data[255:128])
  );

  xtc_sram u_bank1_sram2 (
    .clk          (core_clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data[383:256]),
    .read_data    (bank1_data[383:256])
  );

  // Capture the read in the cycle after it, while the macro output is valid
  always_ff @(posedge core_clk) begin
    if (capture_step) begin
      read_data <= capture_bank ? bank1_data : bank0_data;
    end
  end

endmodule
