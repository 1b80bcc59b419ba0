.. ============================================================================
.. top_route.rst   Top global and detailed routing
.. ============================================================================

##########################
Run top_route
##########################

1 Cause
=======

The first global route of the top after its clock tree (routing
adjustments of 0.65 on Metal2, 0.50 on Metal3 and 0.15 above, from the
floorplan's settings) did not converge. After 20 of the router's 30 extra
iterations 355 gcells still overflowed, 322 of them horizontally, in the
channels beside the spine at mid-height (x of 1,400 to 1,520 and 2,000 to
2,190 um, y of 1,000 to 1,350 um)::

    violation type: Horizontal congestion
        comment: capacity:20 usage:21 overflow:1
        bbox = (1504.8000, 1152.0000) - (1512.0000, 1159.2000)

The tiles and SRAMs block Metal1 to Metal4, so every horizontal wire
between the spine and the tile columns runs in those channels, on Metal3 or
Metal5. The run was stopped.

2 Fix
=====

The top keeps a reserve of 30% on Metal3 in its own pre-route script
(global_route.tcl), set before the tile-edge diodes. The tile keeps the
floorplan's settings.

3 Result
========

The following table compares the two global routes.

=============================== ================== ==================
Figure                          Metal3 at 0.50     Metal3 at 0.30
=============================== ================== ==================
Metal3 capacity (derated)       619,614            848,357
Overflowing gcells, iteration 5 2,515              615
Overflowing gcells, iteration 10 652               69
Overflowing gcells, iteration 20 355               none left at 30
Global route time               stopped            12 min 48 s
=============================== ================== ==================

The final congestion report of the second run::

    Layer      Resource    Demand   Usage (%)   Overflow
    Metal2      356865     223194      62.54%          0
    Metal3      848357     472989      55.75%          0
    Metal4      878056     314364      35.80%          0
    Metal5     1064917     286741      26.93%          0
    Total wirelength: 11720541 um, routed nets: 119417

Global-route antenna repair put 236 jumpers and 516 diodes in. Detailed
routing took 63 minutes at eight threads, from 40,591 violations after the
first iteration to none after the twelfth, with 9.18 m of wire and 816,220
vias. Two rounds of antenna repair after detailed routing followed (88
violations and 119 diodes, then 5 and 9), each with another pass of the
router. Under the func constraints with global-route parasitics the top read
-0.82 ns of setup slack at the slow corner (TNS -160.8 ns), against -0.090
ns after the tree with placement parasitics. The worst path ends in the
road builder's distance stage behind an o21ai_1 that drives 0.103 pF
(1.29 ns). These paths are repaired on the routed database by the ECO stage.
