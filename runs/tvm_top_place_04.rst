.. ==============================================================
.. tvm_top_place_04.rst: placement density of the top's spine
.. ==============================================================

======================================================
tvm_top_place_04: where the router's markers come from
======================================================

Cause
=====

The first full pass (tvm_top_final_01) stopped the detailed router after
its first pass with 96,896 markers. Its report lists up to 10,000 markers
of each kind (52,261 in all). By 50 um of x they follow the top's cell
density in the spine, measured on the same run's placement as cell area
over spine area:

=============  ==================  ================
x (um)         Cell density        Markers listed
=============  ==================  ================
0 to 100       0.37                9,511
100 to 200     0.46                25,315
200 to 300     0.42                10,738
300 to 500     0.05 to 0.13        2,809
500 to 550     0.26                2,320
550 to 750     0.00 to 0.03        1,115
750 to 800     0.21                1,294
=============  ==================  ================

Most are end-of-line keep-out, spacing and shorts on M2 (21,000) and M3
(10,000), between signal nets at cell pins, with 4,900 against the VDD
and VSS rails and their stacks. The placer packed the intake and the
crossbar into the west third at its target of 0.60, up to 0.61 in 10 um
bins, while the other two thirds of the spine stayed almost empty.

Global routing does not see this. With 0.10 on every layer it ends
without overflow, and a trial global route of the same placement with
0.50, 0.35 and 0.25 on M2 to M4 ended with 6 overflowed edges after 30
extra iterations (16 minutes). The markers come from pin access in dense
cells rather than from track capacity between them.

Trials
======

Both trials placed the database of tvm_top_route_03's floorplan with the
flow of commit 2e9952b, four threads, each in a folder of its own.

==========================  ==========  ===========  ==========  =========
Trial                       WNS (ps)    TNS (ns)     Max 10 um   p95 10 um
==========================  ==========  ===========  ==========  =========
density 0.60 (route_03)     -10.5       -0.03        0.61        0.53
density 0.40 (a)            -138.9      -102.2       0.44        0.39
density 0.35, 2-site pad    -196.7      -160.8       0.40        0.36
==========================  ==========  ===========  ==========  =========

WNS and TNS are setup at SS with ideal clocks and placement parasitics.
The worst path in both trials runs from the intake's queue count through
about twenty levels of dispatch logic and the 32:1 payload select into
the crossbar's bus registers, which spreading stretches. Trial b also
overflowed global routing at the platform's 0.25 (2,911 edges, most on M4
and M6), so padding was dropped.

Density 0.40 is kept. The intake's dispatch path is cut by a register in
the RTL (doc/spec.rst), since a spread that the router needs cannot be
paid for in wire on that path.
