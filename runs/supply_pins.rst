Supply pins of repair buffers
=============================

The clock-tree database of a trial run had 32,236 supply pins on no net. The
placed database that it started from already had them: 32,808 on the run
without enable flops, all on cells that repair and the stitch stage had added.

Cause
-----

The supply rules are set in the power grid stage and kept in the database, but
global_connect applies them only when it runs. The resize and detailed
placement stages added buffers and wrote the database without it. The grid
check did not see them, because check_power_grid judges the shapes and pins
that each supply net already has::

   [INFO PSM-0040] All shapes on net vccd1 are connected.

Fix
---

The resize and detailed placement stages run global_connect before they write
their database. The stitch, power grid and detailed placement stages stop when
any supply pin is on no net, and the power grid and detailed placement stages
then run check_power_grid on both nets. The stitch stage leaves that out,
because on a global placement it fails on every cell that is not yet on a
row::

   [WARNING PSM-0039] Unconnected instance u_link/_3964_/VPWR at location (1502.133um, 284.360um).
   [ERROR PSM-0069] Check connectivity failed on vccd1.

On the same database the new check failed and then passed once
global_connect had run::

   FAILS AS IT MUST: 32808 supply pins are on no net
   PASSES after global_connect
