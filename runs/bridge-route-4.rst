bridge-route-4
==============

The top rebuilt from synthesis on the current RTL (the ring node's reset
fix and the assertion enable), with two changes to the floorplan drawn from
the 502 violations that ``bridge-route-3`` left.

Causes
------

We sorted the violations of ``bridge-route-3`` by place:

.. list-table::
   :header-rows: 1

   * - Place
     - Violations
   * - Beat-queue pins, west of the column (x 209 to 218 um)
     - 203
   * - Beat-queue pins, east of the column
     - 10
   * - Mesh and adapter pins at the north and south edges
     - 69
   * - Partition pin edges (3 um strips)
     - 24
   * - Elsewhere in the spine, nearly all dead ends of the stopped round
     - 196

* Beat queues. The router's two worst places sat at the lower corner of
  each R0 queue, where its first pins meet the queue below::

    22 at ( 213.11 180.10 ) - ( 214.40 181.34 ): more nets than tracks
    16 at ( 213.11 86.80 ) - ( 213.89 87.84 ): more nets than tracks

  The queues were stacked without gaps, so the lowest pin of each queue lay
  one M4 track above the M4 obstruction of the next one, and every wire
  into the first pins had to leave on M6 over the macro edge. Global
  routing had marked the same corner (144% of what detailed routing can
  fill near (213.2, 93.5) um). The queues now stand 1.296 um apart (27 M4
  pitches, inside both halos, so no row lies between them).
* Edge pins. 68 of the violations at the die edges name ``VDD`` or ``VSS``,
  for example ``mesh_rxdat_flit[181]`` on M5 at x 173.136 um, inside the
  M5 strap pair that starts at 173.04 um. Pins are placed before the grid,
  whose M5 and M7 straps run to the die edge. Pin placement now keeps each
  strap pair and 0.15 um on either side free of pins on the north and south
  edges, which the placer reports as 3,121 slots left out.
* Partition pins against the top's tracks. We checked every pin shape of
  the four partitions on M4 and M6 against the top's tracks (M4 every
  0.048 um from 0.012 um, M6 every 0.064 um from 0.016 um). All 1,029
  signal shapes of each partition lie on a track, and the 44 off them are
  the supply straps. Pitch and layers are not the cause.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bridge-route-3``
     - ``bridge-route-4``
   * - Global route, tightest place after repair
     - 144% at (213.2, 93.5) um
     - 151% at (158.5, 114.0) um
   * - Die over detailed-route capacity
     - 7%
     - 6%
   * - Setup SS after the tree / global route / extracted (ps)
     - +2.4 / +9.4 / +32.7
     - +1.2 / -4.1 / -6.0
   * - Hold SS / FF extracted (ps)
     - +20.6 / +9.2
     - +20.0 / +9.7
   * - TNS extracted (ps)
     - 0
     - -10.4
   * - Router rounds, then violations left
     - 10, 502 (stopped)
     - 11, 198 (stopped)
   * - Utilization (floorplan check on the routed DEF)
     - 54.2%
     - 54.2% (16,596 of 30,597 um2)

Detailed routing went::

  30,016  19,942  20,026  14,598  22,215  2,773  319  305  242  170  152  151

The last full round removed a single violation, so we stopped it after
23 minutes. Of the 198 left, 14 are at the beat queues and 3 at the die
edges. 135 lie in the spine at the mouth of the left channel (x 149 to
160 um, y 108 to 125 um), mostly on M3 and M5, and most of the others are
dead ends of the round that was stopped. Global routing had already put
its worst place there (151% near (158.5, 114.0) um, as in
``bridge-route-1``). Every partition has its pins in the same order, with
the adapter outputs at the south end and the mesh outputs at the north end,
so the mesh outputs of ``u_slice0``, which run north, and the adapter
outputs of ``u_slice1``, which run south, meet on the same vertical tracks
beside the channel. The next run should keep cells out of a wider part of
the spine at that mouth. This was not tried for lack of time.

The failing setup paths after extraction run from the answer queues of the
egress collection into the first egress queue::

  -6.0  u_egress.g_collect[3].u_answer_queue.read_ptr[0] -> u_egress.g_bank[0].u_bank.u_macro

On the global routes the crossbar registers that feed two partitions led
again (``u_xbar.snp_in_addr[20]`` to ``u_slice1``, -4.1 ps).

Sign-off
--------

The sign-off run of the slack, electrical, clocks and routing groups on
this layout had not ended 23 minutes after its start, so it gave no
verdict, and none of its groups counts as passed. The routing group must
fail on the 198 router violations. Of the timing reports it had written,
the shift mode at FF held hold by +5.9 ps and the functional mode at SS
met setup by +10.3 ps and hold by +15.1 ps, with no slew or load limit
broken. The functional mode at FF was still running. The whole sign-off
was not run, because the slice's own whole run held the machine.

Not done: a route to zero violations, the utilization target, and any
sign-off verdict on the top.
