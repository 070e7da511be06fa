Pin and bank plan
=================

The LFE5U-85F in the CABGA381 package bonds 205 user I/O balls in seven banks. We place the
two SDRAMs and the two parallel video ports on 3.3 V banks, all LVDS on the right banks at
2.5 V, and the board signals on bank 8. The constraints are in ``constraints/hmd_top.lpf``,
and the ball, bank and pad data come from the Trellis database (``iodb.json`` of the
LFE5U-85F, package CABGA381).

Banks
-----

====  ======  =====  ======  ====  ====================================================
Bank  Side    VCCIO  Bonded  Used  Use
====  ======  =====  ======  ====  ====================================================
0     top     3.3 V  27      27    SDRAM A (dq 0 to 18), symbology port
1     top     3.3 V  33      33    SDRAM A (dq 19 to 31, address, bank, command, clock)
2     right   2.5 V  34      24    scene input (5 pairs), left panel (5 pairs), host SPI
3     right   2.5 V  33      12    right panel (5 pairs), oscillator, host interrupt
6     left    3.3 V  33      32    SDRAM B (address, bank, command, clock), sensor port
7     left    3.3 V  32      32    SDRAM B (dq 0 to 31)
8     bottom  3.3 V  13      7     reset, fault, heartbeat, panel and backlight enables
====  ======  =====  ======  ====  ====================================================

Banks 0 and 1 hold exactly the 60 balls of SDRAM A and the symbology port, so the top side
has no spare ball. One ball of bank 6 (P4) is spare.

I/O count
---------

The design uses 167 of the 205 balls:

================================================  =====
Group                                             Balls
================================================  =====
SDRAM A and B, 2 x (32 dq + 12 a + 2 ba + dqm     104
+ clk + cs_n + ras_n + cas_n + we_n)
Scene input, 5 pairs                              10
Panels, 2 x 5 pairs                               20
Sensor port (clock, 8 data, 3 syncs)              12
Symbology port (clock, 4 data, 3 syncs)           8
Host SPI (4) and interrupt (1)                    5
Oscillator                                        1
Reset, fault, heartbeat, 4 enables                7
Total                                             167
================================================  =====

The specification states 174 of 205. Our count is 7 lower, which agrees with the
specification's own count of 167, and we keep its 174 as the upper bound. CKE is tied
high on the board and the four DQM lines of each part share one ball, as the architecture
states.

Clock pins
----------

==================  =====  =============  ========================================
Port                Ball   Function       Reaches
==================  =====  =============  ========================================
osc_clk             U16    LRC_GPLL0T_IN  output PLL directly, system PLL by the
                                          primary clock network
scene_clk_p         C18    URC_GPLL0T_IN  scene PLL directly
sym_clk             B11    PCLKT0_0       primary clock network
sen_clk             H2     PCLKT6_0       primary clock network
==================  =====  =============  ========================================

The placer puts the scene PLL at the upper right (EHXPLL_UR), the output PLL at the lower
right (EHXPLL_LR) and the system PLL at the lower left (EHXPLL_LL).

LVDS
----

True LVDS outputs exist only on the A pad of a pair in banks 2, 3, 6 and 7, so every panel
pair has its true signal on an A pad and its complement on the B pad of the same pair.
LVDS inputs may use the A/B or the C/D pairs, with the true signal on A or C.

Bank 2 has nine A/B pairs. The scene clock takes the URC PLL pair, and the left panel takes
five more, so the four scene data pairs use the C/D pairs of rows 11 to 20, next to the
clock pair and in the same DQS group.

The scene clock pair drives only the scene PLL. nextpnr-ecp5 refuses an IDDR71B whose pad
also drives another cell, so the clock pattern is never sampled. The receiver finds the word
boundary from the data pairs instead: in the right rotation bit 6 of Y2 (DE) is high for
exactly 1024 clocks and low for 320 (or whole lines more in vertical blanking), bit 4 of Y2
(HS) is low for 136 clocks in every line of the low run, and bit 6 of Y3 is always 0. The
aligner slips one word position at a time until two lines in a row match, and drops lock on
the first line that does not. Lock therefore takes two lines after the first rising DE, up to
the vertical blanking longer when the search starts there.

Edge clocks and dividers
------------------------

Bank 2 carries two edge clocks, the scene edge clock (from the scene PLL) and the left
panel edge clock (from the output PLL). Bank 3 carries the right panel edge clock from the
same output PLL output. The right side has two CLKDIVF sites, and a divider must take an
edge clock of its own index. nextpnr-ecp5 puts the divider of a bank 3 edge clock 0 on the
same site as that of bank 2 edge clock 0, so ``clk_pix`` is divided from the bank 2 panel
edge clock, and the two dividers then use different indices.

The right panel gearboxes take their fast clock from bank 3 and their word clock
``clk_pix`` from the bank 2 divider. nextpnr-ecp5 does not time edge clock paths, so the
phase between the two edge clocks and ``clk_pix`` is not checked by any run.

SDRAM interface
---------------

Every SDRAM output leaves through a flop in its I/O cell (OFS1P3DX), every dq pad has its
own tristate flop (OFS1P3BX) and input flop (IFS1P3DX), and each part's clock is
``clk_mem`` inverted through an ODDRX1F (D0 = 0, D1 = 1). The I/O flops add one clock on
the way out and one on the way in, so the controller captures word 0 six clocks after it
registers a READ (``CAPTURE_DELAY`` 6).

The budget at 120 MHz (8.33 ns) below uses assumed figures, marked (a), and none are taken
from a chosen part's data sheet or from a routed run. Times are counted from the
``clk_mem`` edge that launches a command, and the part's clock rises 8.67 ns after it
(half a period, the output delay and the flight).

========================================  ========================================
Item                                      Value
========================================  ========================================
Output flop to pad, data and clock        4.0 ns (a), equal for both
SDRAM setup / hold (tIS / tIH)            1.5 ns / 0.8 ns (a)
Command setup at the part                 T/2 = 4.17 ns, less skew
Command hold at the part                  T/2 = 4.17 ns, less skew
SDRAM access from clock, CL 3 (tAC)       5.4 ns (a)
SDRAM output hold (tOH)                   2.7 ns (a)
Board flight, each way                    0.5 ns (a)
Read data valid at the pad                14.6 ns to 20.2 ns
Capture edge                              16.67 ns
Capture margin                            2.1 ns setup, 3.5 ns hold
========================================  ========================================

Sensor and symbology ports
--------------------------

Every pin of the two parallel ports is sampled by an input flop in its own I/O cell
(IFS1P3DX), on the rising edge of the port's own clock, as doc/interface.rst states. The
port clock enters on its PCLK ball (clock pin table above) and reaches the flops through a
DCCA and the primary clock network. The data go from the input buffer straight to the flop,
with no input delay cell. In ``make pack`` at ee0e6e4 the 18 flops sit in the IOLOGIC of
their own pads (sensor X0/Y47 to X0/Y53 on the left edge, symbology X58/Y0 to X65/Y0 on the
top edge), and ``sen_clk`` and ``sym_clk`` are promoted to the global network. The path from
each flop into the capture logic is an ordinary path of the port's clock domain, which
nextpnr times against the 65 MHz constraint.

We take the source to change data, syncs and data enable on the falling edge of its clock,
as the testbench sources do, so the design samples the middle of the pixel. The budget at
65 MHz (15.38 ns) below holds for both ports. Figures marked (a) are assumed, and none are
taken from a data sheet or from a routed run. nextpnr-ecp5 gives no delays before routing,
and its LPF reader takes no input setup or hold preference, so no run checks this budget.
Clock and data traces are taken as equal in length, so their flight of about 1 ns cancels
and only the skew remains. Times are counted from an edge at the source's clock pin.

========================================  ========================================
Item                                      Value
========================================  ========================================
Clock low or high time, with jitter       6.92 ns minimum (a), 45 % of the period
Source clock to output, falling edge      0.5 ns to 4.0 ns (a)
Board skew, data to clock                 0.3 ns either way (a)
Data pad to input flop                    0.8 ns to 1.2 ns (a)
Clock pin to input flop                   2.5 ns to 4.0 ns (a)
Input flop setup / hold                   0.5 ns / 0.5 ns (a)
Data settled at the flop, latest          5.5 ns after the falling edge
Capture edge at the flop, earliest        9.42 ns after the falling edge
Next data change at the flop, earliest    7.92 ns after the rising edge
Capture edge at the flop, latest          4.0 ns after the rising edge
Capture margin                            3.42 ns setup, 3.42 ns hold
========================================  ========================================

The setup margin is 9.42 - 5.5 - 0.5 ns and the hold margin is 7.92 - 4.0 - 0.5 ns. With
the other figures as above, the source's clock to output may lie anywhere from -2.9 ns to
7.4 ns after its falling edge. A source that changes on the rising edge instead would have
15.9 ns less its clock to output for setup, but its hold margin would be its minimum clock
to output less 4.0 ns, so it needs at least 4.0 ns there or an input delay on the data.

Board signals
-------------

Bank 8 shares its balls with the configuration port. We leave out the balls that master
SPI configuration drives (D0/MOSI W2, D1/MISO V2, D2 Y2, D3 W1, CSSPIN R2). The enables on
R3 (DOUT/CSON) and T3 (WRITEN) are released during configuration, so the board must pull
every enable low. ``host_irq`` follows the fault output (STATUS bit 8).

Checks
------

``scripts/check_pins.py constraints/hmd_top.lpf`` checks the LPF against ``iodb.json`` and
the port list of ``rtl/top/hmd_top.sv``: every ball in the package, no ball or complement
used twice, every differential pin on an A or C pad with its complement bonded, every LVDS
output on an A pad of banks 2, 3, 6 or 7, one VCCIO per bank that agrees with the BANK and
SYSCONFIG lines, the PLL and clock inputs on their pins, and every port bit constrained.
With ``--placed`` and nextpnr's ``--write`` JSON it checks the placed I/O cells in the same
way and against the LPF. ``make io-pins-test`` also runs it on
``tests/cases/pins/bad_hmd_top.lpf``, which has six planted faults, and fails unless the
check fails and names each of them. nextpnr-ecp5 skips the LPF's BANK lines without a
message, so this check is the only one that reads them.

Pin table
---------

Generated by ``scripts/check_pins.py constraints/hmd_top.lpf --rst``.

================  ====  ==========  ====  ===  ========  =========  =============
Port              Ball  Complement  Bank  Pad  Standard  Direction  Function
================  ====  ==========  ====  ===  ========  =========  =============
osc_clk           U16               3     C    LVCMOS25  input      LRC_GPLL0T_IN
scene_clk_p       C18   D17         2     A    LVDS      input      URC_GPLL0T_IN
scene_data_p[0]   E16   F16         2     C    LVDS      input
scene_data_p[1]   E18   F18         2     C    LVDS      input
scene_data_p[2]   G16   H16         2     C    LVDS      input
scene_data_p[3]   J17   J16         2     C    LVDS      input
lpanel_clk_p      K16   K17         2     A    LVDS      output
lpanel_data_p[0]  C20   D19         2     A    LVDS      output
lpanel_data_p[1]  E20   F19         2     A    LVDS      output
lpanel_data_p[2]  G19   H20         2     A    LVDS      output     GR_PCLK2_1
lpanel_data_p[3]  J19   K19         2     A    LVDS      output     PCLKT2_1
rpanel_clk_p      N16   M17         3     A    LVDS      output
rpanel_data_p[0]  N17   P16         3     A    LVDS      output
rpanel_data_p[1]  N19   N20         3     A    LVDS      output
rpanel_data_p[2]  P20   R20         3     A    LVDS      output
rpanel_data_p[3]  T19   R18         3     A    LVDS      output
spi_sck           D18               2     A    LVCMOS25  input
spi_cs_n          E17               2     B    LVCMOS25  input
spi_mosi          H18               2     A    LVCMOS25  input
spi_miso          H17               2     B    LVCMOS25  inout
host_irq          T16               3     A    LVCMOS25  output
sda_dq[0]         A6                0     A    LVCMOS33  inout      ULC_GPLL1T_IN
sda_dq[1]         B6                0     B    LVCMOS33  inout      ULC_GPLL1C_IN
sda_dq[2]         E6                0     A    LVCMOS33  inout
sda_dq[3]         D6                0     B    LVCMOS33  inout
sda_dq[4]         E7                0     A    LVCMOS33  inout
sda_dq[5]         D7                0     B    LVCMOS33  inout
sda_dq[6]         C6                0     A    LVCMOS33  inout
sda_dq[7]         C7                0     B    LVCMOS33  inout
sda_dq[8]         E8                0     A    LVCMOS33  inout
sda_dq[9]         D8                0     B    LVCMOS33  inout
sda_dq[10]        C8                0     A    LVCMOS33  inout
sda_dq[11]        B8                0     B    LVCMOS33  inout
sda_dq[12]        A7                0     A    LVCMOS33  inout
sda_dq[13]        A8                0     B    LVCMOS33  inout
sda_dq[14]        D9                0     A    LVCMOS33  inout
sda_dq[15]        E9                0     B    LVCMOS33  inout
sda_dq[16]        C9                0     A    LVCMOS33  inout
sda_dq[17]        D10               0     A    LVCMOS33  inout
sda_dq[18]        E10               0     B    LVCMOS33  inout
sda_dq[19]        D11               1     A    LVCMOS33  inout      PCLKT1_1
sda_dq[20]        E11               1     B    LVCMOS33  inout      PCLKC1_1
sda_dq[21]        B12               1     A    LVCMOS33  inout      PCLKT1_0
sda_dq[22]        C12               1     B    LVCMOS33  inout      PCLKC1_0
sda_dq[23]        D12               1     A    LVCMOS33  inout      GR_PCLK1_0
sda_dq[24]        E12               1     B    LVCMOS33  inout      GR_PCLK1_1
sda_dq[25]        A12               1     A    LVCMOS33  inout
sda_dq[26]        A13               1     B    LVCMOS33  inout
sda_dq[27]        B13               1     A    LVCMOS33  inout
sda_dq[28]        C13               1     B    LVCMOS33  inout
sda_dq[29]        D13               1     A    LVCMOS33  inout
sda_dq[30]        E13               1     B    LVCMOS33  inout
sda_dq[31]        A14               1     A    LVCMOS33  inout
sda_clk           C14               1     B    LVCMOS33  output
sda_cs_n          D14               1     A    LVCMOS33  output
sda_ras_n         E14               1     B    LVCMOS33  output
sda_cas_n         A15               1     A    LVCMOS33  output
sda_we_n          B15               1     A    LVCMOS33  output
sda_ba[0]         C15               1     B    LVCMOS33  output
sda_ba[1]         D15               1     A    LVCMOS33  output
sda_a[0]          E15               1     B    LVCMOS33  output
sda_a[1]          A16               1     A    LVCMOS33  output
sda_a[2]          B16               1     B    LVCMOS33  output
sda_a[3]          C16               1     A    LVCMOS33  output
sda_a[4]          D16               1     B    LVCMOS33  output
sda_a[5]          B17               1     A    LVCMOS33  output
sda_a[6]          C17               1     B    LVCMOS33  output
sda_a[7]          A17               1     A    LVCMOS33  output
sda_a[8]          B18               1     B    LVCMOS33  output
sda_a[9]          A18               1     A    LVCMOS33  output
sda_a[10]         B19               1     B    LVCMOS33  output
sda_a[11]         A19               1     A    LVCMOS33  output     URC_GPLL1T_IN
sda_dqm           B20               1     B    LVCMOS33  output     URC_GPLL1C_IN
sym_clk           B11               0     A    LVCMOS33  input      PCLKT0_0
sym_data[0]       C11               0     B    LVCMOS33  input      PCLKC0_0
sym_data[1]       A10               0     A    LVCMOS33  input      PCLKT0_1
sym_data[2]       A11               0     B    LVCMOS33  input      PCLKC0_1
sym_data[3]       A9                0     A    LVCMOS33  input      GR_PCLK0_1
sym_hsync_n       B10               0     B    LVCMOS33  input      GR_PCLK0_0
sym_vsync_n       B9                0     A    LVCMOS33  input
sym_de            C10               0     B    LVCMOS33  input
sdb_dq[0]         A4                7     A    LVCMOS33  inout      ULC_GPLL0T_IN
sdb_dq[1]         A5                7     B    LVCMOS33  inout      ULC_GPLL0C_IN
sdb_dq[2]         B5                7     C    LVCMOS33  inout
sdb_dq[3]         C5                7     D    LVCMOS33  inout
sdb_dq[4]         C4                7     A    LVCMOS33  inout
sdb_dq[5]         B4                7     B    LVCMOS33  inout
sdb_dq[6]         A3                7     C    LVCMOS33  inout
sdb_dq[7]         B3                7     D    LVCMOS33  inout
sdb_dq[8]         E4                7     A    LVCMOS33  inout
sdb_dq[9]         D5                7     B    LVCMOS33  inout
sdb_dq[10]        C3                7     C    LVCMOS33  inout
sdb_dq[11]        D3                7     D    LVCMOS33  inout
sdb_dq[12]        F4                7     A    LVCMOS33  inout
sdb_dq[13]        E3                7     B    LVCMOS33  inout
sdb_dq[14]        E5                7     C    LVCMOS33  inout
sdb_dq[15]        F5                7     D    LVCMOS33  inout
sdb_dq[16]        A2                7     A    LVCMOS33  inout
sdb_dq[17]        B1                7     B    LVCMOS33  inout
sdb_dq[18]        B2                7     C    LVCMOS33  inout      VREF1_7
sdb_dq[19]        C2                7     D    LVCMOS33  inout
sdb_dq[20]        C1                7     A    LVCMOS33  inout
sdb_dq[21]        D1                7     B    LVCMOS33  inout
sdb_dq[22]        D2                7     C    LVCMOS33  inout
sdb_dq[23]        E1                7     D    LVCMOS33  inout
sdb_dq[24]        H4                7     A    LVCMOS33  inout      GR_PCLK7_1
sdb_dq[25]        G5                7     B    LVCMOS33  inout
sdb_dq[26]        H5                7     C    LVCMOS33  inout      GR_PCLK7_0
sdb_dq[27]        H3                7     D    LVCMOS33  inout
sdb_dq[28]        G3                7     A    LVCMOS33  inout      PCLKT7_1
sdb_dq[29]        F3                7     B    LVCMOS33  inout      PCLKC7_1
sdb_dq[30]        F2                7     C    LVCMOS33  inout      PCLKT7_0
sdb_dq[31]        E2                7     D    LVCMOS33  inout      PCLKC7_0
sdb_clk           K4                6     A    LVCMOS33  output
sdb_cs_n          K5                6     B    LVCMOS33  output     VREF1_6
sdb_ras_n         L4                6     C    LVCMOS33  output
sdb_cas_n         L5                6     D    LVCMOS33  output
sdb_we_n          M5                6     A    LVCMOS33  output
sdb_ba[0]         M4                6     A    LVCMOS33  output
sdb_ba[1]         N5                6     B    LVCMOS33  output
sdb_a[0]          N4                6     C    LVCMOS33  output
sdb_a[1]          P5                6     D    LVCMOS33  output
sdb_a[2]          N3                6     A    LVCMOS33  output
sdb_a[3]          M3                6     B    LVCMOS33  output
sdb_a[4]          L3                6     C    LVCMOS33  output
sdb_a[5]          L2                6     D    LVCMOS33  output
sdb_a[6]          N2                6     A    LVCMOS33  output
sdb_a[7]          M1                6     B    LVCMOS33  output
sdb_a[8]          L1                6     C    LVCMOS33  output
sdb_a[9]          N1                6     D    LVCMOS33  output
sdb_a[10]         P1                6     A    LVCMOS33  output
sdb_a[11]         P2                6     B    LVCMOS33  output
sdb_dqm           P3                6     C    LVCMOS33  output     LLC_GPLL0T_IN
sen_clk           H2                6     C    LVCMOS33  input      PCLKT6_0
sen_data[0]       G2                6     A    LVCMOS33  input      PCLKT6_1
sen_data[1]       F1                6     B    LVCMOS33  input      PCLKC6_1
sen_data[2]       G1                6     D    LVCMOS33  input      PCLKC6_0
sen_data[3]       J4                6     A    LVCMOS33  input      GR_PCLK6_0
sen_data[4]       J5                6     B    LVCMOS33  input
sen_data[5]       J3                6     C    LVCMOS33  input      GR_PCLK6_1
sen_data[6]       K3                6     D    LVCMOS33  input
sen_data[7]       K2                6     A    LVCMOS33  input
sen_hsync_n       J1                6     B    LVCMOS33  input
sen_vsync_n       H1                6     C    LVCMOS33  input
sen_de            K1                6     D    LVCMOS33  input
rst_n             R1                8     A    LVCMOS33  input      D7/IO7
fault             T1                8     B    LVCMOS33  output     D6/IO6
heartbeat         U1                8     A    LVCMOS33  output     D5/MISO2/IO5
lpanel_en         V1                8     B    LVCMOS33  output     D4/MOSI2/IO4
rpanel_en         U2                8     B    LVCMOS33  output     CS1N
lbacklight_en     R3                8     B    LVCMOS33  output     DOUT/CSON
rbacklight_en     T3                8     A    LVCMOS33  output     WRITEN
================  ====  ==========  ====  ===  ========  =========  =============
