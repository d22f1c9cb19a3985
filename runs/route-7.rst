.. ============================================================================
.. route-7.rst  Grid vias, port regions and port timing
.. ============================================================================

=======================================================
Runs route-7 to route-7l: grid, regions and port timing
=======================================================

1. Runs
=======

The sign-off run signoff-1c on route-6c left three open items: hold at FF on
five link inputs (-8.5 ps), one ring-stop register outside its placement
region, and the deck's V6 spacing and M7 width rules in the grid's via
stacks. Runs route-7 to route-7k were trials on the working tree, each from
the stage that its change touched. route-7l is the committed result
(e6f544b), and the sign-off run of the clean checkout rebuilds it. The table
gives the flow's own final timing.

=========  =========  =========  =========  ==========================================
Run        Setup      Hold       Shift      Change
           WNS (ps)   WNS (ps)   hold (ps)
=========  =========  =========  =========  ==========================================
route-6c   +1.0       -3.0       -5.7       final run of the last sign-off
route-7    -36.5      +6.4       +6.4       M7 straps, V6 cuts at 78 by 80 nm
route-7b   -2.0       -8.9       +3.1       region boxes stop at the other edge's
route-7c   -36.7      -7.2       +4.6       four ECO rounds, delay cells on inputs
route-7d   -3.1       +5.6       +5.6       constraints read after the extraction
route-7e   -16.0      +3.3       +3.3       upsizing on every path within 10 ps
route-7f   -1.3       -3.2       n/a        upsizing on input paths within 10 ps
route-7g   -15.2      +6.5       +6.5       five ECO rounds
route-7h   -19.0      +5.7       +5.7       every repeater over 150 ps slew upsized
route-7i   -15.2      +6.5       +6.5       early capture leaves delayed (none was)
route-7j   -4.6       +3.9       +3.9       no delay cells in setup repair
route-7k   -3.7       +4.0       +4.0       input port margin 6 ps
route-7l   +1.3       +3.1       +3.1       constraints read after each extraction
=========  =========  =========  =========  ==========================================

2. Causes and fixes
===================

* **Grid.** Under the 288 nm M6 straps, pdngen makes the V6 cuts bars 288 nm
  long. The stack from M6 to M9 put them 34 nm apart, against the deck's
  45 nm, and a wider cut pitch given to the whole stack did not reach them.
  The same stack left a bare M7 pad 1.6 um wide at every crossing, over M7's
  640 nm limit. M7 straps 0.544 um wide now lie under the M9 straps, and
  each layer pair has its own connection, with the V6 cuts as 32 nm squares
  46 nm and 48 nm apart. Sign-off run signoff-2a on route-7d found neither
  rule in 336 windows.
* **Regions.** The link registers' boxes along the north edge and the
  ring-stop registers' boxes along the west edge shared a corner. A register
  in the shared part failed the placement check of the database that
  sign-off reads back from DEF. A box now stops where a box of another edge
  begins, and the placement group passes.
* **Reference of the port budgets.** The SDC chooses the register nearest
  the mean clock arrival when it is read, and the flow read it before the
  extraction, so its port budgets started from another register than
  sign-off's. With the constraints read after the extraction, the flow read
  +5.6 ps of hold at FF on route-7d, where sign-off read +2.0 ps. The ECO
  reads them again after each of its extractions, since the final stage
  otherwise chose another register and read -3.7 ps where the ECO had read
  +1.5 ps (route-7k).
* **Input registers.** The link registers at the north edge are clocked
  about 15 ps after the mean at FF and 12 to 19 ps before it at SS, so the
  data delay that hold needs at FF costs more than twice as much at SS. The
  ECO's hold repair holds the input ports to a 6 ps margin, keeps that margin
  when it takes out surplus hold buffers, and gives an input register left
  under it the smallest delay cell that its setup slack pays for. A 10 ps
  margin left the link inputs about 20 ps of hold and -4.6 ps of setup
  (route-7j), because a hold buffer adds about 13 ps at FF.
* **Delay cells as setup buffers.** The clock tree and global route stages
  let setup repair use the delay cells that hold repair needs, and 1,021 of
  them stood on setup paths at about 65 ps each. Barred from setup repair,
  the global route stage read -98.6 ps where it had read -302.0 ps.

Two trials were dropped: upsizing every cell within the setup margin
(4,697 cells in the first round, -16.0 ps) and every repeater over a 150 ps
slew (6,709 cells, -19.0 ps). Both moved enough wires to slow other paths.
Delaying early leaves that capture failing paths found no leaf whose
registers had the setup and hold slack to pay for it, and was taken out.

3. Final run route-7l
=====================

Lines from the final stage's reports:

.. code-block:: text

   worst slack max 1.3         (func, SS)
   tns max 0.0
   worst slack min 3.1         (func, FF)
   worst slack min 3.1         (shift, FF)
   Design area 92919 um^2 58% utilization.
   route: 0 router DRC markers

The design has 103,731 cells without fill and taps, 7,235 of them hold
buffers, and 94,775 placed. Global routing ended 8,991 tracks over the
adjusted capacity on 8,258 gcell edges, with free tracks on every edge, and
detailed routing left no marker.

4. Not checked here
===================

The sign-off command's figures of route-7l are those of the sign-off record.
The trials were not run through sign-off, except route-7d (signoff-2a, the
groups slack, placement and drc only).
