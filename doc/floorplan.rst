Floorplan
=========

Every triplicated flop has its three copies in three separate regions of the device, so
that one upset event in the fabric can reach only one copy. The regions hold the copies
alone. Voters, next-state logic and the users of a register are placed freely, so a voter
sits beside the logic that reads it and the long routes fall on the copies' side.

The regions are set by ``flow/regions.py``, which nextpnr runs before placement
(``--pre-place``) and again before routing (``--pre-route``). ``scripts/check_regions.py``
then checks the placed design.

Regions
-------

Logic tiles of the LFE5U-85F lie in columns 2 to 124 and rows 2 to 93. Each tile has eight
flops. The regions are three vertical bands that span every row:

======  =========  =======  ===========  ==========  =================
Region  Columns    Rows     Logic tiles  Flop sites  Copies at f641a04
======  =========  =======  ===========  ==========  =================
tmr_a   2 to 56    2 to 93  4675         37400       1239 (copy a)
tmr_b   59 to 68   2 to 93  850          6800        1239 (copy b)
tmr_c   71 to 124  2 to 93  4590         36720       1239 (copy c)
======  =========  =======  ===========  ==========  =================

Columns 57, 58, 69 and 70 are guards. They hold logic but never a copy, so no two copies
of one bit are closer than three columns.

We chose this layout for these reasons:

* A configuration frame of the ECP5 runs the full height of one tile column (in the
  Trellis tile grid, a tile's first frame depends on its column only). Bands of columns
  keep the copies in disjoint frames, with at least 212 frames between two regions.
  Bands of rows would put all three copies of a bit in the same frames.
* Copies a and c are never closer than the middle band and its guards allow. With a
  10-column middle band they are at least 15 columns apart, against 45 for three equal
  bands. In the runs the copies of a bit lie 17 tiles apart at the median and 32 at most.
* The middle band sits on the centre of the device. Its copies fill 18% of its flop sites
  at f641a04, which leaves room for the warp unit's registers.
* Every band spans all rows, so a register next to the top or bottom banks pays only the
  horizontal distance to the other bands. A register next to the left or right banks has
  its middle copy about 55 columns away.

Three equal bands (columns 2 to 40, 43 to 82 and 85 to 124) placed, but the router had
not converged after 18 minutes with 20,319 of 28,122 arcs left, and the run was stopped.
Three bands of rows met 75 MHz on ``clk_mem`` (seed 1). A 4-column middle band (61 to
64) gave 94.7 MHz on ``clk_mem`` (seed 1), no better than the 10-column band, so we keep
the wider band for its room.

Which flops are constrained
---------------------------

``hmd_tmr_reg``, ``hmd_sync2_tmr`` and ``hmd_reset_sync`` name their copies ``copy_a``,
``meta_a``, ``stable_a`` and ``chain_a`` (and ``_b``, ``_c``). The script takes every flop
whose output net carries such a name, among all the names nextpnr keeps for it. Synthesis
drops the name of the last flop of each reset chain (its net is renamed and the old name
left undriven), so a flop fed directly from a copy's flop joins that copy. The script
stops nextpnr when it finds no copy, when the three copies differ in count, or when one
flop carries two copies' names.

Placement with nextpnr 0.11.1 leaves some copies outside their regions (30, 40 and 36 on
the full design for seeds 1, 2 and 3). Its annealer tests the region of the cell it moves
but not of the cell it displaces, which would explain this. Before routing, the script
therefore moves every such copy to the nearest free and legal flop site inside its
region.

Check
-----

::

    scripts/check_regions.py SYNTH.json ROUTED.json [REGIONS.py] [--timing REPORT.json]

The check finds the copies in the synthesized netlist, which keeps every net name, and
takes their sites from the netlist that nextpnr writes with ``--write``. It fails when:

* a copy lies outside its region, or is not placed;
* a bit lacks one of its three copies, or one flop carries two copies;
* two regions are fewer than ``GUARD`` tiles apart;
* a netlist or the region table cannot be read, or no copy is found.

It also prints the median and largest distance between the copies of a bit and, with
``--timing`` and a report written with ``--detailed-timing-report``, the arrival times at
the copies' inputs per clock. Its self-test places ``tests/cases/regions/tmr_block.sv`` out of context. It passes with the
region script and with a copy displaced before routing (``displace.py``), and it must
fail on a placement with every flop in one band (``one_region.py``) and on a table whose
bands touch (``touching.py``).

Measured effect
---------------

Full design at f641a04, three seeds each (``runs/floorplan-regions.md``). The figures are
the lowest and highest of the three seeds, in MHz. No run has a hold violation, and every
crossing stays within its bound.

==============  ======  ==============  ==============
Clock           Target  No regions      Regions
==============  ======  ==============  ==============
``clk_mem``     120     112.4 to 118.8  93.4 to 96.1
``clk_warp``    90      155.5 to 166.7  134.1 to 138.9
``clk_pix``     65      130.9 to 141.9  110.1 to 120.0
``clk_scene``   65      117.5 to 119.2  106.0 to 110.6
==============  ======  ==============  ==============

The paths that end at a copy show the cost directly. On seed 1 the median arrival at the
3123 ``clk_mem`` copy inputs grows from 5.06 to 6.85 ns and the latest from 8.42 to
10.71 ns, and 733 of them arrive after 8.33 ns, against 3 without regions. The regions
also take 13% more slices, for the same number of cells.

``clk_mem`` misses 120 MHz with or without regions, and the regions cost it about 22 MHz.
Its critical paths start at a copy or at a reset chain and end at a copy of the tiler or
port state, through 8 or 9 LUTs. Without regions the same logic already takes 8.42 ns.
The regions add a long route at each end, 1.3 to 2.5 ns from the far copy to its voter
and 1.0 to 1.3 ns from the shared next-state logic to the far copy. In two seeds the path
starts at a reset chain copy placed 36 to 39 rows from the voter it feeds.

This distance cannot be removed inside ``hmd_tmr_reg``. A voter per copy keeps the hold
term beside its copy, but the data input ``d`` still has to reach all three regions, and
the extra LUT level would cost time. In our trials synthesis also merged the three voters
into one. What can close ``clk_mem`` is fewer levels of logic between the voted outputs
and ``d`` in the memory system (a register stage in the tiler and port state), with the
reset chains placed nearer their voters. We have not tried either.

At f641a04 the top level has no warp unit, so ``clk_warp`` holds only the host registers.
At 0a6103d, which has it, the design fills 81% of the LUT sites and did not route within
an hour, with or without regions, so those figures are still to come.
The warp unit alone (out of context, seed 1) misses 90 MHz with or without regions on
its pose arithmetic, which holds no copy. Its latest copy input moves from 10.51 to
11.30 ns with regions, in the frame control state, so 4 of its 2301 copy inputs miss
90 MHz by up to 0.19 ns.
