Floorplan
=========

Every triplicated flop has its three copies in three separate boxes of the device, so that
one upset event in the fabric can reach only one copy. The boxes are per register: each
triplicated register of a unit gets three boxes side by side, next to its own logic, one for
each copy. Voters, next-state logic and the users of a register are placed freely, so only the
copies are held.

The boxes are built by ``flow/regions.py``, which nextpnr runs before placement
(``--pre-place``, where it only counts the copies) and again before routing
(``--pre-route``, where it builds the boxes and moves the copies into them).
``scripts/check_regions.py`` then checks the routed design.

Registers and units
-------------------

A register is one instance of ``hmd_tmr_reg``, ``hmd_sync2_tmr`` or ``hmd_reset_sync``, named by
its instance path and the kind of its copies (``cache.u_guard.copy``,
``mem_system.u_rst_port_a.chain``). The full design at 3b33bc4 has 342 of them, from the
controller state of an SDRAM port down to single flops. A unit is an instance whose module is
listed in ``flow/units.csv``. Synthesis keeps those modules as their own hierarchy up to the
utilization report and then flattens them, so every cell of a unit carries the unit's instance
path (``make synth`` writes the list of paths to ``units.txt`` beside the netlist). The check
reports the copy-to-voter delays per unit.

Boxes
-----

Placement runs without boxes. Before routing, the script takes each register's copies where
placement put them and builds three boxes around the median site of those copies:

* A box is sized so that its copies fill at most ``FILL`` (0.15) of its flop sites, at most
  ``MAX_HEIGHT`` (48) rows tall before it widens. Logic tiles of the LFE5U-85F lie in columns 2
  to 124 and rows 2 to 93, eight flops a tile.
* The three boxes of a register lie side by side in columns, ``GAP`` (2) empty columns apart,
  in the order a, b, c.
* Boxes of different registers may overlap. Only the three copies of one bit must lie apart,
  and an upset that reaches copy a of one register and copy b of another still leaves each of
  them outvoted.

Each copy outside its box then moves to the nearest legal flop site inside. A flop fed on its
DI input shares its slice with the LUT that drives it, so the two move together into a slice
whose LUT and flop of the same index are free. A flop fed on M moves alone. A copy tries at
most ``SCAN_TILES`` (48) tiles of its box.

At 73% of the LUT sites most boxes have no free legal site left, because placement has
already filled the slices around each unit. A copy that finds none is then swapped with other
logic inside the box, so the density of the box and of the copy's old place stays as placement
left it:

* The copy's whole slice (both LUTs and both flops) changes place with a slice of the box
  that holds only plain LUTs and flops and no copy. Both slices keep their control sets. This
  is allowed only if every other cell of the copy's slice is plain logic or a copy of the same
  register and letter.
* Otherwise, for example when the slice mate is a copy of another letter, the copy alone
  (with its DI LUT) changes place with a flop of the box that has the same clock, reset,
  enable and flop modes and is fed the same way.

The copies of one box size are tried twice, since a copy blocked by a slice mate
of another letter can swap once that mate has left. A copy fed on DI by a carry chain cannot
move, and the script reports how many of the stuck copies are of that kind.

When a box runs out of legal sites it doubles its height, so its columns and the gaps between
the copies stay as they were, and at the full height the three boxes widen by a column each
about their centre, eight steps in all. A copy that still finds no site is routed where it
is, and the check reports it.

We chose this layout for these reasons:

* A configuration frame of the ECP5 runs the full height of one tile column (in the Trellis
  tile grid, a tile's first frame depends on its column only). Boxes side by side in columns
  keep the three copies of a register in disjoint frames.
* The gap of two columns keeps the copies of a bit at least three tiles apart, which is more
  than the few micrometres that one particle track upsets. It is the smallest gap that leaves
  a whole column of other logic between two copies, and it keeps the voter routes short: the
  voter of a register is at most about three box widths and two gaps from its copies.
* Three chip-wide column bands (the first floorplan) placed every copy but did not route at
  d677c50: each band had to take a third of every unit's flops, so the voter feedback of every
  register crossed a third of the device (``runs/full-d677c50-regions.md``).
* Boxes given to the placer as regions before placement did not work with the static placer:
  its strict legaliser searches around each cell's solved position, and for copies held to
  small boxes far from those positions it had not finished after 30 minutes on the full
  design. Overlapping boxes of neighbouring units also asked for more sites than they held.
  Building the boxes after placement costs a second move of the copies, which the placer does
  not see, and that is why the voter feedback delays are reported by the check. Regions for
  each eye's warp and cache logic (the top and bottom 60% of the rows), tried on the netlist
  of 3b33bc4 with the static and the heap placer, had not left legalisation after 30 minutes
  either.
* Boxes per unit (the second floorplan) grew to the full height for the large units, so the
  cache's three boxes spanned 52 columns and again took a third of a unit each. On a trial
  merge of this round's branches (44,463 LUT4) they left 649 to 1,526 of 11,751 copies
  outside on seeds 1 to 4, and the second router started at 156,000 overused wires, where the
  netlist of 3b33bc4 without boxes started at 97,000. Boxes per register, at the copies' own median, moved 7,297 copies and left 216
  outside on the placement of 3b33bc4 seed 1 (1.5 minutes for the script, against 17
  minutes and 2,510 left with boxes per unit).

Check
-----

::

    scripts/check_regions.py SYNTH.json ROUTED.json BOXES.json [--timing REPORT.json]

The check finds the copies in the synthesized netlist, which keeps every net name, takes
their sites from the netlist that nextpnr writes with ``--write``, and the boxes from the
table that the script wrote (``regions.json`` beside the routed netlist). The register rule and
the gap come from ``flow/regions.py``, so both sides group flops alike. It fails when:

* a copy lies outside its register's box for its letter, or is not placed;
* a bit lacks one of its three copies, or one flop carries two copies;
* two boxes of one register are fewer than ``GAP`` columns apart;
* a netlist or the box table cannot be read, or no copy is found.

It also prints the median and largest distance between the copies of a bit, and with
``--timing`` the routed delays from every copy to the logic it feeds (its voter), per unit.
Its self-test (``make flow-selftest``) places ``tests/cases/regions/tmr_block.sv`` out of
context with one copy displaced before routing (``displace.py``), which must be moved into its
box and pass, and it must fail on the same block routed without boxes (``no_boxes.py``), on a
box table whose boxes touch (``touching.json``) and on a missing table. A second block
(``tmr_crowd.sv``, the same registers among plain flops of each of their control sets) is
placed with free sites refused (``swap_only.py``), and the run must route with at least one
copy swapped into its box. With the swap also refused it reports none, which fails that step.

Which flops are constrained
---------------------------

``hmd_tmr_reg``, ``hmd_sync2_tmr`` and ``hmd_reset_sync`` name their copies ``copy_a``,
``meta_a``, ``stable_a`` and ``chain_a`` (and ``_b``, ``_c``). The script takes every flop
whose output net carries such a name, among all the names nextpnr keeps for it. Synthesis
drops the name of the last flop of each reset chain, so a flop fed directly from a copy's flop
joins that copy. The script stops nextpnr when it finds no copy, when the three copies differ
in count, or when one flop carries two copies' names.

Measured effect
---------------

The run records give the figures: ``runs/full-*.md`` lists, per seed, the copies moved, the
boxes grown, the copies left outside, and the copy-to-voter delays per unit.
