Functional ECO of the counters
==============================

The ECO of release 1.2 (*Functional ECO of release 1.2*) replaces the three
performance counters' next-state logic, three ``STATUS`` bits and three
write selects in the row's routed ``8_eco`` database of release 1.1. Six runs
of the ECO stage decided its form. Runs E1 to E5 ran on the row's ``8_eco``
database as built at release 1.1; E5 and E6 ran through ``make eco-final``,
after ``make`` had rebuilt both levels of release 1.1 with their recorded
hashes (row DEF e2e4e4de..., row GDS 15152654..., tile GDS 1f012df1...).
Every run starts from slack +29.6 ps setup and +9.9 ps hold on the start's
own parasitics.

.. list-table::
   :header-rows: 1
   :widths: 7 33 20 20 20

   * - Run
     - Change
     - After repair (estimate)
     - Routed, extracted
     - Start cells
   * - E1
     - First form: preset merged ahead of the adder; start cells held by
       the database's do-not-touch flags
     - -435.4 ps before repair
     - stopped in routing
     - 961 resized, 78 cones rebuilt
   * - E2
     - Start cells held by ``set_dont_touch``
     - -93.2 ps
     - stopped
     - none resized
   * - E3
     - A leaf's copy costs 20 um a buffer
     - -15.9 ps (a start path)
     - -82.3 ps
     - 43 moved one site
   * - E4
     - Preset chosen after the adder by an exclusive or
     - -15.9 ps (a start path)
     - -51.7 ps
     - 160 moved one site
   * - E5
     - Start cells fixed through the repair, margin 80 ps
     - -15.9 ps (a start path)
     - +4.8 ps
     - none changed
   * - E6
     - Incremental global route from the first edit, escaped names
     - -15.9 ps (a start path)
     - +6.8 ps
     - none changed

E1 and E2
---------

The repair of E1 resized 961 cells and rebuilt 78 cones, start cells among
them: the database's do-not-touch flags, set by odb, did not hold the
router's repair. ``set_dont_touch`` on every start cell and every net whose
pins had not changed held them in E2. One new net fed about 100 merge cells
(slew 111 violations before repair), which repair buffered.

E2's worst path after repair started at ``u_axi.write_strobe[1]`` and went
through ten hold buffers (``hold11060`` to ``hold11067``, ``hold6772``,
``hold6773``) before the new logic::

   522.1  u_axi.write_strobe[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   602.3  u_axi.write_strobe[1]$_SDFFE_PP0P_/QN
   944.9  hold15284/Y (BUFx2_ASAP7_75t_R)
  1408.0  u_status.cycle_count[10]$_SDFF_PP0_/D      slack -93.2

The leaf had taken the copy of ``write_strobe`` nearest to its new loads,
which sat behind the start's hold buffers. From E3 each buffer between the
register and a copy counts as 20 um of wire.

E3 and E4
---------

E3 routed at -82.3 ps. The worst path ran from ``write_strobe[0]`` on
``clk_axi`` (clock at 520.7 ps) through the preset merge and the whole
32-bit carry chain of the access counter (24 cells) to
``access_count[15]`` on ``clk`` (clock at 1,371.5 ps), which started at
+270.6 ps. The RTL merged the preset ahead of the adder to keep each counter
flop's type. It now takes the sum or the merged value after the adder,
written as an exclusive or (``added ^ (preset & (added ^ merged))``), which
synthesis does not take for an enable: all 96 counter flops keep the
``$_SDFF_PP0_`` suffix of release 1.1. A multiplexer that held the
register's own value gave ``$_SDFFE_PP0P_`` on all 96, the fault of review
R18.

E4 routed at -51.7 ps. The worst path ran from ``stall_count[5]`` (152.5 ps
from clock to output on the new loads) through eleven OR cells of x1 and x2
drive that detect the carry out, to ``stall_count[7]``. The placement
estimate after repair had read these paths better than -15.9 ps, so they
were 40 to 60 ps better there than on extracted wires, and the repair did
not reach them. E3 and E4 also moved 43 and 160 start cells by one site,
held only as LOCKED while the repairs ran.

E5 and E6
---------

E5 fixes every start cell (FIRM) from the first legalization to the end of
repair, and repairs the new paths to 80 ps on the estimate, which covers the
gap seen in E3 and E4. It routed at +4.8 ps with 1,116 cells added, 352
removed and none resized or moved, and no router marker.

Sign-off of E5 (all but the layout figures passing, DRC, LVS, frozen, equiv
and rtl among them) failed ``parasitics``: 18 nets had no or partial
parasitics, among them both clock leaf nets that took the new flops
(``clknet_leaf_36_clk``, ``clknet_leaf_1__05656_``). The incremental global
route had started after the edits, so nets whose pins changed before it kept
their old guides, and the detailed route left their new pins without a
complete wire, which sign-off's routing check did not report. ``power`` and
``ir`` could not run, because the new flops' names held bare brackets, which
DEF reads as bus bits, so the extracted nets did not match the netlist.

E6 starts the incremental global route ahead of every edit and creates
names with the netlist's escaped brackets. Its ECO report::

   mcol_row start  setup 29.6 ps (slow), hold 9.9 ps (fast), 14.5 ps (slow); slew 0, cap 0, fanout 0
   mcol_row patch: 1038 cells and 6 registers added, 352 cells removed
   mcol_row scan: u_axi.write_select\[5\]$_SDFFE_PP0P_ ends chain 195, now 376 flops
   ...
   mcol_row scan: u_status.status\[7\]$_SDFF_PP0_ ends chain 195, now 381 flops
   mcol_row patched setup -228.2 ps (slow), hold -6.5 ps (fast), 9.8 ps (slow); slew 23, cap 0, fanout 0
   mcol_row repaired setup -15.9 ps (slow), hold 5.3 ps (fast), 9.8 ps (slow); slew 0, cap 0, fanout 0
   mcol_row eco: cells 1116 added, 0 resized, 0 moved, 352 removed; 1473 nets rerouted; 0 router markers
   mcol_row routed setup 6.8 ps (slow), hold 9.9 ps (fast), 14.3 ps (slow); slew 0, cap 0, fanout 0
   mcol_row new endpoints: 14, least setup slack 294.1 ps, least hold slack 40.5 ps
   mcol_row worse endpoints: 2026, least setup slack 6.8 ps, least hold slack 16.7 ps

The repaired line's -15.9 ps is a start path (``drain_ready`` to a drain
clock gate) read on placement estimates, where the start's own parasitics
give it +29.6 ps. Repair could not touch it, and it needed nothing.

Sign-off of E6 (``signoff run --record``, which wrote the ECO row's rows of
``runs/signoff.csv``) passed every check::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mcol_row_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Mutants on the patched design: 28 of 30 caught and 19 of 20 in control
logic, as on the release 1.1 row. The survivors are the release 1.1 row's
(6, 10 and control 99), which the run record *Mutants at both levels*
explains. The one mutant drawn in the new counter logic
(``stall_added[19]`` stuck at 0) was caught by the ``reset`` run, which now
holds the counter cases. These figures are from a run of the lock, design,
bench, coverage and mutant checks on the patch of commit 7c5fad6, which no
later commit changes; the release build's sign-off caught 28 of 30 and 19
of 20 again.

Endpoints before and after
--------------------------

``eco_patch.endpoints.rpt`` lists every endpoint that is new or worse by
over 1 ps on extracted wires against the start's parasitics. In E6 the
endpoints under 30 ps are seven counter flops, all through new cells, the
least at +6.8 ps (``stall_count[0]``, from +269.4 ps). The 1,838 other
worsened endpoints end at +31.0 ps setup or more (``scan_out[74]``, from
+32.9 ps) and +18.4 ps hold or more. These paths pass no new cell: they read
a register whose output net took new loads, or a net that the router moved,
and none needed mending. The fourteen new endpoints (the new flops' data and
scan inputs, and the outputs of two new full adders) have +294.1 ps setup
and +40.5 ps hold or more.

Checks of the ECO's own scripts
-------------------------------

- ``make eco-match-check`` renames ``u_status.stall_count[3]`` in a copy of
  the patched netlist; the cone script stops with ``no twin for register
  \u_status.stall_count[3]``, and the check passes only then.
- ``make eco-frozen-check`` passes on the committed list and failed on a
  copy with one new flop left out (``the exceptions differ from the ECO
  stage's lists``).

What was not done
-----------------

- The cone script calls an endpoint unchanged when 4,096 random patterns of
  its leaves agree, or when its cone reads no new register. A change that
  shows only on rare leaf values and reads no new register would be missed;
  sign-off's ``equiv`` against the patched synthesis is the proof.
- No start cell is resized in place; the plan allows it where the new size
  fits, and no path needed it.
- The 80 ps repair margin rests on runs E3 and E4 only.
- In E5 sign-off's routing check passed while 18 nets lacked part of their
  wires; only the parasitics check showed them.
- The reset-from-X check looks at control outputs only, so the new
  ``STATUS`` bits are judged after reset by the bench's reads alone.
