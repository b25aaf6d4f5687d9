// SPI mode 0 frame shifter on spi_sck with hold registers and request toggles for clk_core.
module spi_shifter (
  input  logic        spi_sck,          // through the test clock multiplexer
  input  logic        rst_n,            // chip rst_n, no synchronizer
  input  logic        test_mode,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        write_toggle,
  output logic [6:0]  write_address,
  output logic [15:0] write_data,
  output logic        read_toggle,
  output logic [6:0]  read_address,
  input  logic [15:0] read_data         // stable clk_core register
);

  logic [5:0]  edge_count;              // rising edges seen in this frame, stops at 32
  logic        counter_rst_n;
  logic        command_read;
  logic [6:0]  command_address;
  logic [14:0] data_shift;
  logic [14:0] miso_shift;

  // BIT COUNTER
  // spi_csn high clears the counter asynchronously. The block in test mode keeps the pin from
  // resetting scan flops while the chains shift.
  assign counter_rst_n = rst_n && (!spi_csn || test_mode);

  always_ff @(posedge spi_sck or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      edge_count <= '0;
    end else if (edge_count != 6'd32) begin
      edge_count <= edge_count + 6'd1;
    end
  end

  // COMMAND BYTE AND DATA SHIFT
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      command_read <= 1'b0;
      command_address <= '0;
      data_shift <= '0;
      read_toggle <= 1'b0;
    end else begin
      if (edge_count < 6'd32) begin
        data_shift <= {data_shift[13:0], spi_mosi};
      end
      if (edge_count == 6'd7) begin
        command_read <= data_shift[6];
        command_address <= {data_shift[5:0], spi_mosi};
        if (data_shift[6]) begin
          read_toggle <= !read_toggle;
        end
      end
    end
  end

  assign read_address = command_address;

  // WRITE HOLD REGISTER
  // spi_csn never clears these, so a write survives spi_csn rising soon after the last edge.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
      write_toggle <= 1'b0;
    end else if (edge_count == 6'd23 && !command_read) begin
      write_address <= command_address;
      write_data <= {data_shift, spi_mosi};
      write_toggle <= !write_toggle;
    end
  end

  // READ DATA OUT
  // read_data has been stable for several clk_core cycles by edge 16, so it is sampled directly.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
      miso_shift <= '0;
    end else if (command_read && edge_count == 6'd15) begin
      spi_miso <= read_data[15];
      miso_shift <= read_data[14:0];
    end else if (command_read && edge_count > 6'd15 && edge_count < 6'd31) begin
      spi_miso <= miso_shift[14];
      miso_shift <= {miso_shift[13:0], 1'b0};
    end else begin
      spi_miso <= 1'b0;
    end
  end

endmodule
