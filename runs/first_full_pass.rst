First full pass: synthesis to GDS and the whole sign-off report
===============================================================

``make signoff`` ran on commit 7e9a269 from an empty build folder: synthesis,
floorplan, scan, placement, the clock tree and global routing at eight
threads, detailed routing at fourteen, the final stage, the GDS, then
``signoff run signoff/shrew_sbc.toml`` in full (both modes, ss, tt and ff)
and the project's own checks of the final netlist and database. Synthesis to
global routing took about 70 minutes, detailed routing 31, the final stage
and the GDS 3, and the sign-off run 29.

Detailed routing
----------------

An earlier start of the same stage without a limit on its iterations was
stopped: its violations fell from 46,997 to 1,901 in the first six
iterations and then by 50 to 150 an iteration (1,783, 1,649, 1,590, 1,435),
at 5 to 14 minutes each, and with 64 iterations and three antenna rounds it
would not have ended within the session. The committed stage stops after 8
iterations (1,783 violations). Antenna repair then found 969 violations and
inserted 1,876 diodes; its routing round of 2 iterations left 11,210
violations, and 29 nets still break the antenna rule.

The routed picture (runs/routed.png, routing metals only) shows the dense
met4 wiring around the calibration grid in the middle of the strip; 7,230 of
the 8,939 violations that sign-off's routing check counts lie between x 2,000
and 3,000 um, where the routing stage's global route had left up to 285
overflow in one 250 by 200 um bin (891 of the 930 that its congestion report lists by location lie there).

Sign-off report
---------------

``SIGNOFF FAIL``. Passed: lock, design, size, structure, equiv, bench,
crossings, coverage (99.5% of lines, 99.3% of branches), gatesim, placement,
mutants (28 of 30, 18 of 20 in control logic), macros, goals. Failed only
because their pending rows had nothing left to hold: grid, parasitics,
corners, power, ir, sdc, constrained, exceptions (the rows are removed).
Failed: rtl, record. Open, with the figures that signoff/pending gives:
routing, antenna, drc, lvs, slack, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at ss, functional mode
     - -2.265 ns, 785 of 21,000 endpoints, 426.7 ns in all
   * - setup at ss, shift mode
     - +3.772 ns
   * - hold at ff and tt
     - -0.128 ns (4 endpoints) and -0.055 ns (1)
   * - core_clk mean arrival at ss
     - 5.556 ns; port-register skew 0.506 ns
   * - router violations, kit DRC deck, LVS shorts
     - 8,939; 2,629; 608
   * - cell area, utilization
     - 716,182 um2 of standard cells, 50.5% of the core with the macros
   * - wire length
     - 5,212 mm (met1 1,746, met2 1,655, met3 1,344, met4 468)
   * - power on the workload
     - 154.0 mW, 71.4 mW of it in the macros
   * - static IR drop
     - 0.069% (sign-off)

The rtl check fails on naming: synthesis turns the tracker's unpacked register
arrays of 32 entries into flops named by bank and bit (``entry_age[0][0]`` to
``entry_age[1][95]``), so the RTL's ``entry_age[1][0]`` meets a netlist flop of
the same name that holds another bit (29 registers differ), and 955 others are
unmatched. The bench passes on the final netlist (gatesim) and the final
netlist equals the synthesised one (equiv); the names are not yet kept.

The record check fails because runs/signoff.csv had no row; a second run
with ``--record`` wrote it.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-scan``
     - pass: nine chains (eight of 1,197 to 1,200 flops on core_clk, one of 687 on apb_clk), 10,267 scan flops, 1,300 bits through each
   * - ``make check-four-state``
     - pass: no control output unknown from the reset's release for 100 cycles of core_clk
   * - ``make check-targets``
     - 19 of 24 targets pass; fail: core_clk insertion 6.114 ns (5.5) and skew 1.819 ns (0.5) at ss, insertion 2.514 ns (2.2) and skew 0.838 ns (0.2) at ff, tracker loop slack 0.763 ns (1.0)

Not checked
-----------

The final stage's own report after its extraction read WNS +1.51 ns and hold
-0.72 ns, far from sign-off's figures; the cause was not traced, and only
sign-off's figures are used. The detailed router's own report of its last
iteration was not compared item by item with sign-off's routing check.
