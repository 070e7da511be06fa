# DEVICE AND BANKS
# nextpnr-ecp5 reads SYSCONFIG for bank 8 and sets the other banks from the IO_TYPE of their
# pins. It skips BANK lines without a message, so scripts/check_pins.py checks them instead.
SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 3.3 V;
BANK 7 VCCIO 3.3 V;
BANK 8 VCCIO 3.3 V;

# CLOCKS
FREQUENCY PORT "osc_clk" 65 MHz;
FREQUENCY PORT "scene_clk_p" 65 MHz;
FREQUENCY PORT "sym_clk" 65 MHz;
FREQUENCY PORT "sen_clk" 65 MHz;
FREQUENCY NET "clk_mem" 120 MHz;
FREQUENCY NET "clk_warp" 90 MHz;
FREQUENCY NET "clk_pix" 65 MHz;
FREQUENCY NET "clk_scene" 65 MHz;

# OSCILLATOR (bank 3, LRC PLL input)
LOCATE COMP "osc_clk" SITE "U16";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS25;

# SCENE INPUT, clk_scene (bank 2)
LOCATE COMP "scene_clk_p" SITE "C18";
IOBUF PORT "scene_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "scene_data_p[0]" SITE "E16";
IOBUF PORT "scene_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "scene_data_p[1]" SITE "E18";
IOBUF PORT "scene_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "scene_data_p[2]" SITE "G16";
IOBUF PORT "scene_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "scene_data_p[3]" SITE "J17";
IOBUF PORT "scene_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# LEFT PANEL, clk_pix (bank 2)
LOCATE COMP "lpanel_clk_p" SITE "K16";
IOBUF PORT "lpanel_clk_p" IO_TYPE=LVDS;
LOCATE COMP "lpanel_data_p[0]" SITE "C20";
IOBUF PORT "lpanel_data_p[0]" IO_TYPE=LVDS;
LOCATE COMP "lpanel_data_p[1]" SITE "E20";
IOBUF PORT "lpanel_data_p[1]" IO_TYPE=LVDS;
LOCATE COMP "lpanel_data_p[2]" SITE "G19";
IOBUF PORT "lpanel_data_p[2]" IO_TYPE=LVDS;
LOCATE COMP "lpanel_data_p[3]" SITE "J19";
IOBUF PORT "lpanel_data_p[3]" IO_TYPE=LVDS;

# RIGHT PANEL, clk_pix (bank 3)
LOCATE COMP "rpanel_clk_p" SITE "N16";
IOBUF PORT "rpanel_clk_p" IO_TYPE=LVDS;
LOCATE COMP "rpanel_data_p[0]" SITE "N17";
IOBUF PORT "rpanel_data_p[0]" IO_TYPE=LVDS;
LOCATE COMP "rpanel_data_p[1]" SITE "N19";
IOBUF PORT "rpanel_data_p[1]" IO_TYPE=LVDS;
LOCATE COMP "rpanel_data_p[2]" SITE "P20";
IOBUF PORT "rpanel_data_p[2]" IO_TYPE=LVDS;
LOCATE COMP "rpanel_data_p[3]" SITE "T19";
IOBUF PORT "rpanel_data_p[3]" IO_TYPE=LVDS;

# HOST SPI, oversampled in clk_warp (bank 2) and interrupt (bank 3)
LOCATE COMP "spi_sck" SITE "D18";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_cs_n" SITE "E17";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "H18";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_miso" SITE "H17";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS25;
LOCATE COMP "host_irq" SITE "T16";
IOBUF PORT "host_irq" IO_TYPE=LVCMOS25;

# SDRAM A, clk_mem (banks 0 and 1)
LOCATE COMP "sda_dq[0]" SITE "A6";
IOBUF PORT "sda_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[1]" SITE "B6";
IOBUF PORT "sda_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[2]" SITE "E6";
IOBUF PORT "sda_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[3]" SITE "D6";
IOBUF PORT "sda_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[4]" SITE "E7";
IOBUF PORT "sda_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[5]" SITE "D7";
IOBUF PORT "sda_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[6]" SITE "C6";
IOBUF PORT "sda_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[7]" SITE "C7";
IOBUF PORT "sda_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[8]" SITE "E8";
IOBUF PORT "sda_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[9]" SITE "D8";
IOBUF PORT "sda_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[10]" SITE "C8";
IOBUF PORT "sda_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[11]" SITE "B8";
IOBUF PORT "sda_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[12]" SITE "A7";
IOBUF PORT "sda_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[13]" SITE "A8";
IOBUF PORT "sda_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[14]" SITE "D9";
IOBUF PORT "sda_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[15]" SITE "E9";
IOBUF PORT "sda_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[16]" SITE "C9";
IOBUF PORT "sda_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[17]" SITE "D10";
IOBUF PORT "sda_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[18]" SITE "E10";
IOBUF PORT "sda_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[19]" SITE "D11";
IOBUF PORT "sda_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[20]" SITE "E11";
IOBUF PORT "sda_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[21]" SITE "B12";
IOBUF PORT "sda_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[22]" SITE "C12";
IOBUF PORT "sda_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[23]" SITE "D12";
IOBUF PORT "sda_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[24]" SITE "E12";
IOBUF PORT "sda_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[25]" SITE "A12";
IOBUF PORT "sda_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[26]" SITE "A13";
IOBUF PORT "sda_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[27]" SITE "B13";
IOBUF PORT "sda_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[28]" SITE "C13";
IOBUF PORT "sda_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[29]" SITE "D13";
IOBUF PORT "sda_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[30]" SITE "E13";
IOBUF PORT "sda_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dq[31]" SITE "A14";
IOBUF PORT "sda_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_clk" SITE "C14";
IOBUF PORT "sda_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_cs_n" SITE "D14";
IOBUF PORT "sda_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_ras_n" SITE "E14";
IOBUF PORT "sda_ras_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_cas_n" SITE "A15";
IOBUF PORT "sda_cas_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_we_n" SITE "B15";
IOBUF PORT "sda_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_ba[0]" SITE "C15";
IOBUF PORT "sda_ba[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_ba[1]" SITE "D15";
IOBUF PORT "sda_ba[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[0]" SITE "E15";
IOBUF PORT "sda_a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[1]" SITE "A16";
IOBUF PORT "sda_a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[2]" SITE "B16";
IOBUF PORT "sda_a[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[3]" SITE "C16";
IOBUF PORT "sda_a[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[4]" SITE "D16";
IOBUF PORT "sda_a[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[5]" SITE "B17";
IOBUF PORT "sda_a[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[6]" SITE "C17";
IOBUF PORT "sda_a[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[7]" SITE "A17";
IOBUF PORT "sda_a[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[8]" SITE "B18";
IOBUF PORT "sda_a[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[9]" SITE "A18";
IOBUF PORT "sda_a[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[10]" SITE "B19";
IOBUF PORT "sda_a[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_a[11]" SITE "A19";
IOBUF PORT "sda_a[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sda_dqm" SITE "B20";
IOBUF PORT "sda_dqm" IO_TYPE=LVCMOS33;

# SYMBOLOGY PORT, sym_clk (bank 0)
LOCATE COMP "sym_clk" SITE "B11";
IOBUF PORT "sym_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sym_data[0]" SITE "C11";
IOBUF PORT "sym_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sym_data[1]" SITE "A10";
IOBUF PORT "sym_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sym_data[2]" SITE "A11";
IOBUF PORT "sym_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sym_data[3]" SITE "A9";
IOBUF PORT "sym_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sym_hsync_n" SITE "B10";
IOBUF PORT "sym_hsync_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sym_vsync_n" SITE "B9";
IOBUF PORT "sym_vsync_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sym_de" SITE "C10";
IOBUF PORT "sym_de" IO_TYPE=LVCMOS33;

# SDRAM B, clk_mem (banks 7 and 6)
LOCATE COMP "sdb_dq[0]" SITE "A4";
IOBUF PORT "sdb_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[1]" SITE "A5";
IOBUF PORT "sdb_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[2]" SITE "B5";
IOBUF PORT "sdb_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[3]" SITE "C5";
IOBUF PORT "sdb_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[4]" SITE "C4";
IOBUF PORT "sdb_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[5]" SITE "B4";
IOBUF PORT "sdb_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[6]" SITE "A3";
IOBUF PORT "sdb_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[7]" SITE "B3";
IOBUF PORT "sdb_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[8]" SITE "E4";
IOBUF PORT "sdb_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[9]" SITE "D5";
IOBUF PORT "sdb_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[10]" SITE "C3";
IOBUF PORT "sdb_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[11]" SITE "D3";
IOBUF PORT "sdb_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[12]" SITE "F4";
IOBUF PORT "sdb_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[13]" SITE "E3";
IOBUF PORT "sdb_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[14]" SITE "E5";
IOBUF PORT "sdb_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[15]" SITE "F5";
IOBUF PORT "sdb_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[16]" SITE "A2";
IOBUF PORT "sdb_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[17]" SITE "B1";
IOBUF PORT "sdb_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[18]" SITE "B2";
IOBUF PORT "sdb_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[19]" SITE "C2";
IOBUF PORT "sdb_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[20]" SITE "C1";
IOBUF PORT "sdb_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[21]" SITE "D1";
IOBUF PORT "sdb_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[22]" SITE "D2";
IOBUF PORT "sdb_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[23]" SITE "E1";
IOBUF PORT "sdb_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[24]" SITE "H4";
IOBUF PORT "sdb_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[25]" SITE "G5";
IOBUF PORT "sdb_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[26]" SITE "H5";
IOBUF PORT "sdb_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[27]" SITE "H3";
IOBUF PORT "sdb_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[28]" SITE "G3";
IOBUF PORT "sdb_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[29]" SITE "F3";
IOBUF PORT "sdb_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[30]" SITE "F2";
IOBUF PORT "sdb_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dq[31]" SITE "E2";
IOBUF PORT "sdb_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_clk" SITE "K4";
IOBUF PORT "sdb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_cs_n" SITE "K5";
IOBUF PORT "sdb_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_ras_n" SITE "L4";
IOBUF PORT "sdb_ras_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_cas_n" SITE "L5";
IOBUF PORT "sdb_cas_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_we_n" SITE "M5";
IOBUF PORT "sdb_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_ba[0]" SITE "M4";
IOBUF PORT "sdb_ba[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_ba[1]" SITE "N5";
IOBUF PORT "sdb_ba[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[0]" SITE "N4";
IOBUF PORT "sdb_a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[1]" SITE "P5";
IOBUF PORT "sdb_a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[2]" SITE "N3";
IOBUF PORT "sdb_a[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[3]" SITE "M3";
IOBUF PORT "sdb_a[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[4]" SITE "L3";
IOBUF PORT "sdb_a[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[5]" SITE "L2";
IOBUF PORT "sdb_a[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[6]" SITE "N2";
IOBUF PORT "sdb_a[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[7]" SITE "M1";
IOBUF PORT "sdb_a[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[8]" SITE "L1";
IOBUF PORT "sdb_a[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[9]" SITE "N1";
IOBUF PORT "sdb_a[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[10]" SITE "P1";
IOBUF PORT "sdb_a[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_a[11]" SITE "P2";
IOBUF PORT "sdb_a[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdb_dqm" SITE "P3";
IOBUF PORT "sdb_dqm" IO_TYPE=LVCMOS33;

# SENSOR PORT, sen_clk (bank 6)
LOCATE COMP "sen_clk" SITE "H2";
IOBUF PORT "sen_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_data[0]" SITE "G2";
IOBUF PORT "sen_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_data[1]" SITE "F1";
IOBUF PORT "sen_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_data[2]" SITE "G1";
IOBUF PORT "sen_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_data[3]" SITE "J4";
IOBUF PORT "sen_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_data[4]" SITE "J5";
IOBUF PORT "sen_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_data[5]" SITE "J3";
IOBUF PORT "sen_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_data[6]" SITE "K3";
IOBUF PORT "sen_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_data[7]" SITE "K2";
IOBUF PORT "sen_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_hsync_n" SITE "J1";
IOBUF PORT "sen_hsync_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_vsync_n" SITE "H1";
IOBUF PORT "sen_vsync_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sen_de" SITE "K1";
IOBUF PORT "sen_de" IO_TYPE=LVCMOS33;

# BOARD SIGNALS (bank 8)
LOCATE COMP "rst_n" SITE "R1";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "fault" SITE "T1";
IOBUF PORT "fault" IO_TYPE=LVCMOS33;
LOCATE COMP "heartbeat" SITE "U1";
IOBUF PORT "heartbeat" IO_TYPE=LVCMOS33;
LOCATE COMP "lpanel_en" SITE "V1";
IOBUF PORT "lpanel_en" IO_TYPE=LVCMOS33;
LOCATE COMP "rpanel_en" SITE "U2";
IOBUF PORT "rpanel_en" IO_TYPE=LVCMOS33;
LOCATE COMP "lbacklight_en" SITE "R3";
IOBUF PORT "lbacklight_en" IO_TYPE=LVCMOS33;
LOCATE COMP "rbacklight_en" SITE "T3";
IOBUF PORT "rbacklight_en" IO_TYPE=LVCMOS33;
