Scan flop sizing in the bank
============================

Run P4 placed the bank on the RTL of 8bb9fb3 from a clean checkout and read -80.5 ps (TNS -894 ps) at SS.
Every failing endpoint was one family in one slice, from a single start point::

    -80.5  gen_slice[1].u_slice.u_update.s2_fields[17]  ->  u_update.s4_score[21]
    -75.1  gen_slice[1].u_slice.u_update.s2_fields[17]  ->  u_update.s4_score[19]
    ...    (16 endpoints, all s4_score bits of the same slice)

The start point is bit 1 of the size weight. It drives both the score multiplier and the attribute
write data, so the placer left it between the two, and its SDFHx1 took 169 ps to drive 14.7 fF into the
first repeater. The other three slices met with the same logic. The flop had not been sized up because
the flow's cell bar kept SDF* from synthesis (so that only plain flops are mapped and then swapped), and
the same bar stood during placement repair, so the resizer could not swap SDFHx1 for SDFHx2 to SDFHx4.

Fix: the flow lifts the bar on the larger scan flops wherever it loads its constraints after the swap.
Run P5 on the same RTL then met setup.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS at FF, ideal clock (ps)
     - Cells
     - Cell area (um2)
     - Utilization of rows
   * - P4
     - -80.5
     - -894
     - 1.5
     - 46,159
     - 6,915
     - 0.660
   * - P5
     - +34.7
     - 0
     - -1.0
     - 46,109
     - 6,924
     - 0.661

The hold figure is read with ideal clocks, before any hold repair, and is left to the clock-tree stage.
