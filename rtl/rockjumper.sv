module rockjumper (
  input  wire        link_clk,
  input  wire        link_valid,
  input  wire        link_start,
  input  wire [15:0] link_data,
  output wire        out_clk,
  output wire        out_start,
  output wire [15:0] out_data,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        spi_clk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        scan_en,
  input  wire [5:0]  scan_in,
  output wire [5:0]  scan_out
);

  // core side of the pads
  wire        link_clk_p2c;
  wire        link_valid_p2c;
  wire        link_start_p2c;
  wire [15:0] link_data_p2c;
  wire        out_clk_c2p;
  wire        out_start_c2p;
  wire [15:0] out_data_c2p;
  wire        core_clk_p2c;
  wire        rst_n_p2c;
  wire        spi_clk_p2c;
  wire        spi_cs_n_p2c;
  wire        spi_mosi_p2c;
  wire        spi_miso_c2p;
  wire        scan_en_p2c;
  wire [5:0]  scan_in_p2c;
  wire [5:0]  scan_out_c2p;
  wire        spi_miso_en_c2p;

  // signal pads, all kept because scan_in has no load until the chains are stitched
  (* keep *) sg13g2_IOPadIn u_pad_link_clk (
    .pad (link_clk),
    .p2c (link_clk_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_valid (
    .pad (link_valid),
    .p2c (link_valid_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_start (
    .pad (link_start),
    .p2c (link_start_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_0 (
    .pad (link_data[0]),
    .p2c (link_data_p2c[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_1 (
    .pad (link_data[1]),
    .p2c (link_data_p2c[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_2 (
    .pad (link_data[2]),
    .p2c (link_data_p2c[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_3 (
    .pad (link_data[3]),
    .p2c (link_data_p2c[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_4 (
    .pad (link_data[4]),
    .p2c (link_data_p2c[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_5 (
    .pad (link_data[5]),
    .p2c (link_data_p2c[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_6 (
    .pad (link_data[6]),
    .p2c (link_data_p2c[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_7 (
    .pad (link_data[7]),
    .p2c (link_data_p2c[7])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_8 (
    .pad (link_data[8]),
    .p2c (link_data_p2c[8])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_9 (
    .pad (link_data[9]),
    .p2c (link_data_p2c[9])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_10 (
    .pad (link_data[10]),
    .p2c (link_data_p2c[10])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_11 (
    .pad (link_data[11]),
    .p2c (link_data_p2c[11])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_12 (
    .pad (link_data[12]),
    .p2c (link_data_p2c[12])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_13 (
    .pad (link_data[13]),
    .p2c (link_data_p2c[13])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_14 (
    .pad (link_data[14]),
    .p2c (link_data_p2c[14])
  );

  (* keep *) sg13g2_IOPadIn u_pad_link_data_15 (
    .pad (link_data[15]),
    .p2c (link_data_p2c[15])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad (out_clk),
    .c2p (out_clk_c2p)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_start (
    .pad (out_start),
    .c2p (out_start_c2p)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_0 (
    .pad (out_data[0]),
    .c2p (out_data_c2p[0])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_1 (
    .pad (out_data[1]),
    .c2p (out_data_c2p[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_2 (
    .pad (out_data[2]),
    .c2p (out_data_c2p[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_3 (
    .pad (out_data[3]),
    .c2p (out_data_c2p[3])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_4 (
    .pad (out_data[4]),
    .c2p (out_data_c2p[4])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_5 (
    .pad (out_data[5]),
    .c2p (out_data_c2p[5])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_6 (
    .pad (out_data[6]),
    .c2p (out_data_c2p[6])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_7 (
    .pad (out_data[7]),
    .c2p (out_data_c2p[7])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_8 (
    .pad (out_data[8]),
    .c2p (out_data_c2p[8])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_9 (
    .pad (out_data[9]),
    .c2p (out_data_c2p[9])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_10 (
    .pad (out_data[10]),
    .c2p (out_data_c2p[10])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_11 (
    .pad (out_data[11]),
    .c2p (out_data_c2p[11])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_12 (
    .pad (out_data[12]),
    .c2p (out_data_c2p[12])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_13 (
    .pad (out_data[13]),
    .c2p (out_data_c2p[13])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_14 (
    .pad (out_data[14]),
    .c2p (out_data_c2p[14])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_15 (
    .pad (out_data[15]),
    .c2p (out_data_c2p[15])
  );

  (* keep *) sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_clk (
    .pad (spi_clk),
    .p2c (spi_clk_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_p2c)
  );

  (* keep *) sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (spi_miso_c2p),
    .c2p_en (spi_miso_en_c2p)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_p2c[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_p2c[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_p2c[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (scan_in_p2c[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad (scan_in[4]),
    .p2c (scan_in_p2c[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_5 (
    .pad (scan_in[5]),
    .p2c (scan_in_p2c[5])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_c2p[0])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_c2p[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_c2p[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (scan_out_c2p[3])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_4 (
    .pad (scan_out[4]),
    .c2p (scan_out_c2p[4])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_5 (
    .pad (scan_out[5]),
    .c2p (scan_out_c2p[5])
  );

  // supply pads, joined to the rings by the flow
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  rockjumper_core u_core (
    .link_clk        (link_clk_p2c),
    .link_valid      (link_valid_p2c),
    .link_start      (link_start_p2c),
    .link_data       (link_data_p2c),
    .out_clk         (out_clk_c2p),
    .out_start       (out_start_c2p),
    .out_data        (out_data_c2p),
    .core_clk        (core_clk_p2c),
    .rst_n           (rst_n_p2c),
    .spi_clk         (spi_clk_p2c),
    .spi_cs_n        (spi_cs_n_p2c),
    .spi_mosi        (spi_mosi_p2c),
    .spi_miso        (spi_miso_c2p),
    .spi_miso_enable (spi_miso_en_c2p),
    .scan_en         (scan_en_p2c),
    .scan_in         (scan_in_p2c),
    .scan_out        (scan_out_c2p)
  );

endmodule
