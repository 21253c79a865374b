=====================
Sliver-merge revision
=====================

The sliver-merge revision is the second revision of shrew-sbc. When a cut would leave a piece narrower than the threshold in SEAM bits 11:8, the sliver is folded into the larger piece and no seam is recorded on that line. Corners fold each seam on its own widths. The threshold resets to 0, which gives the base revision's behaviour. The rule, the pieces and their queue words are in the specification (Sliver-merge revision), and the register, the lane tags and the outcomes in the interface description (Sliver-merge revision).

Build
=====

The base RTL, tests and scripts are not changed, so ``make`` still builds the base database. The revision's RTL is ``rtl.patch``, a unified diff against the base ``rtl/`` files.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make eco-rtl``
     - copies ``rtl/`` to ``build/eco/rtl`` and applies ``rtl.patch`` with ``patch --fuzz=0``. A hunk that does not apply exactly fails the target and leaves no copy
   * - ``make eco-lint``
     - Verilator lint of the patched copy with the flags of ``make lint``. ``lint.vlt`` turns off lint for the kit's models and for three warnings of the frozen base RTL (``scan_in`` and ``lane0_flight_epoch`` unused in ``shrew_sbc``, the member name ``queue`` in ``sbc_pkg``)

``design.json`` in this folder is the design description of the patched copy, for the revision's own sign-off configuration. Its bench entries are the base model and testbench until their patches for the revision are written.

The patch adds 135 lines and removes 29 in 37 hunks over eight files, and it applies to the base RTL of the split queues (bodies at the macros, head stores at the merge). Most of it is in the classifier (61 added), which tests the four widths and sets the cut and fold flags, and in the splitter (45 added, 20 removed), which carries the fold flags and moves a folded cut to the shot's own edge. The merge and the top module get small, local changes: the merge's release decode (8 added, 3 removed) and the threshold's wiring in ``shrew_sbc`` (3 added). The queues, the head stores, the router and the output buffers are not touched.

Frozen
======

The revision is implemented as an ECO on the routed base database. The macros, the pins, the power grid and the clock tree are frozen. At most 250 cells may be added or moved. New flops join the existing clock leaves and scan chains of their units.

The patch adds 16 flops: the threshold in the APB block, in the settings capture register and in the core's shadow register (four each), and two fold flags in each of stages 4 and 5 of the splitter. The threshold leads the settings payload, so every existing payload and shadow register keeps its bit positions and its name. The tracker is not changed. A folded seam clears its cut flag before the tracker's stage register, so the loop gets no new logic.

Width tests
===========

Each seam is judged on its near width ``a`` and far width ``b`` modulo 2^12 against the threshold ``T``, which is at most 15. A width below 16 has bits 11:4 equal to zero, and that holds exactly when bits 11:4 of its two operands differ by the borrow out of their low four bits. For ``a = E − x`` the test is ``x[11:4] = E[11:4] − borrow``, and for ``b = x + w − E`` it is ``(x + w)[11:4] = E[11:4] + borrow``. The classifier therefore subtracts only the low four bits of each width, compares that nibble with ``T``, and checks bits 11:4 with an equality in which the edge's bits are stepped by one where the borrow is set. The step toggles the edge bits up to and including its lowest zero (plus) or lowest one (minus), which needs an AND chain and no carry. When both widths of a seam are below ``T`` the two nibbles decide the tie. ``x + w`` is the sum that the straddle test already forms.

Nothing that depends on ``T`` is stored, so a threshold committed in mid-subfield takes effect on the next record that moves into stage 4, as in the specification. The new tests were proved equivalent to the previous patch's classifier (four 12-bit subtractions) with Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``), which proved all 551 equivalence points. The same check fails on a copy with ``<`` changed to ``<=`` in one test.

Cell count
==========

Both netlists come from the flow's own synthesis (ORFS through ``flow/flow.mk`` with ``flow/config.mk``) at four threads:

.. code-block:: sh

   make synth FLOW_BUILD=build/eco/base THREADS=4
   make eco-rtl
   make synth FLOW_BUILD=build/eco/flow THREADS=4 \
     SBC_RTL_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')"

The base run used ``rtl/`` of commit 7cd1e7d, which equals that of the main branch. The patched run used ``rtl.patch`` of commit c63b663. The counts are the ``cells`` lines of ``reports/synth_stat.txt``, which include buffers and tie cells. The patch touches the modules in the first table. ``u_front`` and ``shrew_sbc`` only pass the new signals and have the same count in both runs.

.. list-table::
   :header-rows: 1

   * - module
     - base
     - patched
     - difference
   * - u_front.u_classifier
     - 2,786
     - 3,145
     - +359
   * - u_front.u_splitter
     - 2,135
     - 2,206
     - +71
   * - u_apb
     - 1,880
     - 1,914
     - +34
   * - u_link
     - 3,021
     - 3,034
     - +13
   * - u_link.u_settings_link
     - 88
     - 92
     - +4
   * - u_merge
     - 3,207
     - 3,334
     - +127
   * - touched modules
     - 13,117
     - 13,725
     - +608

The modules that the patch does not touch moved as follows, which is ABC mapping each module differently when the rest of the design changes:

.. list-table::
   :header-rows: 1

   * - module
     - difference
   * - u_front.u_tracker
     - −1,025
   * - u_head_es, u_head_ns, u_head_ef, u_head_nf
     - −5, −8, −29, −29
   * - u_lane0, u_lane1
     - +36, +17
   * - u_output
     - +65
   * - u_front.u_router
     - +4
   * - u_queue_es, u_queue_ns, u_queue_nf
     - +2, +2, −5
   * - whole design
     - 52,506 to 52,139 (−367)

The estimate of the ECO is the touched modules' +608, since the whole-design difference is dominated by the tracker's remapping. The same remapping is part of the touched figures as well. The merge gains 127 cells for a decode of a few gates, and a plain Yosys mapping of the merge alone (``synth``, ``abc`` with the typical library) gives 2,338 and 2,345 cells for the base and patched RTL.

Three formulations of the width tests were run through the flow on the same base, with the rest of the patch unchanged:

.. list-table::
   :header-rows: 1

   * - width tests
     - commit
     - classifier
     - touched modules
     - whole design
   * - four 12-bit subtractions (previous patch, rebased)
     - f99a0e8
     - +486
     - +735
     - +122
   * - bits 11:4 of each edge less and plus one, loaded with each marker (32 flops)
     - trial copy, not committed
     - +503
     - +752
     - +638
   * - nibble subtraction and stepped equality (kept)
     - c63b663
     - +359
     - +608
     - −367

A fourth formulation, which forms the straddle test as an 18-bit difference ``x + w − E`` and takes ``b`` from its low bits, was equivalent but larger than the kept one in a plain Yosys mapping of the classifier alone (1,511 against 1,500 cells), so it was not run through the flow. The difference needs 18 bits because the edge wraps modulo 2^17 and can exceed ``x + w``.

The revision does not fit the limit by this count. Without the merge, the touched modules still add 481 cells.

ECO stage
=========

The ECO is a stage on the base's routed database (``5_2_route.odb``). The changed logic is written as delta modules in ``delta/``, whose inputs are nets of the base netlist with stable names (register outputs, ports behind their input buffers and the module-boundary nets that the hierarchical synthesis keeps) and whose outputs take over chosen sinks of base nets. ``synth.tcl`` synthesizes the delta alone with the flow's Yosys, the kit's typical library and the platform's dont-use list. ABC maps it with its cut-based area mapper, because the stock area script maps for delay first and gave 547 cells for the classifier's delta against 298.

``eco.tcl`` then works in OpenROAD:

1. It creates the delta's cells and connects their inputs to the base nets listed in the script.
2. The 16 new registers take their RTL names, become scan flops, and join the clock leaf, scan enable and scan chain of a register of their own stage (for example ``stage4_fold_east`` after ``stage4_cut_east``).
3. Each delta output takes over the sinks of a base net that lie in its scope (an instance name pattern) and whose fan-out reaches only the endpoints given. The search looks through buffers and leaves scan inputs and diodes alone. A sink whose fan-out reaches both sides is cloned.
4. Cells whose outputs no longer reach anything are removed.
5. New cells start at the centre of the cells that they connect and are legalized with every other cell locked.
6. Nets that gained or lost a pin are routed again by an incremental global route and a detailed route. ``ECO_ROUTE_ITERATIONS`` caps the router's passes, and 0 leaves out the detailed route.

The final stage of the flow (``flow/final.tcl``) then adds fill and writes the ECO's ``6_final`` files, and ``count.tcl`` compares the ECO's routed database with the base's.

.. code-block:: sh

   make eco-delta ECO_FLOW=build/eco/layout
   make eco-db BASE_FLOW=<routed base build> ECO_FLOW=build/eco/layout THREADS=4

The substitutions rest on three facts of the base netlist that are checked by the script (it stops when a scope takes no sink or a sink is mixed). The classifier's bit 6 of the tracker key is the inverted east crossing. The splitter's stage-5 edge registers are the cut positions (``east_cut``, ``north_cut``), and its phase registers are ``pe`` and ``pn``. The merge's lane records keep the head word in their data field.

Cell count of the stage
-----------------------

The delta of commit 93bb2ba, run on the integration build's routed database with ``ECO_ROUTE_ITERATIONS=0`` at four threads (about 20 s to the incremental global route), gives:

.. list-table::
   :header-rows: 1

   * - part
     - cells (synthesized alone)
     - of which
   * - registers (APB field, capture, core copy, read data)
     - 34
     - 12 flops
   * - classifier (four width tests, tie decision, cut flags, tracker key select)
     - 301
     - 38 key, start and end multiplexers, 30 for ``y + h``
   * - splitter (fold flags, folded cut, offsets, word bits)
     - 134
     - 4 flops, 32 cut multiplexers
   * - merge (north-seam decode on the two lane records)
     - 30
     -
   * - whole delta, synthesized together
     - 484
     -

.. list-table::
   :header-rows: 1

   * - against the base's ``5_2_route.odb``
     - cells
   * - added (484 delta cells and 2 clones of splitter gates)
     - 486
   * - removed (buffers of moved sinks and 10 splitter gates)
     - 73
   * - resized
     - 0
   * - moved
     - 0

The stage therefore adds 486 cells against the limit of 250. The width tests of the classifier are 60% of it, and no formulation of them tried so far comes near the budget on its own.

Checks run
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-rtl``, commit c63b663
     - the patch applies to the base RTL without offset or fuzz
   * - ``make eco-lint``, commit c63b663
     - no warning
   * - base bench on the patched RTL at threshold 0 (``signoff run build/eco/bench.toml -j 4 --only design,bench``, a configuration in ``build/`` with ``design = "eco/design.json"``), commit c63b663
     - 11 of 12 runs pass, with 1000 shots per kcycle and 11 cycles of live latency. ``test=errors`` fails on its SEAM read-back, which writes 0xFFFF_FFFF and expects 0x0000_00FF, while the revision reads 0x0000_0FFF because bits 11:8 now hold the threshold. The run stops there
   * - the same ``test=errors`` with that one write changed to 0xFFFF_F0FF in a copy of the testbench under ``build/``
     - passes, so the rest of the run behaves as the base revision with the threshold at 0

Not run: any test of the fold rule with the threshold above 0, because the model and testbench patches for the revision are not written yet. The corner folds, the east-queue decode and the hold-register cases therefore rest on reading only. The equivalence check above covers the classifier's new tests against the previous patch, not the revision against its specification. Also not run are the timing of the patched RTL and of the ECO (the tracker loop had 0.763 ns of slack against its 1 ns reserve on the earlier base database), the ECO's detailed route and final stage (``make eco-db``), and a completed equivalence check of the ECO netlist. A development check with Yosys (``equiv_make``, ``equiv_simple``) of the ECO's routed netlist against the flow's synthesis of the patched RTL matched all 10,155 registers of the synthesis by name, but it also failed registers that the ECO does not touch (``u_lane0.flight_epoch``), so the fault lies in that check's set-up (the SRAM outputs and clock-gate models), and its result says nothing yet about the ECO. The wrong-delta case was therefore not run either.

Open
====

* The 250-cell limit is not met. The flow's synthesis counts +608 in the touched modules, and the ECO stage, which synthesizes only the changed logic and reuses the base nets, adds 486 cells. The classifier's width tests take 301 of them. A cheaper patch needs a different test of the widths, since four exact tests modulo 2^12 cost about 45 cells each in any formulation tried.
* The south piece of a west sliver carries its own slot in the pair tag, not its partner's, because the north piece has no slot yet when the south piece is enqueued.
