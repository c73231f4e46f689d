Clock check on the final layouts
================================

``make clock-check`` measures each final layout in one session per corner
(slow, typical, fast) and mode (``func``, ``shift``), from the extracted
parasitics and without derates. Insertion counts from the clock port to
each register's clock pin, skew is the latest less the earliest register,
and the slew is read at every pin of the clock network: the port, buffers,
clock gates, register and macro clock pins. At the row a tile's registers
count as the arrival at its clock pin plus the clock tree delay of the
tile's model of that corner at that pin's slew. The check fails at 350 ps
of insertion and 80 ps of skew in a tile, 595 ps and 100 ps across the row,
and 60 ps of clock slew at every corner. Clock gates held open by
``scan_en`` pass no edge in OpenSTA, so the shift mode is measured with
``scan_en`` left free.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Insertion (ps)
     - Skew (ps)
     - Largest slew (ps)
   * - tile, slow
     - 216.5
     - 32.6
     - 52.4
   * - tile, typical
     - 161.8
     - 27.0
     - 44.3
   * - tile, fast
     - 132.4
     - 23.8
     - 41.7
   * - row, slow
     - 490.5
     - 59.3
     - 49.6

Both modes give the same figures, since they share the tree. The row's
figures are those of run 8 of the row routing record; its AXI registers
reach 488.7 ps with 34.7 ps of skew among them.

Failing on a lower limit
------------------------

With the tile's insertion limit set below the measured value, the check
fails and make stops with an error::

   $ make TILE_INSERTION_LIMIT=200 tile-clock-check
   clock check of mcol_tile failed in func at slow
   FAIL mcol_tile func slow clk: insertion 216.5 ps at g_bank[6].u_bank.g_row[43].word[1]$_SDFF_PP0_/CLK, limit 200.0
   clock check of mcol_tile failed in shift at slow
   FAIL mcol_tile shift slow clk_scan: insertion 216.5 ps at g_bank[6].u_bank.g_row[43].word[1]$_SDFF_PP0_/CLK, limit 200.0
   make: *** [flow/flow.mk:206: tile-clock-check] Error 1

The typical and fast corners passed at 161.8 and 132.4 ps. Before the row
was rebuilt with buffered strip leaves, the row's check failed in the same
way on its slew, at 68.1 ps on four leaf inputs of the strip band.

AXI clock gate
--------------

The AXI clock gate (``u_axi_clock_gate.u_icg``) takes its enable from the
input ``clk_axi_en``, whose 472 ps budget counts from the mean clock
arrival. A gate clocked early therefore leaves its enable less time. In
``func`` at the slow corner the row's check also reads the gate's clock
arrival, from the clock port and without derates like the insertion
figures, and the setup slack of the path from ``clk_axi_en`` to the gate's
enable pin. The slack is taken before the derates are removed, so that it is
the one that sign-off judges. The check fails on a negative slack and when
the gate, its clock arrival or a constrained enable path is missing. The
arrival is printed beside the floor of 190 ps, below which the enable would
have to arrive earlier than its port budget allows, and is not judged.

The row of today is the hand-off layout, which ``make`` found current at
commit c908e15. ``make row-clock-check`` passes all 25 items, and ``make
tile-clock-check`` all 18.
The row's lines at the slow corner in ``func``::

   PASS mcol_row func slow clk: insertion 494.6 ps at g_tile[3].u_stream_slice.return_read_pointer[0]$_SDFF_PP0_/CLK, limit 595.0
   PASS mcol_row func slow clk: skew 63.9 ps over 4684 sinks, earliest 430.7 ps at g_tile[4].u_tile/clk, limit 100.0
   PASS mcol_row func slow clk_axi: insertion 491.3 ps at u_axi.win_hi[25]$_SDFFE_PP0P_/CLK, limit 595.0
   PASS mcol_row func slow clk_axi: skew 34.2 ps over 571 sinks, earliest 457.1 ps at u_axi.w_data[21]$_SDFFE_PP0P_/CLK, limit 100.0
   PASS mcol_row func slow: clock slew at most 52.0 ps at clkbuf_1_0_0_clk/A over 6103 pins, 0 over the limit of 60.0
   PASS mcol_row func slow clk_axi_en: setup slack 40.8 ps at u_axi_clock_gate.u_icg/ENA, gate clocked at 335.9 to 347.9 ps, floor 190.0

.. list-table::
   :header-rows: 1

   * - AXI clock gate, row of today, slow corner
     - Figure
   * - Clock arrival at the gate, early and late
     - 335.9 to 347.9 ps
   * - Floor
     - 190 ps
   * - Enable setup slack
     - +40.8 ps

In this layout the gate is placed in the strip under tile 0 (x = 72.4 um,
y = 12.7 um) and is clocked from a strip leaf (``clkbuf_leaf_8_clk``), well
past the floor. The path, reported on its own from the same layout and
constraints, starts 472 ps after the register that the constraints take for
the mean arrival, which the derated tree clocks at 505.7 ps. The enable
arrives at the gate at 1,110.1 ps through four buffers across the row, and
is required at 1,150.9 ps: the gate's clock at 1,262.1 ps (319.1 ps with the
early derate), less 28 ps of uncertainty and 83.2 ps of the gate's setup.

Failing on a later enable
~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the row's functional constraints with a further line
``set_input_delay {*}$core -max 560 [get_ports clk_axi_en]`` moves the
enable 88 ps later, and the check fails. The ``-o`` options keep make from
rebuilding the row, whose stage stamps hash the constraints::

   $ make row-clock-check ROW_SDC=build/checks/bad/mcol_row_func_late_enable.sdc \
       -o build/mcol_row/final.odb -o build/mcol_row/final.spef
   clock check of mcol_row failed in func at slow
   FAIL mcol_row func slow clk_axi_en: setup slack -47.2 ps at u_axi_clock_gate.u_icg/ENA, gate clocked at 335.9 to 347.9 ps, floor 190.0
   make: *** [flow/flow.mk:230: row-clock-check] Error 1

A copy of the script with the gate's name changed also failed, with no
clock arrival and no path found. The gate's arrival and slack are read at
the slow corner in ``func`` alone. Hold on the enable path is left to the
sign-off timing at the slow and fast corners.

The row with the SRAM at the centre
-----------------------------------

On run 35 of the run record *Row floorplan with the SRAM at the centre*,
the row of release 1.1, every item passes at every corner and in both modes.
The slow corner's lines::

   PASS mcol_row func slow clk: insertion 504.2 ps at g_tile[4].u_tile/clk, limit 595.0
   PASS mcol_row func slow clk: skew 82.1 ps over 4684 sinks, earliest 422.1 ps at g_tile[6].u_tile/clk, limit 100.0
   PASS mcol_row func slow clk_axi: insertion 501.4 ps at u_axi.drain_step[9]$_SDFFE_PP0P_/CLK, limit 595.0
   PASS mcol_row func slow clk_axi: skew 31.5 ps over 571 sinks, earliest 469.9 ps at u_axi.w_data[16]$_SDFFE_PP0P_/CLK, limit 100.0
   PASS mcol_row func slow: clock slew at most 50.7 ps at clkbuf_0__05656_/A over 6137 pins, 0 over the limit of 60.0
   PASS mcol_row func slow clk_axi_en: setup slack 68.4 ps at u_axi_clock_gate.u_icg/ENA, gate clocked at 257.0 to 265.5 ps, floor 190.0
   PASS mcol_row shift slow clk_scan: skew 82.1 ps over 5255 sinks, earliest 422.1 ps at g_tile[6].u_tile/clk, limit 100.0

The gate stands in the strip at the gap's foot, behind two delay buffers
put in before the tree and one after it. On run 28, where both of its two buffers
followed the tree, the AXI registers ran about 45 ps behind the rest,
and the check failed the skew in ``shift`` at 119.0 ps, where one clock
reaches every register.
