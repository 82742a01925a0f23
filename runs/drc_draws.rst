DRC beyond the sampled windows
==============================

The sign-off DRC runs the kit's deck on a fifth of a level's 10 um windows,
drawn by seed. One sampled top run once found a partition fault that the
partition's own sample had missed (part_sram_strap_clearance.rst), so a
PASS at one seed does not show every window clean. We ran further draws on
the final GDS of both base levels, each with ``--only drc --seed N`` and its
own output folder (``make drc-draws``), and counted what all draws together
have checked of the partition (``make drc-coverage``,
``scripts/drc_coverage.py``).

Since release 1.1 the script also counts the top's own area: the die less
the six partition outlines (channels, strips and edges, 38,225 um2 in 610
windows), with a bar of 95% of its own. Draws of another GDS than the
present one are not counted.

Release 1.2 layouts
-------------------

No draw has yet run on the final GDS of a whole clean run of release 1.2.
The sign-off runs of signoff-clean-8 and -9 checked their seed 0 clean at
both levels (``drc`` PASS, 0 violations; the partition now has 300 windows,
60 a draw, and the top 2,145, 429 a draw). Two further draws ran on the
working build's GDS at commit c0b2981, whose DEFs are byte-identical to
signoff-clean-9's but whose GDS differ in their dates, so ``make
drc-coverage`` does not count them:

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Result
   * - ``tmux_part``
     - 1
     - ``drc`` PASS, 60 windows, 28,872 markers in the 12 rules that stock blocks break too
   * - ``tmux_top``
     - 1
     - ``drc`` PASS, 429 windows, 232,098 markers in the 16 rules that stock blocks break too

The draws toward 95% of the partition and of the top's own area are still
to run on the clean run's GDS.

Release 1.1 layouts
-------------------

The draws ran on the final GDS of signoff-clean-6 in its clone, beside the
clean run and its release runs, on four or three cores each. Seed 0 is
each level's whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Windows checked each
     - Over partition copies
     - Violations
     - Stock markers
   * - ``tmux_part``
     - 0 to 6
     - 64 of 320
     -
     - 0
     - 27,597 to 29,428
   * - ``tmux_top``
     - 0 to 16
     - 436 of 2,178
     - 328 to 340
     - 0
     - 217,230 to 224,960

Every draw passed with no marker outside the rules that stock blocks break
too. ``make drc-coverage`` over all of them::

    top windows checked over all top draws: 1956 of 2178
    partition area checked 100.0% (minimum 95%), windows checked whole 320 of 320 (100.0%)
    top own area checked 96.2% of 38225 um2 (minimum 95%), own windows checked 562 of 610

Both shares pass. The top's own share grew slowly, because each draw takes
windows at random and the later draws mostly fell on windows already
checked:

.. list-table::
   :header-rows: 1

   * - Top seeds
     - Partition area
     - Top's own area
     - Own windows never checked
   * - 0 to 5
     - 99.4%
     - 83.8%
     -
   * - 0 to 6
     - 99.7%
     - 85.9%
     - 124
   * - 0 to 9
     - 99.9%
     - 90.4%
     - 94
   * - 0 to 13
     - 100.0%
     - 94.3%
     - 60
   * - 0 to 13 and 15
     - 100.0%
     - 94.7%
     - 55
   * - 0 to 16
     - 100.0%
     - 96.2%
     - 48

The 48 windows never checked lie mostly along the east edge (x = 614 and
623 um), with a few in the west strip, the column channels and the centre
channel (``build/drc/coverage.log`` lists them). A seventeenth draw (seed
17) was started as a reserve and stopped once the share passed without it;
it counts for nothing. A top draw took 57 to 73 minutes on four cores, with
up to four draws side by side, and 90 to 91 on three; a partition draw took
9 to 13 minutes.

With only the seed-0 draws the script fails, as it must: the partition's
own draw gives 20.0% of the partition, and the top's gives 46.9% of its own
area (and 57.3% of the partition). ``make drc-coverage`` runs both cases
first.

Release 1.0 layouts
-------------------

The draws ran on the layouts of part-signoff-4 and top-signoff-5. A clean
rebuild from commit 9b046ca gave the same partition and top DEF byte for
byte, and GDS files that differ only in the date fields of their structures.

Draws
~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows checked
     - Over partition copies
     - Violations
     - Stock markers
   * - ``tmux_part``
     - 0 (part-signoff-4)
     - 64 of 320
     -
     - 0
     - 28,944
   * - ``tmux_part``
     - 1 to 10
     - 64 of 320 each
     -
     - 0
     - 27,057 to 29,856
   * - ``tmux_top``
     - 0 (top-signoff-5)
     - 436 of 2,178
     - 338
     - 0
     - 221,361
   * - ``tmux_top``
     - 1
     - 436 of 2,178
     - 343
     - 0
     - 226,977
   * - ``tmux_top``
     - 2
     - 436 of 2,178
     - 344
     - 0
     - 222,974

Every draw passed with no marker outside the rules that stock blocks break
too. The three top draws together checked 898 of the top's 2,178 windows.

Coverage of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

The script finds each window's place from the shapes in the file that the
deck ran on, maps the top's windows into every partition copy (R0 in the
north row, MX in the south), and marks what was checked on a 0.25 um raster
of the partition. The top's windows do not line up with the partition's, so
the share is taken by area, and the partition windows checked whole are
counted beside it.

::

    top windows checked over all top draws: 898 of 2178
    partition area checked 96.9% (minimum 95%), windows checked whole 277 of 320 (86.6%)

.. list-table::
   :header-rows: 1

   * - Draws counted
     - Area checked
     - Windows checked whole
   * - partition seed 0
     - 20.0%
     - 64 (20.0%)
   * - partition seed 0, top seed 0
     - 66.0%
     - 81 (25.3%)
   * - partition seeds 0 to 2, top seeds 0 and 1
     - 88.7%
     - 193 (60.3%)
   * - partition seeds 0 to 4, top seeds 0 to 2
     - 95.3%
     - 257 (80.3%)
   * - partition seeds 0 to 10, top seeds 0 to 2
     - 96.9%
     - 277 (86.6%)

With only the partition's own seed-0 draw the script fails, as it must
(``FAIL partition area checked 20.0% below 95%``), and ``make drc-coverage``
runs that case first.

What is not covered
~~~~~~~~~~~~~~~~~~~

About 3% of the partition's area and 43 of its windows were never checked
whole, and each of those was checked over 23% to 99% of its area. The draws
favour windows with more wires, and 37 of the 43 overlap the SRAMs' columns
(x 1 to 19, 47 to 83, 112 to 148 and 177 to 194 um, y 28 to 113 um), where the
partition routes little. ``build/drc/coverage.log`` lists them. Most of the top's
area outside the partitions (channels and strips) was checked in no more than
the three top draws, 898 of 2,178 windows. The draws take about 11 minutes
for the partition and 30 for the top on 6 to 8 cores.
