.. ==============================================================
.. README.rst: table of flow runs of the marker
.. ==============================================================

====
Runs
====

Each run of the tile flow is listed below. WNS, TNS and hold are at
SS from the placed database (estimate_parasitics -placement, ideal
clocks, 5% OCV, 30/8 ps uncertainty). Overflow is the placer's
routing estimate, and area is the standard-cell area after placement.

==========================  =========  ========  =======  ========  ========  =====  =========
Run                         Stage      WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC    Area (um2)
==========================  =========  ========  =======  ========  ========  =====  =========
tvm_tile_place_01 (a)       placement  -5.5      -12.8    7.2       n/a       n/a    3042
tvm_tile_place_01 (b)       placement  44.6      0.0      7.2       0.064     n/a    3011
==========================  =========  ========  =======  ========  ========  =====  =========

Run (a) timed scan_en at 1 GHz in the functional mode, and run (b)
holds it low there, as tvm_tile_place_01.rst describes.
