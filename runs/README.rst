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

=========== ========= ========== ========= ========= ========= ======== ====== ============ =====================
Run         RTL       Stage      WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Cells        Record
=========== ========= ========== ========= ========= ========= ======== ====== ============ =====================
synth-1     16:37 RTL synthesis  -         -         -         -        -      67,031       `synth-1 <synth-1.rst>`_
place-0     first [1] placement  -2.399    -576.7    -0.490    -        -      -            `place-1 <place-1.rst>`_
place-1     5e07732   placement  -0.786    -472.8    -0.375    -        -      71,164       `place-1 <place-1.rst>`_
place-2     18d65b2   placement  -0.154    -18.6     -0.440    -        -      72,797       `place-2 <place-2.rst>`_
bench-1     5e07732   RTL bench  -         -         -         -        -      -            `bench-1 <bench-1.rst>`_
function-1  18d65b2   RTL bench  -         -         -         -        -      -            `function-1 <function-1.rst>`_
cts-1       880cf25   clock tree -1.305    -605.5    +0.002    -        -      -            `cts-1 <cts-1.rst>`_
route-1     0f31277   route      -5.392    -         -2.183    161      3,175  -            `route-1 <route-1.rst>`_
signoff-1   route-1   sign-off   -5.477    -1,420    -3.284    -        -      72,790       `signoff-1 <signoff-1.rst>`_
synth-2     e3fb466   synthesis  -         -         -         -        -      62,832 [2]   `synth-2 <synth-2.rst>`_
place-3     e3fb466   placement  -0.387    -57.6     -0.484    -        -      -            `place-3 <place-3.rst>`_
cts-2       e3fb466   clock tree -0.963    -116.8    +0.022    -        -      -            `cts-2 <cts-2.rst>`_
function-2  e3fb466   RTL bench  -         -         -         -        -      -            `function-2 <function-2.rst>`_
function-3  9219c86   RTL bench  -         -         -         -        -      -            `function-2 <function-2.rst>`_
route-2     e3fb466   route      -1.663    -977.2    -0.553    132      84     -            `route-2 <route-2.rst>`_
signoff-2   route-2   sign-off   -2.167    -645.9    -1.012    -        -      62,832       `signoff-2 <signoff-2.rst>`_
views-1     route-2   views      -         -         -         -        -      -            `views-1 <views-1.rst>`_
signoff-3   route-2   sign-off   -2.167    -645.9    -1.012    -        9 [3]   62,825       `signoff-3 <signoff-3.rst>`_
cts-3       e3fb466   clock tree -2.133    -         -0.329    -        -      -            `cts-3 <cts-3.rst>`_
route-3     e3fb466   global rt. -1.797    -         -0.691    12       -      -            `route-3 <route-3.rst>`_
function-4  9035865   RTL bench  -         -         -         -        -      -            `function-4 <function-4.rst>`_
place-4     9035865   placement  -0.087    -0.6      -0.475    -        -      63,905       `route-4 <route-4.rst>`_
cts-4       9035865   clock tree -0.272    -13.6     +0.024    -        -      -            `route-4 <route-4.rst>`_
route-4     9035865   global rt. -1.649    -424.5    -0.478    249      -      -            `route-4 <route-4.rst>`_
function-5  a5949e0   RTL bench  -         -         -         -        -      -            `function-5 <function-5.rst>`_
retime-2    9035865   placement  -         -         -         -        -      67,767 [4]   `retime-2 <retime-2.rst>`_
place-5     9035865   placement  -0.102    -0.6      -0.428    -        -      63,905       `route-5 <route-5.rst>`_
cts-5       9035865   clock tree -0.382    -6.3      +0.002    -        -      -            `route-5 <route-5.rst>`_
grt-5       9035865   global rt. -1.474    -327.2    -0.151    0        -      -            `route-5 <route-5.rst>`_
route-5     9035865   route      -         -         -         0        140    -            `route-5 <route-5.rst>`_
grt-6       9035865   global rt. -1.400    -644.4    -0.032    0        -      -            `route-6 <route-6.rst>`_
signoff-4   route-5   sign-off   -1.603    -253.2    -0.091    -        18 [3] 63,898        `signoff-4 <signoff-4.rst>`_
signoff-5   route-5 r sign-off   -1.887    -54.8     met       -        -      -            `signoff-5 <signoff-5.rst>`_
grt-7a      9035865   global rt. -0.207    -14.5 [5] -         0        -      -            `route-7 <route-7.rst>`_
grt-7b      9035865   global rt. -0.248    -13.1     -0.032    0        -      -            `route-7 <route-7.rst>`_
cts-7       9035865   clock tree -0.384    -18.2     +0.034    -        -      -            `route-7 <route-7.rst>`_
route-8a    9035865   route      -         -         -         0        2,796  -            `route-8 <route-8.rst>`_
grt-8b      9035865   global rt. -3.686    - [6]     -0.267    0        -      -            `route-8 <route-8.rst>`_
grt-8c      9035865   global rt. -3.204    - [6]     -0.849    0        -      -            `route-8 <route-8.rst>`_
route-9     9035865   route [7]  -         -         -         0        513    -            `route-9 <route-9.rst>`_
eco-7       route-5   routed rep -0.379    -10.6     +0.042    -        16     -            `route-7 <route-7.rst>`_
eco-7b      route-5   routed rep -0.387    -5.9      +0.041    -        3      -            `route-7 <route-7.rst>`_
signoff-6   eco-7b    sign-off   -0.387    -8.56     met       -        0      -            `signoff-6 <signoff-6.rst>`_
signoff-7   eco-7b    sign-off   -0.387    -8.56     +0.025    -        0      63,898       `signoff-7 <signoff-7.rst>`_
grt-11a     9035865   global rt. -0.795    -180.6    -0.306    0        -      -            `route-11 <route-11.rst>`_
route-11a   9035865   route [8]  -         -         -         0        421    -            `route-11 <route-11.rst>`_
grt-rel2    9035865   global rt. -0.272    -4.4      -0.297    0        -      -            `route-12 <route-12.rst>`_
grt-12a     9035865   global rt. -1.909    - [6]     -0.424    42       -      -            `route-12 <route-12.rst>`_
grt-12b     9035865   global rt. -2.098    - [6]     -0.065    0        -      -            `route-12 <route-12.rst>`_
grt-rel3    9035865   global rt. -0.143    -2.9      -0.065    0        -      -            `release-1 <release-1.rst>`_
route-rel3  9035865   route      -         -         -         0        0      -            `release-1 <release-1.rst>`_
eco-rel3    9035865   routed rep -0.173    -0.9      +0.048    -        0      -            `release-1 <release-1.rst>`_
release-1   864b909   sign-off   -0.195    -1.00     +0.038    -        0      63,898       `release-1 <release-1.rst>`_
bench-2     9035865   RTL bench  -         -         -         -        -      -            `bench-2 <bench-2.rst>`_
bench-3     facc9d2   RTL bench  -         -         -         -        -      62,996       `bench-3 <bench-3.rst>`_
bench-4     facc9d2   RTL bench  -         -         -         -        -      -            `bench-4 <bench-4.rst>`_
place-ci    facc9d2   placement  -0.069    -0.4      -0.461    -        -      -            `bench-3 <bench-3.rst>`_
cts-8a      facc9d2   clock tree -0.702    -50.9     +0.026    -        -      -            `cts-8 <cts-8.rst>`_
cts-8b      facc9d2   clock tree -0.702    -41.8     +0.026    -        -      -            `cts-8 <cts-8.rst>`_
cts-8c      facc9d2   clock tree -0.586    -42.6     +0.036    -        -      -            `cts-8 <cts-8.rst>`_
place-8     facc9d2   placement  -0.069    -0.4      -0.461    -        -      -            `cts-8 <cts-8.rst>`_
grt-rel5    facc9d2   global rt. -0.136    -2.7      -0.140    0        -      -            `release-2 <release-2.rst>`_
route-rel5  facc9d2   route      -         -         -         0        25     -            `release-2 <release-2.rst>`_
eco-rel5    facc9d2   routed rep -0.144    -1.4      +0.018    -        20     -            `release-2 <release-2.rst>`_
release-2   6a01e6c   sign-off   -0.144    -1.43     +0.018    -        0 [9]  62,897       `release-2 <release-2.rst>`_
place-13    facc9d2   placement  -0.582    -4.3      -0.449    -        -      -            `route-13 <route-13.rst>`_
cts-13      facc9d2   clock tree -0.636    -13.7     +0.032    -        -      -            `route-13 <route-13.rst>`_
cts-9       facc9d2   clock tree -0.617    -10.7     +0.039    -        -      -            `release-2 <release-2.rst>`_
place-ci5   facc9d2   placement  -0.100    -0.7      -0.462    -        -      -            `release-3 <release-3.rst>`_
grt-rel6    facc9d2   global rt. -0.171    -2.1      -0.014    0        -      -            `release-3 <release-3.rst>`_
route-rel6  facc9d2   route      -         -         -         0        21     -            `release-3 <release-3.rst>`_
eco-rel6    facc9d2   routed rep -0.385    -2.0      +0.050    -        21     -            `release-3 <release-3.rst>`_
place-rel7  facc9d2   placement  -0.078    -0.3      -0.512    -        -      -            `release-4 <release-4.rst>`_
cts-rel7    facc9d2   tree, stop -2.069    -         -0.358    -        -      -            `release-4 <release-4.rst>`_
place-rel8  facc9d2   placement  -0.100    -0.7      -0.594    -        -      -            `release-5 <release-5.rst>`_
cts-rel8    facc9d2   tree, stop -0.295    -16.3     -         -        -      -            `release-5 <release-5.rst>`_
cts-10      facc9d2   clock tree -0.384    -19.8     -         -        -      -            `release-6 <release-6.rst>`_
place-t11   facc9d2   placement  -0.386    -2.3      -0.514    -        -      -            `release-6 <release-6.rst>`_
place-rel9  facc9d2   placement  -0.646    -1.9      -0.380    -        -      -            `release-6 <release-6.rst>`_
cts-rel9    facc9d2   clock tree -0.810    -7.7      +0.035    -        -      -            `release-6 <release-6.rst>`_
grt-rel9    facc9d2   global rt. -1.365    -141.4    -0.111    24       -      -            `release-6 <release-6.rst>`_
place-rel10 facc9d2   placement  -0.054    -0.4      -0.513    -        -      -            `release-7 <release-7.rst>`_
cts-rel10   facc9d2   clock tree -0.180    -2.5      +0.028    -        -      -            `release-7 <release-7.rst>`_
grt-rel10   facc9d2   global rt. -0.231    -5.6      -0.052    0        -      -            `release-7 <release-7.rst>`_
route-rel10 facc9d2   route      -         -         -         0        0      -            `release-7 <release-7.rst>`_
eco-rel10   facc9d2   routed rep -0.164    -4.2      +0.051    -        0      -            `release-7 <release-7.rst>`_
release-7   a17d8eb   sign-off   -0.148    -3.30     +0.048    -        58[10] 62,989       `release-7 <release-7.rst>`_
eco-t14     facc9d2   routed rep -0.198    -6.2      -         -        -      -            `release-7 <release-7.rst>`_
cts-t11     facc9d2   clock tree -0.195    -3.1      +0.042    -        -      -            `release-7 <release-7.rst>`_
grt-t11     facc9d2   global rt. -0.355    -15.8     -0.029    47       -      -            `release-7 <release-7.rst>`_
place-rel11 d1e63bd   placement  -0.117    -0.6      -0.478    -        -      -            `release-8 <release-8.rst>`_
cts-rel11   d1e63bd   clock tree -0.195    -3.1      +0.042    -        -      -            `release-8 <release-8.rst>`_
grt-rel11   d1e63bd   grt, stop  -4.784[6] -         -0.029    47       -      -            `release-8 <release-8.rst>`_
place-t15   2745105   placement  -0.112    -0.9      -0.577    -        -      -            `release-8 <release-8.rst>`_
cts-t15     2745105   clock tree -0.725    -23.6     +0.028    -        -      -            `release-8 <release-8.rst>`_
grt-t15     2745105   global rt. -0.328    -18.6     -0.037    0        -      -            `release-8 <release-8.rst>`_
cts-t15b    30628c3   clock tree -0.689    -21.2     +0.034    -        -      -            `release-8 <release-8.rst>`_
place-rel12 30628c3   placement  -0.112    -0.9      -0.577    -        -      -            `release-9 <release-9.rst>`_
cts-rel12   30628c3   clock tree -0.689    -21.2     +0.034    -        -      -            `release-9 <release-9.rst>`_
grt-rel12   30628c3   global rt. -0.135    -1.6      -0.050    0        -      -            `release-9 <release-9.rst>`_
route-rel12 30628c3   route      -         -         -         0        0      -            `release-9 <release-9.rst>`_
eco-rel12   30628c3   routed rep -0.035    -0.05     +0.050    -        0      -            `release-9 <release-9.rst>`_
release-9   30628c3   sign-off   -0.035    -0.10     +0.032    -        0 [11] 62,989       `release-9 <release-9.rst>`_
place-t16   4507edb   placement  -0.119    -2.7      -0.577    -        -      -            `release-9 <release-9.rst>`_
cts-t16     4507edb   clock tree -0.097    -0.4      +0.035    -        -      -            `release-9 <release-9.rst>`_
grt-t16     4507edb   global rt. -0.179    -8.6      -0.026    0        -      -            `release-9 <release-9.rst>`_
eco-t17     078bf6e   routed rep +0.111    0.0       +0.050    -        0      -            `release-9 <release-9.rst>`_
place-rel13 c1738b3   placement  -0.112    -0.9      -0.577    -        -      -            `release-10 <release-10.rst>`_
cts-rel13   c1738b3   clock tree -0.689    -21.5     +0.034    -        -      -            `release-10 <release-10.rst>`_
grt-rel13   c1738b3   global rt. -0.136    -2.2      -0.050    0        -      -            `release-10 <release-10.rst>`_
route-rel13 c1738b3   route      -0.556    -7.8      -0.140    0        0      -            `release-10 <release-10.rst>`_
eco-rel13   c1738b3   routed rep +0.128    0.0       +0.050    -        0      -            `release-10 <release-10.rst>`_
release-10  c1738b3   sign-off   +0.101    0.0       +0.030    -        0 [12] 62,989       `release-10 <release-10.rst>`_
cts-t20     c1738b3   clock tree -         -         -         -        -      -            `release-10 <release-10.rst>`_
grt-t21     grt-bal.  global rt. -1.332    -         -0.198    0        -      -            `release-10 <release-10.rst>`_
grt-t22     5f68f07   global rt. -0.220    -         -0.031    0        -      -            `release-10 <release-10.rst>`_
cts-t23     6aca78b   clock tree -0.689    -21.5     +0.034    -        -      -            `release-10 <release-10.rst>`_
place-rel14 3131574   placement  -0.112    -0.9      -0.577    -        -      -            `release-11 <release-11.rst>`_
cts-rel14   3131574   clock tree -0.689    -21.6     +0.034    -        -      -            `release-11 <release-11.rst>`_
grt-rel14   3131574   global rt. -0.137    -4.2      -0.043    0        -      -            `release-11 <release-11.rst>`_
route-rel14 3131574   route      -0.622    -10.0     -0.140    0        0      -            `release-11 <release-11.rst>`_
eco-rel14   3131574   routed rep +0.084    0.0       +0.050    -        0      -            `release-11 <release-11.rst>`_
release-11  3131574   sign-off   +0.028    0.0       +0.037    -        0 [13] 62,989       `release-11 <release-11.rst>`_
cts-t24     cee87a1   clock tree -0.670    -25.1     +0.034    -        -      -            `release-11 <release-11.rst>`_
grt-t24     a62210a   global rt. -0.188    -3.1      -0.031    0        -      -            `release-11 <release-11.rst>`_
cts-t25     01cd981   clock tree -0.670    -27.6     +0.034    -        -      -            `release-11 <release-11.rst>`_
grt-t25     a62210a   global rt. -0.188    -4.0      -0.031    0        -      -            `release-11 <release-11.rst>`_
grt-t26     655a03c   global rt. -0.188    -4.0      -0.031    0        -      -            `release-11 <release-11.rst>`_
cts-t27     3d3f01c   clock tree -0.636    -26.8     +0.034    -        -      -            `release-11 <release-11.rst>`_
grt-t27     3d3f01c   global rt. -0.193    -3.1      -0.031    0        -      -            `release-11 <release-11.rst>`_
route-t24   a62210a   route      -         -         -         0        0      -            `release-11 <release-11.rst>`_
route-t27   3d3f01c   route      -         -         -         0        0      -            `release-11 <release-11.rst>`_
eco-t27     3d3f01c   routed rep +0.031    0.0       +0.050    -        0      -            `release-11 <release-11.rst>`_
signoff-t27 3d3f01c   sign-off   -0.034    -0.03     +0.050    -        - [14] -            `eco-t28 <eco-t28.rst>`_
eco-t28     8cff974   routed rep +0.062    0.0       +0.051    -        0      -            `eco-t28 <eco-t28.rst>`_
signoff-t28 8cff974   sign-off   +0.062    0.0       +0.051    -        -      -            `eco-t28 <eco-t28.rst>`_
eco-t29     fc1b617   routed rep +0.061    0.0       +0.051    -        0      -            `eco-t28 <eco-t28.rst>`_
signoff-t29 fc1b617   sign-off   +0.061    0.0       +0.051    -        -      -            `eco-t28 <eco-t28.rst>`_
place-rel15 fc1b617   placement  -0.112    -0.9      -0.577    -        -      -            `release-12 <release-12.rst>`_
cts-rel15   fc1b617   clock tree -0.637    -26.8     +0.034    -        -      -            `release-12 <release-12.rst>`_
grt-rel15   fc1b617   global rt. -0.193    -3.1      -0.031    0        -      -            `release-12 <release-12.rst>`_
route-rel15 fc1b617   route      -0.361    -7.4      -0.122    0        0      -            `release-12 <release-12.rst>`_
eco-rel15   fc1b617   routed rep +0.086    0.0       +0.051    -        0      -            `release-12 <release-12.rst>`_
release-12  fc1b617   sign-off   +0.086    0.0       +0.051    -        0 [15] 62,989       `release-12 <release-12.rst>`_
mutants-1   ff25e40   mutants    -         -         -         -        -      -            `mutants-1 <mutants-1.rst>`_
place-rel16 ff25e40   placement  -0.112    -0.9      -0.577    -        -      -            `release-13 <release-13.rst>`_
cts-rel16   ff25e40   clock tree -0.636    -26.8     +0.034    -        -      -            `release-13 <release-13.rst>`_
grt-rel16   ff25e40   global rt. -0.193    -3.1      -0.031    0        -      -            `release-13 <release-13.rst>`_
route-rel16 ff25e40   route      -0.354    -6.7      -0.155    0        0      -            `release-13 <release-13.rst>`_
eco-rel16   ff25e40   routed rep +0.066    0.0       +0.050    -        0      -            `release-13 <release-13.rst>`_
release-13  ff25e40   sign-off   +0.066    0.0       +0.050    -        0 [16] 62,989       `release-13 <release-13.rst>`_
mutants-2   6d237b0   mutants    -         -         -         -        -      -            `mutants-2 <mutants-2.rst>`_
loop-1      -         loop law   -         -         -         -        -      -            `loop-1 <loop-1.rst>`_
=========== ========= ========== ========= ========= ========= ======== ====== ============ =====================

[1] The first RTL before the review deltas, never committed as such; its
report is quoted in the place-1 record.

[2] ``LANES`` = 1, the default from e3fb466 on; 72,407 with ``LANES`` = 2.
Runs place-3 and later are one-lane runs. place-3 and cts-2 used the flow
scripts of 1c5a328; route-2 the global route stage of 0e9c4d1 and the routed
repair, finish and GDS stages of 9219c86.

[3] DRC markers of the sign-off command's rule deck. LVS found 3 shorts.

[4] Two branches on top of 9035865, not merged (67,767 and 67,022 cells).

[5] As the repair estimates it at its end; the run stopped before its
report (runs/route-7.rst, section 2).

[6] Before repair; the run was stopped during its repair (runs/route-8.rst,
sections 2 and 3; runs/release-8.rst, section 1), or the trial ended before
it (runs/route-12.rst).

[7] After the eleventh iteration; the run was stopped in its twelfth
(runs/route-9.rst).

[8] After the seventh iteration, the last that the trial asked for
(runs/route-11.rst).


[9] DRC markers of the sign-off command's rule deck; its routing check
found 10 router violations, shorts of one net, and LVS the same short.

[10] NW.b markers of the sign-off command's rule deck between channel
cells two sites apart; its routing and LVS checks pass. The cell count is
the command's ``synth_cells``.

[11] No marker of the sign-off command's rule deck; its DRC group failed
only on the stale pending row of release-7's markers. The cell count is the
command's ``synth_cells``.

[12] No marker of the sign-off command's rule deck (DRC group PASS). The
route-rel13 slack is the extraction before the routed repair. Trial t20 was
stopped after the tree stage's balancing and trial t21 after its balancing
at global route (before repair, hold after balancing); their spreads are in
the record. The cell count is the command's ``synth_cells``.

[13] No marker of the sign-off command's rule deck (DRC group PASS). The
route-rel14 slack is the extraction before the routed repair. Trials t24 to
t27 ran the tree stage and global route of branch ``grt-delay`` on
release-11's placement (t26 global route only, on t25's tree); t24's first
global route (cee87a1) stopped on EST-0104 and its row is the second, on
a62210a. Their detailed routes (route-t24, route-t27) were read for the
clock only (section 6 of the record); eco-t27 is the routed repair of
route-t27 with the instances named as nets renamed first (6697ee8's rule). The cell
count is the command's ``synth_cells``.

[14] Trials on route-t27's routed database; the sign-off rows are the
command's slack, clocks and electrical groups only (signoff-t27 and
signoff-t28 failed electrical on one macro output pin each, signoff-t29
passed all three). Hold is the worst at any corner.

[15] No marker of the sign-off command's rule deck (DRC group PASS). The
route-rel15 slack is the extraction before the routed repair. The cell
count is the command's ``synth_cells``.

[16] No marker of the sign-off command's rule deck (DRC group PASS). The
route-rel16 slack is the extraction before the routed repair. The cell
count is the command's ``synth_cells``.

``route-5 r`` is route-5 after its routed repair stage.

Runs place-4 to route-5 used the re-timed RTL of 9035865: route-4 the flow
of eced1fd, route-5 that of 0c266af. Their die was sized from the cell area
(1,148.64 x 3,409.56 um); the flow fixes it at the frozen outline from
2ed4f85 on.

The route-2 slack is read with global-route parasitics before detailed
routing, as for route-1.

Cell counts include the seven macros, buffers and tie cells of the
synthesized netlist. ``signoff.csv`` is generated by ``signoff run
--record`` (run release-13, ``make signoff`` from a clean clone of ff25e40;
release-12, release-11, release-10, release-9, release-7 and release-1 wrote
the versions before it), and the sign-off command compares
later runs with it.

2 RTL freeze
============

The RTL was first frozen at commit 18d65b2, the two-lane RTL of runs place-2,
cts-1, route-1 and signoff-1. The one-lane build of e3fb466 (run synth-2)
changed it for the cell ceiling, and the freeze moved to e3fb466, the RTL of
runs place-3 to route-3. The re-timing of the five deepest units (9035865),
for the logic depth that run place-3 reported, moves it to 9035865, the RTL
of runs place-4 and later; the outline stays that of e3fb466. From here an
RTL change needs a reason from a report, a review or a failing test, given
in its commit message. The one change since is the scheduler fix of
facc9d2, for the failing bench stage ``pending_command`` (runs bench-2 to
bench-4); run release-1 laid out 9035865, before it.

The following table gives the outline that 53% utilization at the floorplan
gives with each frozen RTL.

=================== ======================== ========================
Figure              18d65b2 (two lanes)      e3fb466 (one lane)
=================== ======================== ========================
Die width           1,178.40 um              1,145.76 um
Die height          3,500.28 um              3,402.00 um
Die area            4,124,730 um2            3,897,876 um2
Core                1,158.24 x 3,477.60 um   1,125.60 x 3,379.32 um
Utilization         52.92%                   52.96%
=================== ======================== ========================
