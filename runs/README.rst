.. ============================================================================
.. README.rst  Run table of the block ulfe
.. ============================================================================

===================
Spinebill-ULFE runs
===================

1 Run table
===========

Each row is one run that decided something. Slack is at the slow corner in
mode ``func`` with 5% derates and setup uncertainty, with ideal clocks up to
placement and propagated clocks from the clock tree on. The route-1 slack is
read with global-route parasitics before detailed routing; DRC counts the
detailed router's own violations. Areas are from the flow's
reports. A dash means the stage was not reached.

=========== ========= ========== ========= ========= ========= ======== ===== ============ =====================
Run         RTL       Stage      WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Cells        Record
=========== ========= ========== ========= ========= ========= ======== ===== ============ =====================
synth-1     16:37 RTL synthesis  -         -         -         -        -     67,031       `synth-1 <synth-1.rst>`_
place-0     first [1] placement  -2.399    -576.7    -0.490    -        -     -            `place-1 <place-1.rst>`_
place-1     5e07732   placement  -0.786    -472.8    -0.375    -        -     71,164       `place-1 <place-1.rst>`_
place-2     18d65b2   placement  -0.154    -18.6     -0.440    -        -     72,797       `place-2 <place-2.rst>`_
bench-1     5e07732   RTL bench  -         -         -         -        -     -            `bench-1 <bench-1.rst>`_
function-1  18d65b2   RTL bench  -         -         -         -        -     -            `function-1 <function-1.rst>`_
cts-1       880cf25   clock tree -1.305    -605.5    +0.002    -        -     -            `cts-1 <cts-1.rst>`_
route-1     a667e7a   route      -5.392    -         -2.183    161      3,175 -            `route-1 <route-1.rst>`_
signoff-1   route-1   sign-off   -5.477    -1,420    -3.284    -        -     72,790       `signoff-1 <signoff-1.rst>`_
=========== ========= ========== ========= ========= ========= ======== ===== ============ =====================

[1] The first RTL before the review deltas, never committed as such; its
report is quoted in the place-1 record.

Cell counts include the seven macros, buffers and tie cells of the
synthesized netlist.

2 RTL freeze
============

The RTL is frozen at commit 18d65b2, the RTL of runs place-2, cts-1 and the
routed passes. From here an RTL change needs a reason from a report, a
review or a failing test, given in its commit message.

The following table gives the outline that 53% utilization at the floorplan
gives with that RTL (runs place-2 and cts-1).

=================== ====================
Figure              Value
=================== ====================
Die width           1,178.40 um
Die height          3,500.28 um
Die area            4,124,730 um2
Core                1,158.24 x 3,477.60 um
Core area           4,027,895 um2
=================== ====================
