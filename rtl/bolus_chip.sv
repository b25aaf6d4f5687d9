// Bolus-ODC chip top: the core inside its ring of I/O cells.
module bolus_chip (
  input  wire [9:0]  wb_data,
  output wire        clkout_adc,
  input  wire        rc_clk,
  input  wire [7:0]  rc_data,
  input  wire        rc_valid,
  input  wire        rc_sync,
  output wire [15:0] ld_code,
  output wire        clkout_ld,
  output wire [7:0]  so_data,
  output wire        so_valid,
  input  wire        so_ready,
  input  wire [7:0]  wr_data,
  input  wire        wr_valid,
  output wire        wr_ready,
  output wire        clkout_host,
  input  wire        spi_sck,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // CORE SIDE NETS
  logic [9:0] p2c_wb_data;
  logic c2p_clkout_adc;
  logic p2c_rc_clk;
  logic [7:0] p2c_rc_data;
  logic p2c_rc_valid;
  logic p2c_rc_sync;
  logic [15:0] c2p_ld_code;
  logic c2p_clkout_ld;
  logic [7:0] c2p_so_data;
  logic c2p_so_valid;
  logic p2c_so_ready;
  logic [7:0] p2c_wr_data;
  logic p2c_wr_valid;
  logic c2p_wr_ready;
  logic c2p_clkout_host;
  logic p2c_spi_sck;
  logic p2c_spi_csn;
  logic p2c_spi_mosi;
  logic c2p_spi_miso;
  logic p2c_clk_core;
  logic p2c_rst_n;
  logic p2c_test_mode;
  logic p2c_scan_en;
  logic [3:0] p2c_scan_in;
  logic [3:0] c2p_scan_out;

  // CORE
  bolus_core u_core (
    .wb_data     (p2c_wb_data),
    .clkout_adc  (c2p_clkout_adc),
    .rc_clk      (p2c_rc_clk),
    .rc_data     (p2c_rc_data),
    .rc_valid    (p2c_rc_valid),
    .rc_sync     (p2c_rc_sync),
    .ld_code     (c2p_ld_code),
    .clkout_ld   (c2p_clkout_ld),
    .so_data     (c2p_so_data),
    .so_valid    (c2p_so_valid),
    .so_ready    (p2c_so_ready),
    .wr_data     (p2c_wr_data),
    .wr_valid    (p2c_wr_valid),
    .wr_ready    (c2p_wr_ready),
    .clkout_host (c2p_clkout_host),
    .spi_sck     (p2c_spi_sck),
    .spi_csn     (p2c_spi_csn),
    .spi_mosi    (p2c_spi_mosi),
    .spi_miso    (c2p_spi_miso),
    .clk_core    (p2c_clk_core),
    .rst_n       (p2c_rst_n),
    .test_mode   (p2c_test_mode),
    .scan_en     (p2c_scan_en),
    .scan_in     (p2c_scan_in),
    .scan_out    (c2p_scan_out)
  );

  // WEST PADS
  sg13g2_IOPadIn u_pad_w_wb_data_0 (
    .pad(wb_data[0]),
    .p2c(p2c_wb_data[0])
  );
  sg13g2_IOPadIn u_pad_w_wb_data_1 (
    .pad(wb_data[1]),
    .p2c(p2c_wb_data[1])
  );
  sg13g2_IOPadIn u_pad_w_wb_data_2 (
    .pad(wb_data[2]),
    .p2c(p2c_wb_data[2])
  );
  sg13g2_IOPadIn u_pad_w_wb_data_3 (
    .pad(wb_data[3]),
    .p2c(p2c_wb_data[3])
  );
  sg13g2_IOPadIn u_pad_w_wb_data_4 (
    .pad(wb_data[4]),
    .p2c(p2c_wb_data[4])
  );
  sg13g2_IOPadIn u_pad_w_wb_data_5 (
    .pad(wb_data[5]),
    .p2c(p2c_wb_data[5])
  );
  sg13g2_IOPadIn u_pad_w_wb_data_6 (
    .pad(wb_data[6]),
    .p2c(p2c_wb_data[6])
  );
  sg13g2_IOPadIn u_pad_w_wb_data_7 (
    .pad(wb_data[7]),
    .p2c(p2c_wb_data[7])
  );
  sg13g2_IOPadIn u_pad_w_wb_data_8 (
    .pad(wb_data[8]),
    .p2c(p2c_wb_data[8])
  );
  sg13g2_IOPadIn u_pad_w_wb_data_9 (
    .pad(wb_data[9]),
    .p2c(p2c_wb_data[9])
  );
  sg13g2_IOPadIn u_pad_w_rc_clk (
    .pad(rc_clk),
    .p2c(p2c_rc_clk)
  );
  sg13g2_IOPadIn u_pad_w_rc_data_0 (
    .pad(rc_data[0]),
    .p2c(p2c_rc_data[0])
  );
  sg13g2_IOPadIn u_pad_w_rc_data_1 (
    .pad(rc_data[1]),
    .p2c(p2c_rc_data[1])
  );
  sg13g2_IOPadIn u_pad_w_rc_data_2 (
    .pad(rc_data[2]),
    .p2c(p2c_rc_data[2])
  );
  sg13g2_IOPadIn u_pad_w_rc_data_3 (
    .pad(rc_data[3]),
    .p2c(p2c_rc_data[3])
  );
  sg13g2_IOPadIn u_pad_w_rc_data_4 (
    .pad(rc_data[4]),
    .p2c(p2c_rc_data[4])
  );
  sg13g2_IOPadIn u_pad_w_rc_data_5 (
    .pad(rc_data[5]),
    .p2c(p2c_rc_data[5])
  );
  sg13g2_IOPadIn u_pad_w_rc_data_6 (
    .pad(rc_data[6]),
    .p2c(p2c_rc_data[6])
  );
  sg13g2_IOPadIn u_pad_w_rc_data_7 (
    .pad(rc_data[7]),
    .p2c(p2c_rc_data[7])
  );
  sg13g2_IOPadIn u_pad_w_rc_valid (
    .pad(rc_valid),
    .p2c(p2c_rc_valid)
  );
  sg13g2_IOPadIn u_pad_w_rc_sync (
    .pad(rc_sync),
    .p2c(p2c_rc_sync)
  );
  sg13g2_IOPadOut30mA u_pad_w_clkout_adc (
    .pad(clkout_adc),
    .c2p(c2p_clkout_adc)
  );

  // WEST SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_w_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_w_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_w_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_w_iovss_0 ();

  // EAST PADS
  sg13g2_IOPadIn u_pad_e_so_ready (
    .pad(so_ready),
    .p2c(p2c_so_ready)
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_0 (
    .pad(ld_code[0]),
    .c2p(c2p_ld_code[0])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_1 (
    .pad(ld_code[1]),
    .c2p(c2p_ld_code[1])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_2 (
    .pad(ld_code[2]),
    .c2p(c2p_ld_code[2])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_3 (
    .pad(ld_code[3]),
    .c2p(c2p_ld_code[3])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_4 (
    .pad(ld_code[4]),
    .c2p(c2p_ld_code[4])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_5 (
    .pad(ld_code[5]),
    .c2p(c2p_ld_code[5])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_6 (
    .pad(ld_code[6]),
    .c2p(c2p_ld_code[6])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_7 (
    .pad(ld_code[7]),
    .c2p(c2p_ld_code[7])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_8 (
    .pad(ld_code[8]),
    .c2p(c2p_ld_code[8])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_9 (
    .pad(ld_code[9]),
    .c2p(c2p_ld_code[9])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_10 (
    .pad(ld_code[10]),
    .c2p(c2p_ld_code[10])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_11 (
    .pad(ld_code[11]),
    .c2p(c2p_ld_code[11])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_12 (
    .pad(ld_code[12]),
    .c2p(c2p_ld_code[12])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_13 (
    .pad(ld_code[13]),
    .c2p(c2p_ld_code[13])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_14 (
    .pad(ld_code[14]),
    .c2p(c2p_ld_code[14])
  );
  sg13g2_IOPadOut16mA u_pad_e_ld_code_15 (
    .pad(ld_code[15]),
    .c2p(c2p_ld_code[15])
  );
  sg13g2_IOPadOut30mA u_pad_e_clkout_ld (
    .pad(clkout_ld),
    .c2p(c2p_clkout_ld)
  );
  sg13g2_IOPadOut16mA u_pad_e_so_data_0 (
    .pad(so_data[0]),
    .c2p(c2p_so_data[0])
  );
  sg13g2_IOPadOut16mA u_pad_e_so_data_1 (
    .pad(so_data[1]),
    .c2p(c2p_so_data[1])
  );
  sg13g2_IOPadOut16mA u_pad_e_so_data_2 (
    .pad(so_data[2]),
    .c2p(c2p_so_data[2])
  );
  sg13g2_IOPadOut16mA u_pad_e_so_data_3 (
    .pad(so_data[3]),
    .c2p(c2p_so_data[3])
  );
  sg13g2_IOPadOut16mA u_pad_e_so_data_4 (
    .pad(so_data[4]),
    .c2p(c2p_so_data[4])
  );
  sg13g2_IOPadOut16mA u_pad_e_so_data_5 (
    .pad(so_data[5]),
    .c2p(c2p_so_data[5])
  );
  sg13g2_IOPadOut16mA u_pad_e_so_data_6 (
    .pad(so_data[6]),
    .c2p(c2p_so_data[6])
  );
  sg13g2_IOPadOut16mA u_pad_e_so_data_7 (
    .pad(so_data[7]),
    .c2p(c2p_so_data[7])
  );
  sg13g2_IOPadOut16mA u_pad_e_so_valid (
    .pad(so_valid),
    .c2p(c2p_so_valid)
  );

  // EAST SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_e_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_e_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_e_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e_iovss_0 ();

  // NORTH PADS
  sg13g2_IOPadIn u_pad_n_wr_data_0 (
    .pad(wr_data[0]),
    .p2c(p2c_wr_data[0])
  );
  sg13g2_IOPadIn u_pad_n_wr_data_1 (
    .pad(wr_data[1]),
    .p2c(p2c_wr_data[1])
  );
  sg13g2_IOPadIn u_pad_n_wr_data_2 (
    .pad(wr_data[2]),
    .p2c(p2c_wr_data[2])
  );
  sg13g2_IOPadIn u_pad_n_wr_data_3 (
    .pad(wr_data[3]),
    .p2c(p2c_wr_data[3])
  );
  sg13g2_IOPadIn u_pad_n_wr_data_4 (
    .pad(wr_data[4]),
    .p2c(p2c_wr_data[4])
  );
  sg13g2_IOPadIn u_pad_n_wr_data_5 (
    .pad(wr_data[5]),
    .p2c(p2c_wr_data[5])
  );
  sg13g2_IOPadIn u_pad_n_wr_data_6 (
    .pad(wr_data[6]),
    .p2c(p2c_wr_data[6])
  );
  sg13g2_IOPadIn u_pad_n_wr_data_7 (
    .pad(wr_data[7]),
    .p2c(p2c_wr_data[7])
  );
  sg13g2_IOPadIn u_pad_n_wr_valid (
    .pad(wr_valid),
    .p2c(p2c_wr_valid)
  );
  sg13g2_IOPadIn u_pad_n_spi_sck (
    .pad(spi_sck),
    .p2c(p2c_spi_sck)
  );
  sg13g2_IOPadIn u_pad_n_spi_csn (
    .pad(spi_csn),
    .p2c(p2c_spi_csn)
  );
  sg13g2_IOPadIn u_pad_n_spi_mosi (
    .pad(spi_mosi),
    .p2c(p2c_spi_mosi)
  );
  sg13g2_IOPadOut16mA u_pad_n_wr_ready (
    .pad(wr_ready),
    .c2p(c2p_wr_ready)
  );
  sg13g2_IOPadOut16mA u_pad_n_spi_miso (
    .pad(spi_miso),
    .c2p(c2p_spi_miso)
  );
  sg13g2_IOPadOut30mA u_pad_n_clkout_host (
    .pad(clkout_host),
    .c2p(c2p_clkout_host)
  );

  // NORTH SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_n_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_n_vss_1 ();

  // SOUTH PADS
  sg13g2_IOPadIn u_pad_s_clk_core (
    .pad(clk_core),
    .p2c(p2c_clk_core)
  );
  sg13g2_IOPadIn u_pad_s_rst_n (
    .pad(rst_n),
    .p2c(p2c_rst_n)
  );
  sg13g2_IOPadIn u_pad_s_test_mode (
    .pad(test_mode),
    .p2c(p2c_test_mode)
  );
  sg13g2_IOPadIn u_pad_s_scan_en (
    .pad(scan_en),
    .p2c(p2c_scan_en)
  );
  sg13g2_IOPadIn u_pad_s_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(p2c_scan_in[0])
  );
  sg13g2_IOPadIn u_pad_s_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(p2c_scan_in[1])
  );
  sg13g2_IOPadIn u_pad_s_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(p2c_scan_in[2])
  );
  sg13g2_IOPadIn u_pad_s_scan_in_3 (
    .pad(scan_in[3]),
    .p2c(p2c_scan_in[3])
  );
  sg13g2_IOPadOut16mA u_pad_s_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(c2p_scan_out[0])
  );
  sg13g2_IOPadOut16mA u_pad_s_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(c2p_scan_out[1])
  );
  sg13g2_IOPadOut16mA u_pad_s_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(c2p_scan_out[2])
  );
  sg13g2_IOPadOut16mA u_pad_s_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(c2p_scan_out[3])
  );

  // SOUTH SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss_1 ();

endmodule
