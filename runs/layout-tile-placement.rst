Tile placement at the slow corner
=================================

The tile was taken through floorplan, power grid, scan insertion, global
placement with chains stitched by location, and placement with port buffers,
design repair and setup repair. Timing is read at the slow corner with
ideal clocks, 5% derates on cells and nets and 28 ps of setup uncertainty,
with every flop already a scan flop and every clock gate in place.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Outline (um)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Crowded gcells
     - Cell area (um2)
     - Utilization
   * - 1, generators unguided
     - bank depth 32, 16,500 cells
     - 55.512 x 110.160
     - +24.7
     - 0
     - +15.8
     - 0
     - 3,590.5
     - 57.9% floorplan, 60.5% placed
   * - 2, generators held north
     - bank depth 32
     - 55.512 x 110.160
     - +24.9
     - 0
     - +15.8
     - 637
     - 3,588.4
     - 57.9% floorplan, 60.4% placed
   * - 3, unguided
     - bank depth 48, 20,316 cells
     - 62.694 x 124.740
     - +27.1
     - 0
     - +16.4
     - 0
     - 4,572.3
     - 57.7% floorplan, 60.0% placed

Hold is read before the clock tree and only shows that no path is shorter
than the hold uncertainty. Run 3 has 8,325 scan flops on 24 chains of at most
347 flops, and a threshold share of 79.0% RVT, 12.2% LVT and 8.9% SLVT.
Design repair gave ``scan_en`` its own tree of 348 buffers and inverters to
8,723 pins (8,325 flops and 398 clock gates), with a largest fanout of 64.

Generator placement
-------------------

Left to itself, the placer takes the four generators to the south third of
the tile (centres at y = 10 to 22 um of 110), next to the descriptor pins
and ``stall_in``, and puts the return buffers, which drive the load lanes,
in the upper middle. The plan puts the generators along the north edge in
front of their lanes, so run 2 held each generator's registers in an
inclusive region over its quarter of the top 28% of the core.

Run 2 met timing as well as run 1, but global routing found 637 gcells over
capacity, all vertical and along y = 77.5 um, the lower edge of the
regions, where the generators' addresses and the descriptor bus cross into
the crossbar::

   violation type: Vertical congestion
   comment: capacity:28 usage:32 congestion:4
   bbox = (31.3500, 77.5200) - (31.9200, 78.0900)

The return buffers stayed in the middle, so the guide moved the generators
away from the logic that they feed. The flow therefore sets no guide, and
the generators stay near the south edge. This departs from the plan's
arrangement inside the tile. Banks form a ring around the arbiters, which
sit near the centre, and the fill port lies in the south third.

Other findings
--------------

The first placement used ``INVxp33`` cells, which synthesis leaves out.
The flow now applies the synthesis list of excluded cells in every stage,
except for scan flops and clock gates, which may be resized.

The floorplan check traced every chain and found that chain ``k`` did not
end at ``scan_out[k]``, because inputs and outputs had been paired with
stripes separately. Chains now run from ``scan_in[k]`` to ``scan_out[k]``,
the two pins of a chain are placed side by side, and the check passes.

Worst paths
-----------

All of the ten worst endpoints of run 3 start at ``stall_in``, which arrives
at 388 ps, and end at bank read-port registers, conflict queue entries and
``ctx_access`` (slack +27.1 to +30.8 ps). The stall passes about 17 cells on
its way, through the issue enable into arbitration and the bank and queue
selects::

   387.7 ^ stall_in (in)
   411.3 ^ input2165/Y (BUFx6f_ASAP7_75t_SL)
   457.4 v remap3007/Y (AND2x4_ASAP7_75t_SL)
   523.8 ^ remap3032/Y (OA21x2_ASAP7_75t_SL)
   623.6 v rebuffer765/Y (BUFx6f_ASAP7_75t_SL)
   764.4 ^ remap3246/Y (AND2x2_ASAP7_75t_L)
   855.5 v g_bank[1].u_bank.read_port[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   slack 27.1

The plan allows the stall a buffer tree and at most two gates before the
hold condition of a frozen register. Here it also enters arbitration, so a
clock tree or routed wires that cost more than 27 ps will break this path
first. The next worst path without the stall is the generator address adder
(``g_gen[0].u_agen.stride1[0]`` to ``address[15]``, +29.8 ps).

Not checked
-----------

No clock tree, routing or extraction was run, so setup after the tree and
hold are open. The bank depth 32 runs used a netlist that was later
replaced; only run 3 follows the current RTL.
