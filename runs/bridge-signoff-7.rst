bridge-signoff-7: the top of bridge-route-20
============================================

The sign-off command 1.6d on ``bridge-route-20`` (RTL of commit d1b21aa),
with the bench of commit f8f636f, from a copy of the checkout and build
folder without the locked limits beside it (lock not applicable), run
beside the slice's ``slice-signoff-10`` and not recorded::

    FAIL  mutants      1 of 2 items passed, 2702 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    FAIL  clocks       14 of 16 items passed, 2189 s
            fail slew/func/TT: 61.965 ps (at most 60), u_mesh_tx.part_valid[3]$_SDFF_PP0_/CLK; 24 of 17372 pins over
            fail slew/shift/TT: 61.965 ps (at most 60), u_mesh_tx.part_valid[3]$_SDFF_PP0_/CLK; 24 of 17372 pins over
    FAIL  levels       0 of 1 items passed, 0 s
            fail opc_slice: no run of its own has judged this GDS
    FAIL  record       12 of 17 items passed, 0 s
    SIGNOFF FAIL opc_bridge (not signed off): 25 passed; failed: mutants, clocks, levels, record

Power (39.07 mW) and the static drop passed with the top's new locked
limits, and the shift mode timed scan_en at both levels: the ``constrained``
and ``sdc`` checks passed. Setup +44.6 ps (SS), hold +8.6 ps (FF). The
levels check failed because the slice's run beside it was not recorded, and
the record check on the new figures.

The clock slew: the 24 registers over the limit hang on one delay buffer
(BUFx2) that the global-route stage puts in front of early port registers
of the top. The stage now gives one buffer at most 12 registers.

Survivors of the draw of 30: 6 (a bit of the ingress's held line header
inverted; the register reloads through it while held, so the bit is wrong
only in odd cycles after the header, and the header is queued two cycles
after it, with the last beat), 7 (every slice job marked as reading the
data array), 9 (the egress's read-start arbiter without its rotation), 22
(a PLRU tree's reset value), 25 (a tag macro's read enable held on), 31 (a
forward slot leaving its tag write without the grant) and 110 (a forward
slot's rows-written match held on). Directed runs for 31 and for 9 or 7
were written afterwards (make-signoff-5).
