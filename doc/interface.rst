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

A ``spi_cs_n`` fall before the third ``clk_warp`` clock after ``rst_n``
rises (22 to 33 ns later, 44 ns when the rise meets a clock edge) is ignored
until ``spi_cs_n`` rises. A later fall starts a transfer. After a system PLL
unlock the same holds from the relock.

Transfers are spaced by the host. A pose frame at 1 kHz takes 43 bytes
(34.4 us at 10 MHz), so mesh and alert loads are split into bursts between
pose frames. ``spi_miso`` is driven only while ``spi_cs_n`` is low and is
high-impedance otherwise. Before the data bytes of a read it is 0.

The port samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` through equal
synchronizers and acts on a detected rising ``spi_sck`` edge 2 to 3
``clk_warp`` clocks after it. It shifts the next ``spi_miso`` bit out after
the detected rising edge, so the host samples each bit a whole period after
it was launched. Figures marked assumed are board or host figures that the
design does not control.

=====================================  ========  ========  ====================================
Parameter                              Min       Max       Derivation
=====================================  ========  ========  ====================================
``spi_sck`` frequency                            10 MHz    specification
``spi_sck`` high or low                40 ns               3 ``clk_warp`` periods (33.3 ns)
                                                           and margin
``spi_cs_n`` fall to first rising      100 ns              3 clocks to see the fall, 1 to start
``spi_sck``
last rising ``spi_sck`` to             50 ns               last bit detected
``spi_cs_n`` rise
``spi_cs_n`` high between transfers    100 ns              3 clocks to see the rise
``spi_mosi`` setup to rising           12 ns               1 ``clk_warp`` period
``spi_sck``
``spi_mosi`` hold after rising         34 ns               3 ``clk_warp`` periods, met by a
``spi_sck``                                                mode 0 host at 10 MHz (50 ns)
``spi_miso`` valid after rising                  56 ns     4 ``clk_warp`` periods (44.4 ns) and
``spi_sck``                                                11 ns of output path (assumed)
``spi_miso`` hold after rising         22 ns               2 ``clk_warp`` periods
``spi_sck``
host setup of ``spi_miso`` (assumed)             10 ns     leaves 100 - 56 - 10 = 34 ns at
                                                           10 MHz
=====================================  ========  ========  ====================================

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
0x0005         SPLIT_COUNT     R     pixel pairs issued as two fragments, one count a
                                     pair and color, both eyes added (saturating)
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
                                     node k at + 4k, words dx, dy, dz at + 0, 1, 2,
                                     each bits 17-0, Q2.16 signed, bits 31-18 read 0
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

Register behaviour
------------------

Reads of an address outside the map return 0 and writes to it are ignored.
Reads return the value the host wrote, at once. Values take effect as
follows:

======================================  ==============================================================
Registers                               Effect
======================================  ==============================================================
``LAYER_CTRL``, ``ALPHA``, ``TINT``,    copied at the line 770 latch, used for every line of the
``PROJ_F``, ``PROJ_CX``, ``PROJ_CY``    next frame by both eyes
``CONTROL`` bit 0 (run)                 copied at the line 770 latch. At 0 the warp starts no
                                        line, the panels show black with their timing running,
                                        and no underrun is counted. The input ports run either way
``CONTROL`` bits 1 and 2                drive ``panel_en`` and ``backlight_en`` of both panels at
                                        once
``TEST_VLINES``                         used by the input checks and the output timing from the
                                        next frame. Written before the inputs start (simulation
                                        only)
``POSE[k]``                             staged only, no effect until a commit
``POSE_COMMIT``                         commits the staged pose (pose frame below)
======================================  ==============================================================

``ALPHA`` and each ``TINT`` field above 256 are stored as 256. The ``world``
bit of ``LAYER_CTRL[3]`` reads 0, because the alert layer always uses the
fixed coordinates.

Pose frame
----------

A pose frame is one write transfer of ten words from ``0x0120``: the nine
elements ``POSE[0]`` to ``POSE[8]`` and a word of any value to
``POSE_COMMIT``. The commit takes effect when the fourth byte of the commit
word has been received, or three clocks later when a staged element is found
upset then and is first repaired. It copies all nine staged elements at once,
increments ``POSE_SERIAL`` (modulo 256) and restarts the pose age.

The pose of line ``y`` is taken when its nodes are started, at the earliest
when scanout starts line ``y - 4``, and both eyes use it. The fragments of
line ``y`` start at the earliest when scanout starts line ``y - 3``. A line
whose pose age at its start plus its own emission delay reaches 2 ms is
shown with the world-stabilized layers masked (the layers with
``LAYER_CTRL.world`` set). A line may be masked up to 1.4 line periods
(28.4 us) before its last pixel reaches 2 ms, never after. Alerts and fixed
layers are never masked for age. After any reset the age starts at its
limit, so world layers stay masked until the first commit. The staged
elements are not checked, so the host sends a rotation.

Mesh and alert load
-------------------

A mesh node is stored when its ``dz`` word is written, together with the
last ``dx`` and ``dy`` words written to any node. The host therefore writes
the three words of a node in order, which a burst does. Word ``+3`` of a
node and nodes beyond 824 read 0 and ignore writes. A read of ``dx`` or
``dy`` returns the stored node, not the staged word. A full mesh is one
burst of 3300 words (13,203 bytes, 10.6 ms at 10 MHz). Six meshes take
63 ms, split between pose frames.

An alert word is stored when its high half is written, together with the
last low half written. A full alert layer is 3072 halves (12,291 bytes,
9.8 ms).

Mesh, alert and curve words are stored with SECDED check bits and read back
corrected. A read of a word with a double error returns its data bits as
stored and sets the fault bit. A node or an alert word changes in one clock.
There is no frame-atomic load, so a frame during a load may show old and new
words on different lines. A ``clk_warp`` reset clears the staged ``dx``,
``dy`` and low half, so a load cut by that reset is repeated from the first
word of the node or the low half of the word.

Status, counters and fault pin
------------------------------

===================  ====================================================================
Field                Meaning
===================  ====================================================================
``STATUS`` bit 0     scene PLL locked and word alignment found
``STATUS`` bits 4-6  layer shown (scene, sensor, symbology): port good and its latched
                     buffer complete
``STATUS`` bit 8     fault, set by the first uncorrectable event counted in
                     ``FAULT_COUNT`` or by a double error found on any read, cleared
                     only by the board reset
``UNDERRUN_*``       lines of that panel shown black because they were not complete, not
                     counting lines while ``run`` is 0 or in the frame of a ``clk_warp``
                     or ``clk_pix`` reset
``SPLIT_COUNT``      pixel pairs issued as two fragments, one count a pair and color,
                     both eyes added
``FAULT_COUNT``      bits 15-0: single SECDED errors, cache parity refetches and TMR
                     disagreements that end within 16 clocks of their domain. Bits
                     31-16: double SECDED errors and TMR disagreements lasting 16
                     clocks of their domain. Errors in meshes, alerts and tables are
                     counted by the scrubber, once a pass, not by every read. Errors in
                     staging, the holding store and the miss FIFOs are counted on their
                     one read
===================  ====================================================================

A TMR disagreement is counted once per domain, however many registers of the
domain disagree together and for however many clocks, so two upsets of one
domain in consecutive clocks count one. A disagreement that reaches 16 clocks
of its domain is taken as a copy that stays wrong, which voted feedback cannot
cause. It is counted in bits 31-16 and not in bits 15-0, and it sets the fault
bit and the ``fault`` pin within 0.5 us of its start in any domain: 17 clocks
of its domain (262 ns at 65 MHz), two clocks to queue the count, the crossing
into ``clk_warp`` and the latch. ``make io-fault-test`` at 4414534 measured
202.8 ns from ``clk_mem``, 337.9 ns from a 65 MHz domain and 205.6 ns from
``clk_warp``. Events of one domain cross at most one every four clocks of that
domain and wait in a count of 255, so only a longer burst is counted short.

``UNDERRUN_LEFT`` and ``UNDERRUN_RIGHT`` are 16 bits wide in bits 15-0,
``SPLIT_COUNT`` is 32 bits and ``FAULT_COUNT`` is two 16-bit halves. Each
saturates at all ones and is cleared only by the board reset.

The ``fault`` output equals ``STATUS`` bit 8. ``host_irq`` is high while the
fault bit is set or while ``STATUS`` bits 0 and 4 to 6 differ from the value
returned by the last read of ``STATUS``. ``heartbeat`` toggles every 2^23
``clk_warp`` clocks (93 ms) while ``clk_warp`` runs out of reset.

Video ports
-----------

=====================  ===========  =================================================================
Port                   Direction    Contents
=====================  ===========  =================================================================
scene input            in           five LVDS pairs, the mapping of doc/formats.rst, 65 MHz pixel
                                    clock on the clock pair
sensor port            in           clock, 8 data bits, ``hsync_n``, ``vsync_n``, ``de``, sampled
                                    on the rising clock edge
symbology port         in           clock, 4 data bits, ``hsync_n``, ``vsync_n``, ``de``, sampled
                                    on the rising clock edge
left and right panels  out          five LVDS pairs each, the mapping of doc/formats.rst, 65 MHz
``panel_en``,          out          ``CONTROL`` bits 1 and 2, both panels
``backlight_en``
``rst_n``              in           board reset, asynchronous, active low
``osc_clk``            in           65 MHz oscillator
=====================  ===========  =================================================================

Every video input follows the timing of doc/formats.rst. Each video input
clock and ``osc_clk`` may lie within 200 ppm of 65 MHz. A port is taken
as lost after two consecutive bad line periods, when its clock stops for
about 1 us, or when the scene PLL unlocks. The layer is masked from the next
line started and returns within two of its source frames of the source's
return (doc/specification.rst). Both panels carry the same timing, start
every line within one pixel clock of each other, and show black on lines
that underrun. Balls, banks and I/O standards are in doc/pins.rst.

While a domain is in reset its ports take no transfer. The SPI port ignores
``spi_sck`` and leaves ``spi_miso`` undriven, an input port writes nothing,
and the SDRAM controllers hold CS high. While ``clk_pix`` is in reset the
serializers send the clock pattern, DE low, both syncs inactive and zero
pixel data, which keeps the panels' receivers locked. The serializers run on
the output PLL, so from a loss of its lock (an oscillator stop) until the
timing generator starts at line 768 after the relock, the panel words are
not defined. What each reset does is in doc/specification.rst.

Where requests meet
-------------------

================================================  ==================================================
Requests                                          Outcome
================================================  ==================================================
Host write and scrub write-back of the same       The host's word stands. The write-back is
mesh, alert or curve word                         cancelled when the host wrote the word between
                                                  the scrub read and the write-back. A scrub read
                                                  after the host write reads the new word. An
                                                  alert write-back is also given up when the
                                                  high half of any alert word arrives between
                                                  the scrub read and the write-back, and the
                                                  word is corrected on the next pass
Host write of a node or alert word and a pose     Reads taken in the clock of the write and the
unit or lane read of it                           next return the old word. The word is stored in
                                                  the second clock, in which its store takes no
                                                  read, and later reads return the new word
Lane reads of the alert store in one clock        One is taken a clock, the lanes in turn. A host
                                                  read, a stored host word, a scrub read or a
                                                  scrub write-back takes the clock first. Each
                                                  read is granted in the clock after it is taken
                                                  and answered four clocks after it is taken. A
                                                  lane is not taken in the clock of its grant
Host read and scrub write-back of a store in      The host read goes first and the write-back
one clock                                         follows in a later clock, unless cancelled
Mesh write during scanout                         Lines started after the ``dz`` write use the new
                                                  node. Lines in flight use the old or the new
                                                  node, and one frame may mix both
Alert write during scanout                        Lines started after the high-half write show the
                                                  new word. On lines in flight the two eyes may
                                                  differ for up to four lines
Pose commit during a line                         The line keeps the pose taken when its nodes
                                                  were started, for both eyes. The new pose is
                                                  used from the next line started
Two commits between two line starts               Only the later one is used. ``POSE_SERIAL``
                                                  counts both
Register write during a frame                     Used from the next line 770 latch, for the
                                                  whole frame and both eyes
Two eyes missing on one tile                      One SDRAM read. If both look it up in the same
                                                  clock, eye 0 allocates and eye 1 merges. Both
                                                  eyes read the same texels. No counter changes
Host read of a counter while it increments        The word is taken in the clock of the read. An
                                                  increment in that clock shows in the next read.
                                                  The halves of ``FAULT_COUNT`` come from one clock
Host read of a word with a single error           The corrected value. The error is counted by
                                                  the scrubber, not by the read
Buffer published in the clock of the line 770     Order free. The latch takes the newest buffer
latch                                             that crossed before it was answered, otherwise
                                                  the previous one, both whole frames
Layer returns during a frame                      Shown from the next line started after its
                                                  buffer completes, on both eyes
Underrun on both panels on one line               Both counters increment
Reset during an SPI transfer                      Words completed before the reset stand. The rest
                                                  of the transfer is ignored
================================================  ==================================================

The rules inside the cache (merge, replacement and epochs) are in
doc/protocol.rst.
