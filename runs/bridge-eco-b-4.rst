bridge-eco-b-4
==============

Revision B (change b) on ``bridge-route-22``, by ``make eco-b`` with
THREADS=4: the finder and the stage unchanged since ``bridge-eco-b-3``.
The finder found every function on the new netlist::

    ok_single[VC_REQ] (not) enters _41797_ (OR3x1) at B, moving B to req_single
    ok_line[VC_REQ] (not) enters _41813_ (AO21x2) at A2, moving A2 to req_line
    ok_single[VC_SNP] (not) enters _41522_ (AO331x1) at A1=_23133_ A2=_23112_ A3=_23114_,
      moving A1 to snp_empty_low
    snoop line select _23132_ (positive), beside the line term at _41523_/A2

The change takes 20 spare gates and touches 41 nets; the router reports no
violation. Two results fail:

* Setup at SS is -2.5 ps (flow report and the flat timing check with
  ``CHECK_REVISION=B``), on the line select's path from the mesh snoop
  queue's read pointer through ``_41516_`` (AO33), the spare
  ``spare_99_nor2xp33_1`` (49.2 ps, 78 ps output slew on 7 um of wire to
  its load) and ``_41522_/A1`` to ``u_xbar.snoops_open[0][3]``. The NOR2
  is the free spare of its kind nearest to that load; the next ones stand
  as far away. On ``bridge-route-21`` the same path had +63.6 ps through
  the moved pin. The other two moved pins have +48.1 and +34.9 ps.
* ``make equiv-b`` ends NOT-EQUIVALENT (exit 1), twice (THREADS=3 and 6):
  the checker reports a difference at the egress bank's ``ce_in`` after
  358 and after 1530 frames with an incomplete witness, leaves 1,220
  registers without a partner and three bits of the egress's shared-pool
  counter undecided for want of budget. Revision A's routed netlist is
  proved equal to its RTL on the same build (exit 0). The sign-off
  command's own equivalence check on the same netlist (make-signoff-6)
  finds the next states of ``u_egress.u_credits.held[3][2:0]``, the
  egress's shared-pool count, different from the synthesis of revision B's
  RTL: the same three bits. In the cone of those registers the nets that
  the change replaced are read only by the three cells whose pins it
  moves; another copy of a replaced term elsewhere in the cone was not
  looked for, and no gate-level simulation of revision B was run. The
  cause is not found.

Hold is +8.9 ps at FF. Scan shift (20 chains), the four-state reset, the
cell comparison (no cell added, moved or resized) and the GDS comparison (0
of 22 base layers differ), run one by one since ``make check-eco-b`` stops
at the final report's setup item, pass, and so do the bad cases of every
check.
