Clock and reset plan
====================

The design has six clock domains from three PLLs and the two parallel
ports' own clocks. Every crossing between them goes through a dual-clock
memory ordered by a synchronized count, an asynchronous FIFO with gray
pointers, or a synchronizer on a single level or toggle. Crossings that
carry protected state use three synchronizer chains, voted after the last
flop.

Domains
-------

==============  =========  ============================  =========================================
Domain          Frequency  Source                        Contents
==============  =========  ============================  =========================================
``clk_scene``   65 MHz     scene PLL, CLKDIVF /3.5       deserializer, alignment, scene capture,
                tracks                                   staging write side
                source
``clk_sensor``  65 MHz     sensor port clock, PCLK pin   sensor capture, staging write side
``clk_symbol``  65 MHz     symbology port clock, PCLK    symbology capture, staging write side
                           pin
``clk_mem``     120 MHz    system PLL, CLKOP             SDRAM controllers and arbiters, writers,
                                                         buffer managers, cache fills, holding
                                                         store, activity monitors
``clk_warp``    90 MHz     system PLL, CLKOS             SPI slave, registers, pose and mesh
                                                         units, directories, fragment queues,
                                                         pixel lanes, alerts, scrubbers
``clk_pix``     65 MHz     output PLL, CLKDIVF /3.5      output timing, line buffer reads, both
                                                         7:1 serializers
==============  =========  ============================  =========================================

The 7:1 ports get their divided clock from the edge clock divider itself.
The IDDR71B blocks of the scene input run on ``eclk_rx`` and ``clk_scene``,
and the ODDR71B blocks of both panels on ``eclk_tx`` and ``clk_pix``. Both
panels take their edge clock from the one output PLL through the right-side
edge clock bridge, so their serializers are phase-locked to each other.

PLLs
----

Every PLL is an EHXPLLL with feedback from CLKOP. The output frequency of
CLKOP is the input times CLKFB_DIV over CLKI_DIV, and the VCO runs at CLKOP
times CLKOP_DIV.

=========  ======  ==================  ========  =========  ========  =========  ==========  ==================
PLL        Site    Input               CLKI_DIV  CLKFB_DIV  PFD       CLKOP_DIV  VCO         Outputs
=========  ======  ==================  ========  =========  ========  =========  ==========  ==================
system     LLC     oscillator, 65 MHz  13        24         5 MHz     6          720 MHz     CLKOP 120 MHz,
                   (primary clock)                                                           CLKOS /8 90 MHz
scene      URC     scene LVDS clock    2         7          32.5 MHz  3          682.5 MHz   CLKOP 227.5 MHz
                   pair, 65 MHz                                                              (``eclk_rx``)
output     LRC     oscillator, 65 MHz  2         7          32.5 MHz  3          682.5 MHz   CLKOP 227.5 MHz
                   (PLL input pin)                                                           (``eclk_tx``)
=========  ======  ==================  ========  =========  ========  =========  ==========  ==================

The arithmetic, against the EHXPLLL ranges of the ECP5 family data sheet
(sysCLOCK PLL timing) as quoted (VCO 400 to 800 MHz, PFD 3.125 to 400 MHz):

* System PLL: 65 / 13 = 5 MHz at the PFD, 5 x 24 = 120 MHz at CLKOP, 120 x 6
  = 720 MHz at the VCO, within 400 to 800 MHz. CLKOS divides the VCO by 8,
  720 / 8 = 90 MHz.
* Scene and output PLLs: 65 / 2 = 32.5 MHz at the PFD, 32.5 x 7 = 227.5 MHz at
  CLKOP, 227.5 x 3 = 682.5 MHz at the VCO. CLKDIVF divides by 3.5 back to
  65 MHz. Seven bits a pixel clock at double data rate on 227.5 MHz give
  455 Mb/s a pair.

Trellis' ``ecppll -i 65 -o 227.5`` gives the same dividers for the 3.5x
PLLs. For 120 and 90 MHz together it gives none, because it picks a 600 MHz
VCO for 120 MHz, so the system dividers were set by hand as above.

The oscillator ball is the LRC PLL input. It reaches the system PLL through
the primary clock network, which adds the clock tree's jitter to its input,
acceptable for core clocks. The scene PLL's lock time is taken as 15 ms, the
data sheet maximum, assumed (doc/specification.rst, input loss and return).

``clk_mem`` and ``clk_warp`` come from one VCO, so their edges repeat every
33.3 ns. We still treat every path between them as asynchronous and cross
through synchronizers, so the design does not depend on the PLL's output
phase or on a timing model of the relation.

The SDRAM clocks are ``clk_mem`` forwarded through ODDRX1F. The timing
budgets of the SDRAM interface and of the sensor and symbology inputs are in
doc/pins.rst.

Crossings
---------

Every crossing is listed below with its synchronizer and its bound on
routed delay. Kinds:

* **gray x3**: gray-coded count from a triplicated register, three two-flop
  chains, voted bit by bit after the last flop. The chains sample on the same
  destination edge and the count changes by one between source clocks, so
  each chain holds the old or the new value and the vote is one of the two.
  The fault monitor's event counts are two bits wide and step at most once
  every four source clocks (33 ns from ``clk_mem``), so ``clk_warp`` sees
  every step and takes the difference modulo 4.
* **toggle x3**: a toggle per event or request through three two-flop chains,
  voted. Events are at least four destination clocks apart.
* **level x3**: a level through three two-flop chains, voted.
* **level**: a level through one two-flop chain, where an upset cannot
  change a pixel or persistent state.
* **held data**: a multi-bit value held stable from before a toggle x3 until
  the next request, sampled after the synchronized toggle.
* **held data x3**: a quasi-static multi-bit value through three two-flop
  chains, voted bit by bit. It changes only while its users are idle.
* **memory**: a dual-clock EBR or distributed RAM, written in one domain and
  read in the other. The write happens at least one source clock before
  the count or toggle that releases it, and that takes at least two
  destination clocks, so no read meets a write of the same word.
* **reset**: asynchronous assertion, release on the third destination clock,
  three synchronizers voted.

Every crossing of three chains, the reset synchronizers included, reports a
disagreement of its last flops that lasts 4 destination clocks
(``mismatch`` of ``hmd_sync2_tmr`` and ``hmd_reset_sync``). Sampling skew and
a release that meets the clock edge part the chains for one clock only, so
they are never reported. Each owner ORs the output into the mismatch output
that it already has in the destination clock, and the fault monitor
registers the OR of each domain once before its run counter, so no
disagreement crosses a clock before it is registered in its own domain. The
counts then cross as the gray x3 rows below say (doc/protection.rst).

Bounds. For gray, held-data and multi-bit level crossings every bit's routed
delay from the launching flop to the first synchronizer flop must lie below
one destination period less 1.5 ns: 6.8 ns into ``clk_mem``, 9.6 ns into
``clk_warp`` and 13.8 ns into the 65 MHz domains. The skew between bits is
then below one destination period. For every chain the net from the first
to the second flop must be below 1.0 ns, which leaves most of a period for
settling.

scripts/check_timing.py checks the bounds on the routed design in ``make
pnr`` and ``make full``. It reads only the timing summary that follows
routing, so a seed whose routing did not finish fails. It takes nextpnr's
worst routed delay for every pair of clocks from the log and from the
cross-domain paths of the report, and compares each with the bound of the
destination clock in flow/clocks.csv: 6.8 ns into ``clk_mem``, 9.6 ns into
``clk_warp`` and 13.8 ns into each 65 MHz domain. A pair with no bound in the
file fails, and so does a run with no routed crossing. The worst pair is a
bound on every path between the two clocks, so it is stricter than the
per-bit rule above. The 1.0 ns chain net is not checked. ``make
flow-selftest`` shows the check failing on the fixtures of tests/cases/flow/.
In runs/floorplan-regions.md every crossing of the top as
then built met its bound, the closest being ``clk_mem`` to ``clk_warp`` at
7.88 to 8.00 ns, and 8.47 to 8.93 ns with the three TMR regions, against
9.6 ns.

============================  ===============  ===================================  =============  ========
From                          To               Signal                               Kind           Bound
============================  ===============  ===================================  =============  ========
``clk_scene``                 ``clk_mem``      line messages, FIFO write pointer    gray x3        6.8 ns
``clk_mem``                   ``clk_scene``    line messages, FIFO read pointer     gray x3        13.8 ns
``clk_scene``                 ``clk_mem``      staging words (8 EBRs), message      memory         none
                                               entries
``clk_sensor``                ``clk_mem``      line messages, FIFO write pointer    gray x3        6.8 ns
``clk_mem``                   ``clk_sensor``   line messages, FIFO read pointer     gray x3        13.8 ns
``clk_sensor``                ``clk_mem``      staging words (4 EBRs), message      memory         none
                                               entries
``clk_symbol``                ``clk_mem``      line messages, FIFO write pointer    gray x3        6.8 ns
``clk_mem``                   ``clk_symbol``   line messages, FIFO read pointer     gray x3        13.8 ns
``clk_symbol``                ``clk_mem``      staging words (4 EBRs), message      memory         none
                                               entries
each source                   ``clk_mem``      port good (format check), scene      level x3       6.8 ns
                                               lock
each source                   ``clk_mem``      source clock divided by 16           level          1.0 ns
                                                                                                   chain
scene PLL                     ``clk_mem``,     lock                                 reset          none
                              ``clk_scene``
``clk_warp``                  ``clk_mem``      miss FIFOs (six), write pointer      gray x3        6.8 ns
``clk_mem``                   ``clk_warp``     miss FIFOs (six), read pointer       gray x3        9.6 ns
``clk_warp``                  ``clk_mem``      miss FIFO entries, (47,40) SECDED    memory         none
``clk_mem``                   ``clk_warp``     completion counts (six, 8 bits)      gray x3        9.6 ns
``clk_warp``                  ``clk_mem``      warp epoch (2 bits)                  gray x3        6.8 ns
``clk_mem``                   ``clk_warp``     memory epoch (2 bits)                gray x3        9.6 ns
``clk_mem``                   ``clk_warp``     cache data stores (128 EBRs)         memory         none
``clk_warp``                  ``clk_mem``      ``latch_req``                        toggle x3      6.8 ns
``clk_mem``                   ``clk_warp``     ``latch_ack``                        toggle x3      9.6 ns
``clk_mem``                   ``clk_warp``     latched buffer per layer             held data      9.6 ns
``clk_mem``                   ``clk_warp``     latched live per layer (ready        level x3       9.6 ns
                                               level), also taken at the answer
``clk_mem``                   ``clk_warp``     layer live                           level x3       9.6 ns
``clk_warp``                  ``clk_pix``      line done per eye                    toggle x3      13.8 ns
``clk_warp``                  ``clk_pix``      line number per eye                  held data      13.8 ns
``clk_warp``                  ``clk_pix``      line buffers (12 EBRs)               memory         none
``clk_pix``                   ``clk_warp``     scan line (10 bits)                  gray x3        9.6 ns
``clk_pix``                   ``clk_warp``     ``scan_frame``                       toggle x3      9.6 ns
``clk_pix``                   ``clk_warp``     underrun count per eye (16 bits)     gray x3        9.6 ns
``clk_warp``                  ``clk_pix``      ``CONTROL.run`` at the latch         level x3       13.8 ns
``clk_warp``                  ``clk_pix``      ``TEST_VLINES``                      held data x3   13.8 ns
``clk_warp``                  each source      ``TEST_VLINES``                      held data x3   13.8 ns
``clk_warp``                  ``clk_mem``      ``TEST_VLINES / 4`` for the ring     held data x3   6.8 ns
                                               map
``clk_mem``                   each source      loss seen by the activity monitor    toggle x3      13.8 ns
``clk_mem``                   each source      no ring buffer held (``ring_ok``)    level x3       13.8 ns
``clk_mem``, sources,         ``clk_warp``     corrected and uncorrectable events   gray x3        9.6 ns
``clk_pix``                                    (2 bits each)
``clk_mem``                   ``clk_warp``     scene lock, for ``STATUS``           level x3       9.6 ns
pins                          ``clk_warp``     ``spi_sck``, ``spi_cs_n``,           level x3       1.0 ns
                                               ``spi_mosi``                                        chain
============================  ===============  ===================================  =============  ========

The latched live flag is not held data. It rises after the answer when the
buffer latched for a returning layer is published, and falls at a loss. The
frame control takes only its synchronized level, at the answer and in the
three clocks after it, and follows that level again once the warm-up is
done. The flag settles one ``clk_mem`` clock before the answer toggles, but
the two chains can still resolve a clock apart. A flag caught while it rises
is taken up then, and one caught while it falls is cleared by the live
level, which falls in the same ``clk_mem`` clock.

The scan line jumps at the end of a frame and where ``TEST_VLINES`` moves the
blanking, so its gray code can change in several bits at once. It crosses
through ``hmd_word_sync``, which votes the three chains and takes the voted
word only when two samples in a row agree. ``TEST_VLINES`` enters ``clk_pix``
the same way. The agreeing sample and the output are triplicated too,
because the warp derives its frame parity from the scan line. The scan line
reaches ``clk_warp`` within one ``clk_pix`` and five ``clk_warp`` clocks of
the timing generator's step, and the frame toggle within three ``clk_warp``
clocks. ``make io-scanout-test`` at 560af45 checks both with ``clk_pix``
drifting by 0.5%. The triplicated sources replace the single registers that
stood there, so none of these crossings gained a clock.

The scene lock leaves its three flag copies through their vote alone. The
copies are cleared asynchronously by the scene reset, so the lock falls in
``clk_mem`` with the PLL lock even when the word clock has stopped.

``TEST_VLINES`` is a simulation register. A write lands while the input
checks run, so it can make one line or frame check fail and the layer go
through one loss and return. Testbenches write it before the inputs start.

Resets
------

==============  ======================================  ===============================================
Reset           Asserted by                             Brought, synchronized, into
==============  ======================================  ===============================================
``rst_scene``   board reset, scene PLL unlocked         ``clk_mem``
``rst_sensor``  board reset                             ``clk_mem``
``rst_symbol``  board reset                             ``clk_mem``
``rst_mem``     board reset, system PLL unlocked        ``clk_warp``, ``clk_scene``, ``clk_sensor``,
                                                        ``clk_symbol``
``rst_warp``    board reset, system PLL unlocked        ``clk_mem``, ``clk_pix``
``rst_pix``     board reset, output PLL unlocked        ``clk_warp``
==============  ======================================  ===============================================

Each reset is asserted asynchronously, so a partner sees it even when the
clock of the domain that raised it has stopped, and released on the third
clock of the destination. A sensor or symbology clock that stops is not
turned into a reset. The activity monitor in ``clk_mem`` takes it as a loss
of the layer, and the capture keeps its state and writes again after two
good lines, as after any loss. Each writer brings ``rst_mem`` into its source
domain from its own ``clk_mem`` synchronizer, so the capture sees every reset
of its back end. The board reset (``rst_n``, bank 8) does not reach the PLLs,
whose ``RST`` inputs are tied low. They lock once after configuration and
keep running while the board reset is held, so every domain has its clock at
the release. A PLL that loses lock holds its own domains in reset (table
above) until it locks again.

The synchronizers are triplicated and voted like every other control flop,
because one flipped flop in a single synchronizer would reset a whole
domain.

The fault monitor takes the board reset alone through a synchronizer of its
own in every domain, and so do the host registers, the committed pose and the
split count in ``clk_warp`` and the underrun counts in ``clk_pix``. Only the
board reset clears them, and an unlock of a PLL leaves them as they were. The
SPI slave and the bus master take ``rst_warp``, so the host port is closed
while the units behind it are in reset. Its source-side counts are reset
asynchronously, so they return to zero with the ``clk_warp`` side even while
their clock is stopped. A port stays closed until its own domain and every partner it
exchanges data with are out of reset. What each reset does is in
doc/specification.rst, Resets.

Within ``clk_mem`` each of the three tiling writers, the frame buffers, each
SDRAM port and the tile cache's memory side take their own voted synchronizer
from the ``rst_mem`` source (board reset and system PLL lock), so no single voter
drives every flip-flop of the domain. The local synchronizers may leave
reset up to one clock apart, so every handshake into a port or the frame
buffers is gated by the receiving unit's own reset.

Each SDRAM port's arbiter takes its synchronizer directly, and the
controller behind it takes a copy registered in three voted flops beside
it, so the controller's state and pin registers hang on a net of their own
and enter and leave reset a clock after the arbiter. The controller takes
no request until its restart has ended, so the extra clock needs no
handshake. The I/O cells of both parts take ``rst_mem`` asynchronously and
cut the pins at the assertion (doc/specification.rst, SDRAM start and
restart).

Departures of the built design
------------------------------

The latch answer (``hmd_warp_frame.u_ack_sync``) and the ``STATUS`` flags
(``hmd_top.status_sync``), which this section once listed on one chain, use
three voted chains, and the port monitors and the top's single disagreement
synchronizer that it listed are gone. A grep of the RTL at a504cfa finds one
``hmd_sync2`` left, the source clock toggle of each activity monitor
(``hmd_layer_writer.u_sync_activity``), which the table allows.

A ring buffer's origin and layout stay in ``clk_mem``, where the memory-side
map applies them to the misses (doc/formats.rst, ring layout), so nothing of
them crosses into ``clk_warp``. The activity monitor toggles its answer at
every loss, so a source whose clock stopped sees the loss once its clock
runs again and restarts with the fast return (doc/specification.rst, input
loss and return).
