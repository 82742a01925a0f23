Stacked SRAMs and the first detailed route
==========================================

The first detailed route of the partition (13.5 s on 8 threads) ended with
12 violations, all on M4 at y = 70.08 um, the edge where the two SRAMs of each
stacked pair abutted:

::

    violation type: Short
        srcs: net:_014497_ net:VSS
        bbox = (47.5680, 70.1280) - (47.5930, 70.1520) on Layer M4
    violation type: Metal Spacing
        srcs: net:_014497_ inst:g_quad\[0\].g_bank\[1\].u_bank.g_half\[0\].u_sram.u_macro
        bbox = (47.5200, 70.0800) - (47.5930, 70.1280) on Layer M4

The router had warned that three pins could be entered only through a
blockage. The SRAM's lowest read pin (``rd_out[0]``) lies 48 nm above its
edge, under the end of its VSS rail, and with the lower SRAM's obstruction
right below it no track leads to the pin without breaking spacing.

The floorplan now stands the two SRAMs of a stack ten M4 tracks (0.48 um)
apart, which keeps every pin on its track and costs the logic band above
0.48 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Abutted
     - 0.48 um apart
   * - Router violations
     - 12
     - 0
   * - WNS at SS and FF, extracted (ps)
     - +33.5
     - +29.6
   * - Cells
     - 59,758
     - 60,279

The RTL was the same in both runs; the cell count moved with the new
placement.
