Clock tree with the srams and clock gates
=========================================

The first tree was built from the detailed placement with the tree builder's
defaults and clkbuf_4, clkbuf_8 and clkbuf_16. It split core_clk into a tree
for the registers and a separate tree for the other sinks, which held the
eighteen sram clock pins and the six clock gates::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 24 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 6161 sinks.

Cause
-----

The macro tree was four buffers deep and the register tree twelve, so the srams
and clock gates were clocked about 3.5 ns before the registers at ss. The
clock gates' enables lost that time, and so did every sram address and write
path::

   Clock core_clk
      6.24 source latency u_queue_es/arrival_valid$_DFF_PN0_/CLK ^
     -2.75 target latency u_queue_es/u_gate/u_cell/CLK ^
   --------------
      3.84 setup skew

The tree builder also placed its root buffers at the centre of the sinks, so
clk_core drove 0.234 pF of wire and reached the tree with a transition of
1.0 ns, over the 0.75 ns limit of the constraints.

Fix
---

Each clock pin now drives one clkbuf_16 inside the core edge next to the pin,
and the sram clock pins are disconnected before the tree is built. Once it is
built, each sram clock pin joins the output of the nearest leaf buffer of the
free-running register tree (31 to 340 um away). The clock gates stay on the
tree builder's second tree, which it balances against the register tree with
delay buffers, so the gated registers arrive with the free ones and only the
gate itself is early.

.. list-table::
   :header-rows: 1

   * - figure at ss, placement parasitics
     - first tree
     - root buffers, srams on the leaves
   * - clk_core input transition (ns)
     - 1.004
     - 0.422
   * - register latency (ns)
     - up to 6.24
     - 4.9 to 5.3
   * - u_calib clk0 latency (ns)
     - 2.7 (macro tree)
     - 4.52 (register leaf)
   * - queue clock gate enable from the reset synchronizer, slack (ns)
     - -0.72 (u_queue_es)
     - +1.22 (u_queue_ef)
   * - delay buffers added for balance
     - 70
     - 7

Not checked
-----------

The clock gates are still clocked about 3.7 ns before the registers that drive
their enables, which the gates' own subtrees and the balancing buffers account
for. Moving the gates deeper into the register tree would return that time to
the enable paths but was not tried. The apb_clk tree spans 2.1 mm, because
placement spreads 530 of the 687 APB registers east of x = 1,500 um beside the
logic that reads the settings.
