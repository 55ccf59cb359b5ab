Bridge documents
================

The documents of ``opc_bridge``, the owned-line proxy cache of the
die-to-die bridge, and of its slice partition ``opc_slice``.

.. toctree::
   :maxdepth: 1

   plan
   interface
   floorplan
   protocol_models
   integration
   design_review
   checks
   revision_b

* The design plan is the specification of the design, with its floorplan,
  clocking and power.
* The interface specification fixes what is seen at the ports and
  registers, and is what the testbench checks.
* The floorplan notes derive the outline, channels, pin slots and grid
  pitches in detail.
* The protocol models describe the model checks of the message protocol and
  of the slice pipeline, and what they found.
* The integration notes tell the chip team how to place, clock and connect
  the bridge, and list the hand-off views.
* The design review keeps the faults found in the plan and their fixes.
* The own checks notes describe the checks that the project runs beside
  the sign-off command, and their last results.
* The revision B notes describe the top's metal-only change b, the spare
  gates that it takes, the checks that hold it to revision A, the
  testbench's revision B mode, and why the slice's change a does not fit in
  its spare cells.
