.. ============================================================================
.. ir-1.rst  First static IR drop of the placed grid
.. ============================================================================

==========================
Run ir-1: placed grid drop
==========================

1. Run
======

The flow's own drop analysis (``make ir``) ran on a placed layout of the RTL
at a19eea6, at the slow corner. Cells switch at an activity of 0.1, every macro
draws the power that the specification counts for it, and the block is fed
at its M9 supply pins. M8 and M9 take the extraction rules' resistance,
because the platform gives them none. The total was 133 mW, 82 mW of it in
the macros.

2. Result
=========

.. code-block:: text

   Average IR drop  : 1.20e-03 V
   ir: VDD worst drop 17.99 mV, 2.86% of 0.63 V
   ir: VSS worst drop 19.09 mV, 3.03% of 0.63 V

The average drop is 0.2%, but 84 of 127,001 supply pins lie above the
block's 2%, all within a cluster of the tracker's clock gates at about
(155, 265) um. Vectorless activity lets every gated clock toggle at the
clock's rate, which the workload will not do.

3. Trials
=========

The table gives the worst drop of each trial. Each trial was a full run
from the power grid on, from a clean copy of the committed floorplan, so its
placement differs from the first run's in more than the trial's setting.

==========================================  =========  =========
Trial                                       VDD (%)    VSS (%)
==========================================  =========  =========
Grid as built (M5 and M6 straps at 5.4 um)  2.86       3.03
M5 straps at 2.7 um                         2.46       2.21
Clock gates padded by 30 sites              3.86       4.14
M8 and M9 mesh at 10.8 um                   not built  not built
==========================================  =========  =========

Denser M5 straps lower the drop but take 14% of the M5 tracks that the column
buses use. Padding the clock gates moved the cluster rather than breaking
it. The denser mesh stopped the power grid stage (PDN-0179, channels it could
not repair). None of the three was kept, and the miss is listed as open.

4. Not checked
==============

The drop with the workload's activity, which sign-off uses, was not run. The
clock tree, which changes where the gated clocks' current flows, was not
built.
