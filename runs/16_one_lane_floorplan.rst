One-lane block: trial floorplans
================================

The one-lane block ``spd_one_lane`` cannot take the two-lane arrangement. Two SRAMs side by side take 1,569
um of a core about 1,614 um wide, and a stack of two row pairs with 250 um channels fills the whole core
height. The arrangement tried here puts the four SRAMs in one column against the east edge, as two facing
pairs: the accumulator pair above the south band and the frame pair against the north edge. The lane's
engine stands in a strip beside the column, where both channels open, and the zoom unit, input stage,
register file, sequencer and register port fill the west part. The design specification (section One-lane
block) derives the sizes. Each attempt was judged on the detailed placement (timing estimated from the
placement at 6.66 ns) and on a trial global route of it with the flow's layer derates
(``make BLOCK=spd_one_lane trial-route``), before the flow was run to the end.

Attempt A: BIST unit in the south band
--------------------------------------

Netlist of the trial synthesis at one lane, before the idle gates (26,537 cells, 4,143 flops); core
1,608.96 x 1,005.48 um; the column 20 um from the east edge of the core; the BIST unit and the record
arbiter in the south band.

::

    detail_place: worst slack max 0.385
    [INFO GRT-9010] 85 gcell edges exceed the adjusted capacity by 200 tracks; all have free tracks.

63 of the 85 edges lay in the 20 um street east of ``u_acc_cross``, vertical, between 150 and 300 um. The
nets there were the BIST bus from the south band to the accumulator channel: its data and addresses went
round the east end of the lower SRAM, because the engine strip on the west side was full.

.. image:: ../doc/images/spd_one_lane_trial_a.png
   :width: 600

Attempt B: BIST unit beside the channels
----------------------------------------

The BIST unit joins the engine strip, next to the channels' west mouths and above the bus pins, and the
east street grows to 50 um. The same netlist and core:

::

    detail_place: worst slack max 0.372
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

Run to the end by hand, this layout gave a worst setup slack of +0.600 ns after the clock tree and +0.558
ns after the global-route repair, and the detailed route ended with no violation.

Attempt C: final outline and netlist
------------------------------------

The RTL with the idle gates (26,667 cells, 4,146 flops) and the outline derived from it, 1,613.76 x
1,009.26 um, with attempt B's arrangement. The south band takes the 181.4 um that the channels and the
gap leave.

.. image:: ../doc/images/spd_one_lane_trial_b.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - placed worst setup slack (ns, estimate)
     - +0.385
     - +0.372
     - +0.536
   * - global-route edges over derated capacity
     - 85 (200 tracks)
     - 6 (7 tracks)
     - 10 (12 tracks)
   * - edges over raw capacity
     - 0
     - 0
     - 0
   * - global-route wire length (m)
     - 2.51
     - 2.43
     - 2.41

Run to the end by hand, attempt C gave +0.651 ns after the clock tree, +0.739 ns after the global-route
repair, no violation after detailed routing, and +0.510 ns after the ECO stage on the OpenROAD extraction.
A sign-off run of its timing, layout and logic groups at 6.66 ns passed 20 checks (``SIGNOFF PARTIAL``,
the bench, DRC and LVS not run): setup +0.139 ns, hold +0.075 ns, 32,244 placed cells, ``power_mw``
21.148. The flow of the block is built on this arrangement. The south band under the column holds only the
record arbiter and its buffers, so about 100,000 um2 there stays empty, which the fixed 52% rule of the
outline allows.
