atc_top-route-22: the top of the present RTL on the signed-off bank, from an empty build folder (stopped)
========================================================================================================

``make top-views`` ran on commit 8fccd85 (the flow and RTL of
atc_top-route-21), at 12 threads, on the views of atc_bank-route-28 (the
signed-off bank of atc_bank-route-27, built again in the same empty build
folder). Unlike atc_top-route-21, whose synthesis, floorplan and placement
had run on timing views of the bank from before its last repairs, every
stage here ran on the signed-off bank's views, so this run is what ``make``
gives from committed files (not repeated). Synthesis ran beside the bank from
15:34; the floorplan started when the bank's views were written (19:11).
The bank's sign-off (-j 3) ran beside the floorplan, placement, tree and
global route. The run was stopped in its detailed route, which could not end before
the working session did; this record gives the stages that ended.

==================================== ======== ==============================
Stage                                Ended    Result
==================================== ======== ==============================
Floorplan                            19:12
Global placement                     19:30    timing-driven, 18 min
Resizing and detailed placement      19:33
Tree                                 19:48    1,983 hold cells in bulk;
                                              setup -88.3 ps before its
                                              repair and +1.5 ps after it
                                              (margin 20 ps), hold +6.0 ps
                                              at FF
Global route with its repair         20:36    0 overflow (13.26% of the
                                              resources used); clock nets
                                              routed first: setup -24.1
                                              ps, hold -2.1 ps; +15.1 ps
                                              after the repair (margin 20
                                              ps), hold -6.4 ps left to
                                              the ECO
Detailed route                       stopped  iteration 0 ended with
                                              41,031 violations after 32
                                              min (42,082 in route-21);
                                              stopped at 21:10 in
                                              iteration 1
==================================== ======== ==============================

The flow's own lines::

    Clock nets first, full route: earliest arrivals 378.0/383.7/400.5 ps; latest arrivals 669.5/676.4/699.2 ps; worst setup -28.3 ps, worst hold -10.5 ps
    Clock nets first, clock routes replaced: earliest arrivals 397.0/401.3/408.9 ps; latest arrivals 692.9/699.8/710.5 ps; worst setup -24.1 ps, worst hold -2.1 ps
    worst slack max 15.05
    worst slack min -6.43

Against atc_top-route-21, the repair after the tree ended 19.8 ps lower
(+1.5 ps against +21.3 ps, from -88.3 ps against -77.9 ps) and the repair
on the global route 5.1 ps lower (+15.1 ps against +20.2 ps). The
difference starts at placement, which times the partitions through the
bank's views: route-21 was placed on views written before the bank's last
repairs, this run on the views of the signed-off bank.

Not run: the rest of the detailed route, the final report and GDS, the ECO, the threshold swaps, the views, the top's
sign-off, flat timing, the top's scan shift, the four-state check of the
final netlists, the layout check, the drop split and the bus plan tables.
