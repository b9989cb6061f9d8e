module nzc_delay_buffer
  import nzc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] in_data,
  input  logic                 in_valid,
  input  logic [7:0]           delay,
  input  logic                 commit,
  output logic [WORD_BITS-1:0] read_data,
  output logic                 read_valid,
  output logic                 read_commit
);

  // input register
  logic [WORD_BITS-1:0] in_word;
  logic                 in_word_valid;

  always_ff @(posedge clk) begin
    in_word <= in_data;
    in_word_valid <= in_valid;
  end

  // write side
  logic [7:0]   write_ptr;
  logic [255:0] valid_array;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_array <= '0;
    end else begin
      valid_array[write_ptr] <= in_word_valid;
    end
  end

  // read address
  logic [7:0] read_ptr;
  logic       bypass;

  assign read_ptr = write_ptr - delay;
  assign bypass = (delay == 8'd0);

  // macros, two wide by two deep
  logic                 bank0_write;
  logic                 bank1_write;
  logic                 bank0_read;
  logic                 bank1_read;
  logic [WORD_BITS-1:0] bank0_data;
  logic [WORD_BITS-1:0] bank1_data;

  assign bank0_write = rst_n && !write_ptr[7];
  assign bank1_write = rst_n && write_ptr[7];
  assign bank0_read = !bypass && !read_ptr[7];
  assign bank1_read = !bypass && read_ptr[7];

  nzc_sram_128x64 u_bank0_low (
    .clk          (clk),
    .write_enable (bank0_write),
    .write_addr   (write_ptr[6:0]),
    .write_data   (in_word[63:0]),
    .read_enable  (bank0_read),
    .read_addr    (read_ptr[6:0]),
    .read_data    (bank0_data[63:0])
  );

  nzc_sram_128x64 u_bank0_high (
    .clk          (clk),
    .write_enable (bank0_write),
    .write_addr   (write_ptr[6:0]),
    .write_data   (in_word[127:64]),
    .read_enable  (bank0_read),
    .read_addr    (read_ptr[6:0]),
    .read_data    (bank0_data[127:64])
  );

  nzc_sram_128x64 u_bank1_low (
    .clk          (clk),
    .write_enable (bank1_write),
    .write_addr   (write_ptr[6:0]),
    .write_data   (in_word[63:0]),
    .read_enable  (bank1_read),
    .read_addr    (read_ptr[6:0]),
    .read_data    (bank1_data[63:0])
  );

  nzc_sram_128x64 u_bank1_high (
    .clk          (clk),
    .write_enable (bank1_write),
    .write_addr   (write_ptr[6:0]),
    .write_data   (in_word[127:64]),
    .read_enable  (bank1_read),
    .read_addr    (read_ptr[6:0]),
    .read_data    (bank1_data[127:64])
  );

  // fetch stage, alongside the macro read
  logic [WORD_BITS-1:0] bypass_word;
  logic                 bypass_valid;
  logic                 fetch_bypass;
  logic [7:0]           fetch_ptr;
  logic                 fetch_commit;

  always_ff @(posedge clk) begin
    bypass_word <= in_word;
    fetch_bypass <= bypass;
    fetch_ptr <= read_ptr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
      fetch_commit <= 1'b0;
    end else begin
      bypass_valid <= in_word_valid;
      fetch_commit <= commit;
    end
  end

  // The valid bit is looked up one cycle after the read address. The entry cannot
  // change in between because the write at that edge goes to another address, and
  // D = 0 takes the bypass.
  logic                 fetch_valid;
  logic [WORD_BITS-1:0] fetch_word;

  assign fetch_valid = fetch_bypass ? bypass_valid : valid_array[fetch_ptr];

  always_comb begin
    if (fetch_bypass) begin
      fetch_word = bypass_word;
    end else if (fetch_ptr[7]) begin
      fetch_word = bank1_data;
    end else begin
      fetch_word = bank0_data;
    end
  end

  // read register with zero fill
  always_ff @(posedge clk) begin
    if (!rst_n || !fetch_valid) begin
      read_data <= '0;
    end else begin
      read_data <= fetch_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_commit <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
      read_commit <= fetch_commit;
    end
  end

endmodule
