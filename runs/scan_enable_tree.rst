Scan enable tree
================

The first run through repair on the full netlist was stopped after more than
20 minutes in repair_design, with no net repaired since its start::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |     46780

Cause
-----

A verbose repair on the same database passed 34,000 nets in about a minute and
then stalled on one net. With the sedfxtp and sdfxtp enables taken off
``scan_en`` the same repair passed that point at once, so the buffer tree for the
10,257 scan enable loads is what took the time::

   FANOUT scan_en 10257 SIGNAL
   FANOUT core_rst_n 902 SIGNAL

Fix
---

The stitch stage now builds a two-level tree by location for every signal net
of more than 400 loads that feeds no clock pin: leaf buffers (buf_4) for up to
16 loads in 60 um bins and branch buffers (buf_8) for up to 16 leaves in
400 um bins, each at the load nearest its group's centre::

   core_rst_n: 173 leaf and 22 branch buffers
   scan_en: 927 leaf and 73 branch buffers

.. list-table::
   :header-rows: 1

   * - run
     - repair_design
     - resize stage
   * - scan_en left to repair
     - stopped after 20 min
     - not finished
   * - location trees in the stitch stage
     - about 8 min
     - 609 s, with repair_timing

Not checked
-----------

The trees are built for ideal clocks and are not balanced. Their delay counts
only in shift mode, where scan_en has 27 ns.
