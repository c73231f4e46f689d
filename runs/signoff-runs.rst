Sign-off runs
=============

``signoff run`` was run on the tile and then on the row, each on the whole
configuration. Tile runs 1 to 3 and row run 1 judged layouts built by
``make`` from commit 799455c with the testbench of commit 3b6ac41. Row run 2
and tile run 4 judged the layouts of commit af018ac with the testbench of
commit 6649c4a, whose runs catch more mutants.

Tile 1, stale synthesized netlist
---------------------------------

The first run judged a routed tile of bank depth 48 against a synthesized
netlist of bank depth 32 that an earlier synthesis had left in the build
folder. Every layout and timing check passed, and equivalence and the gate
simulation of the synthesized netlist failed on the missing rows::

   FAIL  equiv        3 of 5 items passed
   FAIL  gatesim      13 of 24 items passed
         fail synth/test=workload,seed=1: ... expected 0x351a, seen 0x0000
   SIGNOFF FAIL mcol_tile (not signed off): 23 passed; failed: mutants, gatesim, equiv, record

The build was made again from synthesis, which left the layout as it was.

Tile 2 and 3
------------

Run 3 is on the layout that the row uses. Run 2 was the same before the row
flow's clock stage changed, which made the tile's GDS anew with a new time
stamp, so the tile was judged again::

   PASS  equiv        5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN mcol_tile (not signed off): 25 passed; open: mutants

Setup slack is +22.0 ps and hold slack +7.0 ps. The drop is 0.20% on VDD and
0.23% on VSS, against the tile's share of 0.5%.

Row 1
-----

The row was judged on run 9 of the row routing record::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 39 pins over; worst u_sequencer.window_read_data[25]$_SDFFE_PP0P_/SE 0.3445 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.3343 % (at most 1.9), 16.3 mV at u_sequencer.u_sram.u_ram (8.9, 21.36)
   PASS  drc          3 of 3 items passed
         fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
         fail mcol_tile: build/signoff/mcol_tile/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL mcol_row (not signed off): 24 passed; failed: structure, ir, electrical; open: mutants, levels

Setup slack is +12.0 ps and hold slack +9.9 ps, and the gate simulation
passes on the routed netlist with the SRAM's clock on an ungated leaf.

The AXI address bits 1:0 select a byte inside a 32-bit register, which the
interface ignores, so they are now allowed as unread inputs with that reason.

The slew misses are all on the scan enable tree of the row logic (the
``SE`` pins of the sequencer's, the AXI block's and a stream slice's flops,
and the buffers that feed them). Design repair met the library's 320 ps on
the wires estimated from global routing, and the extracted wires add about
8%. They stand in ``signoff/pending``; the cure is a round of design repair
on the extracted routed row, as a scripted ECO stage, which was not written
in this run.

The VSS drop is highest at the descriptor SRAM, which stands at the foot of
the west column and draws its 4 mW (an estimate) 54 um from the nearest VSS
bump. The drop falls to about 11 mV 25 um east of it and to 3 to 5 mV along
the rest of the strip. VDD, whose bump is 16 um from the SRAM, reads 1.55%.
The grid over the column and the M8 and M9 straps between it and the bumps
need strengthening. The miss stands in ``signoff/pending``.

Row 2
-----

Row run 2 judged run 10 of the row routing record, in which the scan enable
tree keeps the buffers that placement gave it, with the address bits 1:0
allowed and the VSS drop listed in ``signoff/pending``::

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  ir           1 of 2 items passed
         fail drop/VSS: 2.3269 % (at most 1.9), 16.3 mV at u_sequencer.u_sram.u_ram (8.9, 21.36)
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN mcol_row (not signed off): 26 passed; open: mutants, ir, levels

Setup slack is +3.3 ps and hold slack +9.3 ps. VDD drops 1.54%. The run was
made first with the slew row still in ``signoff/pending``, which the
command failed because nothing failed under it, so the row was removed and
the run made again.

Tile 4 and 5
------------

The tile was judged again on the same layout as run 3, in run 4 with the
testbench of commit 6649c4a and in run 5, with ``--record``, with that of
commit 33fa898, which adds resets to the reset run. Both give SIGNOFF OPEN
with 25 of 30 mutants caught (24 in run 3) and the control mutants passing.
Commit 33fa898 landed while row run 2 was under way, so that run's bench may
have been built from either commit; the two differ only in the reset run.

Tile 6 and row 3, the wider M8 and M9 grid
------------------------------------------

Tile run 6 and row run 3 judged run 24 of the run record *Row outline at the
area goal* on the testbench of commit 647f736 (before the pointer probes),
in ``build/signoff/mcol_tile`` and ``build/signoff/mcol_row``::

   SIGNOFF PASS mcol_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mcol_row (not signed off): 27 passed; failed: mutants, record; open: goals

The row's VSS drop fell to 1.21% with the wider straps, and the ``record``
check failed because the figures had moved from the recorded ones (power
38.54 mW against 39.55 mW). The row caught 26 of 30 mutants, so its pending
row had nothing under it and failed.

Release build
-------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit fccf0f5
judged both levels on the testbench with the pointer probes (run record
*Release 1.0*)::

   SIGNOFF PASS mcol_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mcol_row (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +22.0 ps at the tile and +18.6 ps at the row, hold slack
+7.0 and +9.9 ps. The row's static drop is 0.85% on VDD and 1.21% on VSS,
both at the SRAM, and the mutant draws catch 30 of 30 and 28 of 30.

Row 4 and 5, the SRAM at the centre
-----------------------------------

Row run 4 judged run 28 of the run record *Row floorplan with the SRAM at
the centre*, before the ECO stage, in ``build/signoff_s3_r28``. The die area
met its goal, and the pending row for it, still listed, failed ``goals``::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.009147 ns (at least 0), fill_data[26] to g_tile[1].u_stream_slice.fill_word[10]$_DFF_P_/D; 43 of 12204 endpoints miss, by 0.1681 ns in all
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  goals        2 of 3 items passed
         fail pending/die_area_um2: nothing fails under the pending row mcol_row:goals:die_area_um2: remove the row
   SIGNOFF FAIL mcol_row (not signed off): 27 passed; failed: slack, goals, record; not applicable: frozen, antenna, rebuilt, faults

Row run 5 judged run 35 (clock delays, 10 ps repair margin and the ECO stage
at 30 ps) with ``--record``, in ``build/signoff_s3_r35``, on the tile of
release 1.0, whose GDS hash is unchanged::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mcol_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +34.0 ps and hold slack +5.2 ps. The static drop is 0.80% on
VDD and 0.66% on VSS. The mutant draws catch 28 of 30, with the same two
survivors (6 and 10) and control survivor 99 as at release 1.0.
