External interface
==================

Host SPI port
-------------

The host port is an SPI slave in mode 0 (CPOL 0, CPHA 0), most significant
bit first, with ``spi_sck`` up to 10 MHz. It is oversampled in ``clk_warp``.
A transfer starts when ``spi_cs_n`` falls and ends when it rises.

=====  ===========================  ===========================================
Byte   Write transfer               Read transfer
=====  ===========================  ===========================================
0      ``0x01``                     ``0x02``
1, 2   word address, big-endian     word address, big-endian
3      first data byte              dummy byte
4 on   data, 4 bytes a word         data on ``spi_miso``, 4 bytes a word
=====  ===========================  ===========================================

Data words are big-endian, and the address increments after every word.
A write takes effect when its fourth byte has been received. A transfer
that ends inside a word drops that word. Any other command byte is ignored
up to the end of the transfer.

Register map
------------

Addresses are 32-bit word addresses. Reserved bits read as 0.

=============  ==============  ====  ===================================================
Address        Name            Acc.  Contents
=============  ==============  ====  ===================================================
0x0000         ID              R     0x484D4401
0x0001         CONTROL         RW    bit 0 run, bit 1 panel enable, bit 2 backlight enable
0x0002         STATUS          R     bit 0 scene locked, bits 4-6 layer live, bit 8 fault
0x0003         UNDERRUN_LEFT   R     lines shown black on the left panel (saturating)
0x0004         UNDERRUN_RIGHT  R     lines shown black on the right panel (saturating)
0x0005         SPLIT_COUNT     R     fragments split into two clocks (saturating)
0x0006         FAULT_COUNT     R     corrected upsets (bits 15-0), uncorrectable (31-16)
0x0007         TEST_VLINES     RW    active lines of the input checks and output timing
0x0100+L       LAYER_CTRL[L]   RW    bit 0 enable, bit 1 world, bit 2 mode (0 over, 1 add)
0x0104+L       ALPHA[L]        RW    bits 8-0, 0 to 256
0x0108+L       TINT[L]         RW    red bits 8-0, green 17-9, blue 26-18, 0 to 256 each
0x0110         PROJ_F          RW    bits 15-0, Q10.6
0x0111         PROJ_CX         RW    bits 17-0, Q11.6 signed
0x0112         PROJ_CY         RW    bits 17-0, Q11.6 signed
0x0120+k       POSE[k]         RW    staged pose element k = 3a + b, bits 17-0, Q2.16
0x0129         POSE_COMMIT     W     any write commits the staged pose
0x0129         POSE_SERIAL     R     serial number of the committed pose (bits 7-0)
0x1000-0x6FFF  MESH            RW    mesh ``e * 3 + c`` at 0x1000 + 0x1000 * (e * 3 + c),
                                     node k at + 4k, words dx, dy, dz at + 0, 1, 2
0x8000-0x8BFF  ALERT           RW    alert word w at 0x8000 + 2w, low half then high half
=============  ==============  ====  ===================================================

Reset values are ``CONTROL`` 0, ``TEST_VLINES`` 768, ``LAYER_CTRL[0]`` 0x3
(scene enabled and world-stabilized) and 0 for the other layers, ``ALPHA``
256, ``TINT`` 256 in every color, ``PROJ_F`` 0x4000 (256 texels),
``PROJ_CX`` 512.0, ``PROJ_CY`` 384.0, and the identity pose.

A mesh node is written when its ``dz`` word is written. The ``dx`` and
``dy`` words are held in a staging register until then. An alert word
(32 texels of 2 bits, texel ``t`` of the word in bits ``2t+1:2t``, texels in
row-major order) is written when its high half is written.
