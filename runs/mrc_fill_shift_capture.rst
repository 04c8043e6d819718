mrc_fill shift mode: scan enable timed on the scan clock
=========================================================

Sign-off times the partition in a ``shift`` mode on the 50 ns scan clock
beside the functional mode. Its constraints held ``scan_en`` at 1 by case
analysis, so the mode timed the shift paths into the SCD pins and the
functional paths into the D pins, but no path from ``scan_en`` itself. The
SCE pins of all 2,464 scan flops and of the lanes' clock gate had no check in
any mode, and the change of ``scan_en`` between the last shift and the
capture pulse was never timed.

Constraint change
-----------------

``constraints/mrc_fill/shift.sdc`` now leaves ``scan_en`` free and gives it
input delays against ``scan_clk`` from the mean register arrival:

=========  ========  ====================================================
delay      value     reason
=========  ========  ====================================================
max        25.0 ns   half the shift period for the north pad and the top's
                     route, as for the data inputs, which leaves 25 ns for
                     the buffer tree to every SCE pin
min        0.1 ns    the tester can change ``scan_en`` right after a scan
                     clock edge, and 0.1 ns is the functional mode's hold
                     budget for the same port
=========  ========  ====================================================

``test_mode`` and ``rst_n`` stay at 1 by case analysis. The flow's own
constraints leave ``scan_en`` free at the core clock with the same 0.1 ns
minimum, so hold on the SCE pins and on the shift paths is repaired in the
flow, at 8.474 ns, and the shift mode needs no repair of its own.

Same database, both constraints
-------------------------------

To see the change alone, the database signed off before this work
(old RTL, final database of 20:47) was timed at the fast corner with the flow's
parasitics, in a session of its own, once with each version of the shift
constraints:

===================================  ============  ============
shift mode, fast corner              scan_en at 1  scan_en free
===================================  ============  ============
SCE pins with a check                0 of 2,447    2,447
worst hold on SCE (ns)               .             +0.544
worst setup on SCE (ns)              .             +22.76
worst hold on SCD (ns)               +0.100        +0.100
worst hold on D (ns)                 +0.121        +0.121
===================================  ============  ============

Sign-off
--------

The whole sign-off of the new database (``mrc_fill_gds``) ran with the new
constraints. Its shift mode now ends its setup report on ``scan_en``:

.. code-block:: text

   setup/shift/slow_1p08V_125C  20.16 ns, scan_en to u_lanes.u_clock_gate.u_cell/SCE
   hold/shift/fast_1p32V_m40C   0.0931 ns, u_lanes.u_window.right_column[182]$_DFFE_PN0P_/Q
                                to u_bank2.wdata_q[27]$_DFF_PN0_/SCD

=====================================  ===================  ===================
sign-off, shift mode                   before (old RTL,     after (new RTL,
                                       scan_en at 1)        scan_en free)
=====================================  ===================  ===================
timed endpoints (sign-off figure)      13,798               16,353
worst setup, slow (ns)                 +21.28, a data port  +20.16, ``scan_en``
worst hold, fast (ns)                  -0.032, ``A_WEN``    +0.093, a shift path
=====================================  ===================  ===================

The before column is the sign-off of the 20:47 database, so it differs from
the after column in RTL and layout as well. Its hold miss was the functional
write enable path of bank 1, which the same run missed in the functional mode
too (see ``mrc_fill_gds``). The worst shift-mode hold of the new database is a
shift path at +93 ps, so the flow's repair covers the shift paths. The
capture pulse itself is timed like the functional mode at the 50 ns period.
Sign-off's crossing check still takes ``scan_en`` as 0 and does not search
along the chains.
