slice-grt-2
===========

The first complete global route (no layer adjustment) missed setup by
20.3 ps at SS (TNS -30.8 ps). The worst path starts at the partition pin
``csr_die_id[0]`` and runs through nine hold buffers before any logic::

  160.0  160.0 v input external delay
   42.0  206.6 v hold8297/Y (BUFx4_ASAP7_75t_R)
   40.8  247.5 v hold8298/Y (BUFx4_ASAP7_75t_R)
   ...
   37.6  609.4 v hold8074/Y (BUFx2_ASAP7_75t_R)

Only the clock tree stage set ``::clock_tree_built`` before it read the
constraints. Every later stage read them without it, so the port budgets
counted from the ideal clock edge instead of the mean arrival of the built
tree (about 200 ps at SS). Each input then missed hold by the tree's
insertion delay, and hold repair filled the gap with buffers that setup
paid for.

The stage loader now sets ``::clock_tree_built`` for every stage from the
clock tree on, before it reads the constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at SS after global route (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - ``slice-grt-2``
     - -20.3
     - -30.8
     - +6.4
   * - ``slice-grt-3`` (budgets behind the tree)
     - -115.4
     - -248.5
     - +10.4

The second line comes from the next run, whose own fault is in its record.
