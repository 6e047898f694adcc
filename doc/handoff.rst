Hand-off views
==============

Each stepping of Thrymr-MXD is handed to integration as one folder of views,
built from that stepping's routed layout. ``make handoff HANDOFF_LEVEL=a0``
builds the A0 set in ``build/handoff/a0`` from ``build/flow``, and
``HANDOFF_LEVEL=b0`` builds the B0 set in ``build/handoff/b0`` from
``build/b0``. The target reads only the final files of the layout
(``final.def``, ``final.gds``, ``final.v``, ``final.spef`` and
``9_final.odb``) and never builds them. If one is missing it stops, so you
must run the layout, and ``make gds`` for the GDS, first. The layout sessions
run at four threads (``HANDOFF_THREADS``), and a whole set takes about half a
minute.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``thrymr_mxd.gds``
     - the layout merged with the cells' layouts, a copy of ``final.gds``
   * - ``thrymr_mxd.lef``
     - abstract: outline, pins on their edges and layers, obstructions
   * - ``thrymr_mxd_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
   * - ``thrymr_mxd.v``
     - final netlist, fillers and taps left out
   * - ``thrymr_mxd.spef``
     - parasitics of the routed layout
   * - ``thrymr_mxd_func.sdc``, ``thrymr_mxd_shift.sdc``
     - the modes' constraints (``thrymr_mxd_b0_func.sdc`` and
       ``thrymr_mxd_b0_shift.sdc`` in B0)
   * - ``thrymr_mxd_func_model.sdc``
     - the constraints that the timing models were written with
   * - ``MANIFEST``
     - size and SHA-256 of each file, the commit, whether the tree was
       clean, and notes

The mode constraints are written flat by the timer on the final layout, with
propagated clocks and the parasitics read first. Every port budget then names
the register clock pin that it counts from, and every list of registers is
spelled out, so the files need neither the project's constraint files nor the
sign-off helper that those source. On the A0 layout of commit 7942858 the flat
and the source constraints gave the same worst setup and hold slack at SS, to
the last digit, in both modes.

Each timing model is written in a session of its own, which reads the kit's
cell Liberty of that corner alone. The SRAMs have a typical view only, which
serves every corner and which the constraints derate by 10% either way, so
SRAM arcs in every model are estimates. The models cover the functional mode.

The kit has one set of RC rules, so one extraction serves all three corners
and the set holds one SPEF. Use it for SS, TT and FF alike.

Model constraints
-----------------

The models are written from the functional mode without the driving cells
of ``clk`` and ``hclk``. A timing-model writer can count a clock port's
driving cell into every arc of the model, and the top level times its own
clock driver, so it would be counted twice. With the present layout tool the
A0 SS model came out byte for byte the same with and without these driving
cells, and with a 60 ps transition added at the clock ports, because the
writer tabulates the clock arcs over the clock's input transition. The driving cells
are left out all the same, so that another writer gives the same models. The
data inputs keep theirs.

``make views`` writes the flow's own SS and FF models into
``build/flow/views`` from ``constraints/thrymr_mxd_func.sdc`` as it stands,
driving cells included. It is unchanged by the hand-off.

Checks
------

Before it writes the manifest, the target checks that every file is present
and not empty, that the GDS starts with a GDS header and the netlist and SPEF
name the design, that every signal pin of the abstract touches an edge of
the outline and that it has obstructions, that each model is the library of
its corner at the kit's voltage and temperature for that corner, and that no
driving cell is left on a clock port of the model constraints. A failed check
stops the target with ``handoff: FAIL`` and writes no manifest.

The A0 set was built from the layout of the second whole A0 sign-off run
(commit 7942858), and the B0 modes were run on that same layout to try the
B0 names. No B0 layout existed yet, so no B0 set has been built.
