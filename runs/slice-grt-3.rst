slice-grt-3
===========

With the port budgets counted behind the tree, the repair on the global
routes ended at +39.1 ps, but the incremental route after it still had
overflow and moved nets around the hot spots::

  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 443.
  Rerouting them with the nets around the congestion, in up to 50 passes.

The detours made the final estimate miss by 115.4 ps (TNS -248.5 ps). The
worst path runs from ``u_engine.first_kind[0]`` to
``u_engine.upper_beat[155]``, the select of the beat multiplexers, which
fans out across both data channels.

The global route stage now repairs twice, each time on the routes that the
last incremental route left.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair rounds
     - WNS at SS after global route (ps)
     - TNS (ps)
   * - ``slice-grt-3``
     - 1
     - -115.4
     - -248.5
   * - ``slice-route-1``
     - 2
     - +27.4
     - 0
