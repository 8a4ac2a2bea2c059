001: Outline from the first synthesis
=====================================

The first synthesis of the full RTL gave 20,418 cells, of them 3,638
registers, and 353,914 um2 of standard cells at the slow corner (1,247,697
um2 with the 14 macros, which cover 893,783 um2). Synthesis keeps every
register and the borders of the three sequencer copies.

Derivation
----------

The trial outline allows 20% on the synthesized area for scan, the clock
tree and repair, and sets utilization to 47%, where utilization is the
placed standard-cell area over the core less the macros and the keep-out:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, synthesized
     - 353,914 um2
   * - with 20% for scan, tree and repair
     - 424,697 um2
   * - free area at 47%
     - 903,610 um2
   * - macros
     - 893,783 um2
   * - keep-out, a sixteenth of the die
     - 124,039 um2
   * - core margins
     - 10.08 um at the sides, 11.34 um at top and bottom (whole sites and rows)
   * - die at 1.3:1
     - 1605.60 x 1236.06 um (3345 sites, 327 rows)
   * - core
     - 10.08 11.34 1595.52 1224.72
   * - free area reached
     - 905,919 um2, so the trial sits at 46.9%

Arrangement
-----------

The plan's arrangement needs about 1830 um of width: a store row (256x64
and 256x16 side by side, 1061 um) beside the 703 um of a 256x32 log macro.
At 1605 um the two do not fit side by side, so the arrangement changed and
the utilization did not. A row of 1585 um takes a 256x64 macro with either
a 256x32 macro (1527 um) or a 256x16 check and a 256x16 tag macro (1521 um),
but not both.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - lane 0 rows, above the keep-out
     - 256x64 data of each epoch at the west edge, 256x32 sample macro of
       the same epoch at the east edge; band 0 (166 um) between them
   * - lane 1 rows, above lane 0
     - 256x64 data, 256x16 check and, at the east edge, 256x16 tag macro
       of each epoch; band 1 (170 um) between them
   * - south, east of the keep-out
     - the index pair with its band (157 um), and the lane 0 check pair at
       the east edge with a band of 48 um for its registers
   * - pins
     - ``acc_*`` on the west edge within the two bands, ``fe_*`` and
       ``upset`` in the 104 um gap of the top row, ``ring_*`` in the 133 um
       gap of the south row, ``clk`` and the scan ports in band 0 on the
       east edge, 82 um below the middle

Each pair faces its band with its pins (epoch 1 mirrored, epoch 0 upright).
Rows are 20 um apart where their backs face, and macros 40 um or more apart
at their ends. The sequencer copies are fenced 40 um apart in the east part
of band 1, below the ``upset`` pins.

Open
----

The lane 0 check macros sit below lane 0's data rows, so their read and
write registers are about 300 um from the lane 0 decoders. The first
placement (run 003) shows the growth from synthesis to placement is nearer
28% than 20%, which the outline at RTL freeze has to take in.
