Thrymr-MXD
==========

Thrymr-MXD is the dispatch and tile-register front end of a cluster's matrix
engine, one flat ASAP7 block at 933 MHz. It takes matrix instructions from the
cluster's store path, issues them in order against a tile scoreboard, moves
tiles between the L2 and a 32 KB tile file, and streams operand rows to the
compute array.

* `Design <plan.html>`_ (``plan.rst``) is the specification's design part: the
  pipeline, units, memories, clocking and resets, scan, floorplan, power grid,
  and the derivation of the main sizes and margins.
* `Interface <interface.html>`_ (``interface.rst``) is what is seen at the ports
  and registers, with every interface rule and its outcome. Testbenches are
  written from it.
* `Design review <design_review.html>`_ (``design_review.rst``) lists the faults
  found in the plan, their fixes and the runs that cover them.
* `Integration <integration.html>`_ (``integration.rst``) guides the chip integrator.
