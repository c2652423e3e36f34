.. ============================================================================
.. views-1.rst  Hand-off views of route-2 and their own check
.. ============================================================================

====================================================
Run views-1: hand-off views and their check, route-2
====================================================

1 What was run
==============

``make views check_views THREADS=2`` and ``make check_views_broken`` on a copy
of run route-2's build folder, with ``flow/views.tcl`` of d75080e and the
check of 001ec64. The copy's hashes of the routed repair, finish and GDS stages
no longer matched: route-2 had run the repair stage with ``ECO_REPAIR`` empty
on the command line, ``finish.tcl`` no longer writes the netlist and abstract,
and the GDS hash holds the platform path, which moved with the copy. Their
``.done`` files were touched and make was given ``-o`` for ``finish.done``
and ``gds.done``, so no earlier stage ran and the GDS is route-2's own.

The first try stopped in the netlist session, which read the tie constant
with ``get_property ... function`` (``liberty_port objects do not have a
function property``). The script now asks the Liberty port itself. The
comparison step of the check was run again on the same port timing after its
summary lines changed, and gave the same figures.

2 Results
=========

``make views`` took 11 min 41 s: 2 min 16 s to 2 min 30 s for each corner's
extraction and model, about 2 minutes for each mode's constraints, 8 s for
the netlists and 13 s for the abstract. ``make check_views`` took 10 min 54 s,
3 to 4 minutes for each corner. The check passed 29 items and failed none.
The following table gives the largest difference between model and layout.

======== ============ ============ ============ ===========================
Corner   Setup (364)  Hold (362)   Clock tree   Clock to output (350)
                                   paths (8)
======== ============ ============ ============ ===========================
slow     below 0.1 ps below 0.1 ps below 0.1 ps +64.0 ps
typical  below 0.1 ps below 0.1 ps below 0.1 ps +39.8 ps
fast     below 0.1 ps below 0.1 ps below 0.1 ps +24.8 ps
======== ============ ============ ============ ===========================

The clock to output tables matched only once the check read them at the
SDC's 20 fF plus the capacitance that the model gives each output pin. At
20 fF alone the ``est_`` outputs, whose pins carry up to 96.7 fF of the
block's own wire, came out up to 185 ps early at slow.

``make check_views_broken`` failed the check on 352 items as it must: the 350
clock to output arcs of a fast model written with the slow corner loaded too
(up to +6.48 ns), that model's conditions (1.08 V, 125 C) and ``fft_valid``
moved 5.04 um in the abstract. The setup, hold and clock tree arcs of that
model matched the fast layout.

``make scan-shift`` on the new ``ulfe.v``, in which the 2,530 tie cells are
constant assignments, traced the eight chains (8,039 flip-flops) and shifted
every bit through them with no mismatch (``SCAN PASS`` after 380 s).

The following lines come from the check's report.

::

    check_views: figure slow clk_core insertion 4.511 to 8.867 ns, mean 5.396 ns
    check_views: figure slow clock_to_output 6.000 ns (fft_valid) to 10.337 ns (pkt_out_data[17])
    check_views: ok   372 pins match in name, direction, edge, layer and position: 212 east Metal3, 92 north Metal2, 66 west Metal3
    check_views: ok   ulfe.v holds 80827 logic instances, without 171207 filler, decap and diodes, and 2530 tie cells as constants
    check_views: 29 passed, 0 failed

3 Open
======

The SPEF of the views comes from the kit's ``ihp-sg13g2.max``, ``.nom`` and
``.min`` OpenRCX rules and holds 2,947.5 pF of net capacitance at slow, of
which 2,414.7 pF is coupling. The sign-off's extraction of the same database
(``IHP_rcx_patterns.rules``, run signoff-2) holds 933.0 pF, with nearly the
same ground capacitance (530.9 pF) and 402.0 pF of coupling. The mean
``clk_core`` arrival at slow is 5.396 ns in the views against 3.961 ns in
signoff-2. Which rule set is right was not examined. The chip was not timed
through the models, and the four-state run was not repeated on the new
``ulfe.v``. OpenSTA (``sta``) linked both netlists with the typical SPEF:
``ulfe_physical.v`` left 347 drivers unannotated, 345 of them clock-load
cells, with 509,135 warnings for supply pins that the cell Liberty lacks, and
``ulfe.v`` left 92 drivers partly annotated with 3,572 warnings for antenna
diode pins named in the SPEF.
