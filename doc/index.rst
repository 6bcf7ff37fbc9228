.. ===========================================================================
.. index.rst : contents of the block's documents
.. ===========================================================================

====================
Soria-ISEQ documents
====================

Soria-ISEQ is the compressed instruction-stream sequencer of an emulation
processor chip, implemented in ASAP7 at 1.125 GHz. It is described in the
following documents.

`Soria-ISEQ interface specification <interface.rst>`_
   Ports, registers, stream format and behaviour at the pins, fully enough to
   verify from.

`Soria-ISEQ design specification <specification.rst>`_
   The plan, with the slice pipeline, top-level units, clocks and modes,
   floorplan, power grid, timing budgets, scan and sign-off.

`Soria-ISEQ design review <design_review.rst>`_
   The failing cases found in review of the plan, their fixes and the runs
   that cover them.

`Soria-ISEQ integration notes <integration.rst>`_
   Outline, pins, supplies, clocks, modes, resets and hand-off views for chip
   integration.

`Soria-ISEQ release 1.0 <release.rst>`_
   The release's commit, status, views and open items.
