Run 001: first synthesis and the combine buffer depth
=====================================================

The requirements plan about 50,000 placed instances and let the combine buffer
take 32 to 64 entries, the parameter that moves the size most. We synthesized
the full RTL at both depths at the slow corner with the project's synthesis
script (registers kept by name, no DFFHQx4), and took the placed count of the
64-entry netlist from the first placement.

.. list-table::
   :header-rows: 1

   * - ``COMBINE_ENTRIES``
     - synthesized cells
     - registers
     - cell area (um2, with macros)
     - placed instances
   * - 32
     - 36,146
     - 10,177
     - 10,449
     - not placed
   * - 64
     - 42,534
     - 12,738
     - 11,708
     - 48,991 cells and 2,331 taps

Placement adds about 15% to the synthesized count at 64 entries (scan swap,
repair buffers and taps), so 32 entries would place at about 44,000 instances
and 64 at about 51,000. We keep the planned 64, which is nearest to 50,000.

The synthesized counts come from the RTL after the core's
write-out queue rework; the placed count comes from the previous RTL snapshot
(45,120 synthesized cells), so the placed figure for the final RTL is in the
runs table. The synthesis slacks (-170 ps at 32, -246 ps at 64) are by
fan-out wire estimates before any repair and decide nothing here.
