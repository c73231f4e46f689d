Flat timing across the row
==========================

``make check-flat-timing`` links the row netlist with the tile netlist in
each of the eight tile instances, reads the row's parasitics and the tile's
parasitics once for each copy (``read_spef -path``), sources the row's
constraints with propagated clocks and reports setup and hold in ``func``
and ``shift`` at the slow and fast corners, one session each. It fails on
any negative slack, and on any driver of a loaded net that has no
parasitics. Unloaded drivers (the unread AXI address bits 1:0 and spare
adder outputs, 72 in all) are left out. Each session writes its worst paths
to ``build/checks/flat/MODE_CORNER.rpt``. Until a level is finished, the
row's netlist and parasitics are written from its latest DEF with wires
estimated from placement.

Results on the routed levels
----------------------------

Both levels were routed and extracted (``final.v`` and ``final.spef`` of
each)::

   FAIL flat_timing: setup func slow: WNS -16.2 ps, TNS -35.7 ps, worst u_sequencer.free_q[14]$_SDFF_PP0_/QN to u_sequencer.sram_address[1]$_SDFFE_PP0P_/D
   PASS flat_timing: hold func slow: WNS 12.4 ps, TNS 0.0 ps, worst u_sequencer.free_q[14]$_SDFF_PP0_/QN to g_tile[2].u_stream_slice.fp_addr[0]$_DFFE_PP_/SI
   PASS flat_timing: setup func fast: WNS 149.4 ps, TNS 0.0 ps, worst clk_axi_en to u_axi_clock_gate.u_icg/ENA
   FAIL flat_timing: hold func fast: WNS -6.3 ps, TNS -13.3 ps, worst scan_in[201] to g_tile[2].u_stream_slice.fill_word[0]$_DFF_P_/SI
   PASS flat_timing: setup shift slow: WNS 6243.1 ps, TNS 0.0 ps, worst u_axi.gen_ptr[174]$_SDFFE_PP0P_/QN to scan_out[200]
   FAIL flat_timing: hold shift slow: WNS -9.5 ps, TNS -15.9 ps, worst u_status.drop_sticky[15]$_SDFF_PP0_/QN to u_axi.drain_base[13]$_SDFFE_PP0P_/SI
   PASS flat_timing: setup shift fast: WNS 6596.6 ps, TNS 0.0 ps, worst u_axi.gen_ptr[174]$_SDFFE_PP0P_/QN to scan_out[200]
   FAIL flat_timing: hold shift fast: WNS -11.5 ps, TNS -155.3 ps, worst u_status.drop_sticky[15]$_SDFF_PP0_/QN to u_axi.drain_base[13]$_SDFFE_PP0P_/SI

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``
     - slow
     - -16.2
     - -35.7
     - +12.4
     - 0
   * - ``func``
     - fast
     - +149.4
     - 0
     - -6.3
     - -13.3
   * - ``shift``
     - slow
     - +6,243.1
     - 0
     - -9.5
     - -15.9
   * - ``shift``
     - fast
     - +6,596.6
     - 0
     - -11.5
     - -155.3

None of the worst paths crosses a tile boundary. The setup miss lies in the
sequencer, where six hold buffers sit in series at the end of a 20-gate path
into the SRAM address register::

     1179.9 ^ _22989_/Y (INVx1_ASAP7_75t_SL)
     1203.5 ^ hold17480/Y (BUFx2_ASAP7_75t_L)
     ...
     1338.9 ^ hold17485/Y (BUFx2_ASAP7_75t_R)
     1338.9 ^ u_sequencer.sram_address[1]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R)
                       -10.0   slack (VIOLATED)

The hold misses are scan paths in the row logic: ``scan_in[201]`` into a
stream slice at the fast corner, and ``u_status`` to ``u_axi`` in shift mode,
where the AXI gate is open and both ends are on ``clk_scan`` but on branches
that differ by about 40 ps. These are the row's own paths, which the row's
sign-off timing also judges.

Each session takes 10 to 12 seconds, the four of them 46 seconds.

Earlier runs
------------

On the row after clock tree synthesis and global routing, with estimated
parasitics, hold in ``func`` missed by up to 267 ps on every path from
``clk_axi`` into ``clk``. The timer reported that ``clk_axi`` has a pin with
no way from its master clock (STA-1062), and the launch clock of those paths
started at the AXI gate's output with no source latency, about 380 ps short
of the real arrival. The routed layout gives no such warning and no such miss.

Bad input
---------

A tile SPEF that cannot be read fails the session before timing::

   $ make check-flat-timing CHECK_FLAT_MODES=func CHECK_FLAT_CORNERS=slow CHECK_TILE_SPEF=build/mcol_tile/missing.spef
   FAIL flat_timing: cannot read build/mcol_tile/missing.spef

Not checked
-----------

The same parasitics serve both corners, since ASAP7 has one set of
extraction rules. The descriptor SRAM has a typical view only and is timed
with the constraints' wider derate.
