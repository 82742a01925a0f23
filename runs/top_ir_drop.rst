Static drop of the top with the partitions loaded
=================================================

Once the partition had a whole sign-off run of its own, the top's drop check
loaded each copy with that run's 100.2 mW, and the top missed its share of
the drop:

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.5703 % (at most 1.5), 18 mV at u_part2 (525.744, 242.817)
            fail drop/VSS: 2.6777 % (at most 1.5), 18.7 mV at u_part2 (525.744, 242.433)

The check feeds a partition's current into the middle of each of its M6
supply pins, about 3.9 mA a pin. From there the current runs along the
0.288 um pin, 1.32 ohm a micron, to the nearest M7 strap of its net. With
M7 pairs every 10.8 um these stood 2.4 to 8.4 um from the middle, and the
phase of the straps differed by column, so the drop grew from 13.6 mV in the
west column to 18.7 mV in the east.

The M7 pairs now repeat every 5.4 um, with an offset that puts a pair within
about 2 um of each column's middle. M7 straps take 20% of that layer, against
the 0.7% that the top's signals use on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - M7 every 10.8 um
     - M7 every 5.4 um
   * - Drop on VDD
     - 2.57% (18.0 mV)
     - 1.12% (7.9 mV)
   * - Drop on VSS
     - 2.68% (18.7 mV)
     - 0.93% (6.5 mV)

The second column comes from the check's own script rerun by hand on the new
layout with the workload's power of the run before; the next whole run
confirms it. The partition's own drop, 0.56% from its M6 pins, adds to these
within the 3% of the specification.
