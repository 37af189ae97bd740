atc_top-place-10: taller spine, return columns and placement regions
======================================================================

atc_top-route-10 left most of its router markers at the cut between columns
0 and 1, where the west cluster (return buffers, link queues, ATS slots,
inbound queues and their 8:1 selects) did not fit column 0's stretch of the
spine. Three changes were tried at placement, each in a scratch folder with
the flow of the commit named, 4 threads, the bank views of atc_bank-route-8.
Counts come from ``scripts/bus_cut.tcl`` (nets whose bounding box crosses a
cut, and the cell area of each spine stretch against its core area).

Taller spine
------------

The north and south margins were cut from 9.99 to 3.24 um (commit 3574d67),
so the spine grew from 49.95 to 63.45 um. Placed from the netlist of
atc_top-route-10, the placer still packed the cluster into column 0::

    stretch  x_low  x_high  registers  cell_area  space   used
    col 0      1.1   165.2      11192       5860  10414  56.3%
    col 1    165.2   325.4       4016       3099  10162  30.5%
    col 2    325.4   485.5        782        942  10163   9.3%
    col 3    485.5   649.6       2701       1814  10411  17.4%

Return columns
--------------

Each column now merges its two banks' return and ATS words for each link
(rtl/top/atc_return_column.sv, commit 722aec5), kept as a module in
synthesis so that the column-to-column chain survives mapping (commit
b966eda). Placed without regions, columns 2 and 3 were pulled west by the
arbiters' grants, beside column 1 (x of their cells)::

    g_column[0].u_column   6077  p10   88.7 p50  102.9 p90  127.4
    g_column[1].u_column   5843  p10  168.4 p50  187.3 p90  199.1
    g_column[2].u_column   6132  p10  168.0 p50  215.9 p90  236.4
    g_column[3].u_column   6644  p10  163.4 p50  237.0 p90  254.7

Placement regions
-----------------

Regions drawn from the data flow (flow/atc_top/regions.tcl) took three
attempts before one placed:

- As odb regions with groups before global placement, the placer counted the
  partitions' whole area against each region and diverged::

      [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  Without groups the regions were ignored, and the placement was the same as
  without them.
- Moved into their regions after global placement, the west group with them,
  detailed placement found no site for 426 cells, 300 of them inbound
  registers squeezed in beside the west port buffers (DPL-0036).
- Moved after global placement without the west group, legalized, held, and
  the rest placed again from where it stood (``global_placement
  -skip_initial_place``), the placement converged at an overflow of 0.0995.
  Held before they were legalized, the overlapping moved cells had kept the
  overflow above 1.8.

With the regions, each column stands at its partitions and 1,104 nets cross
the cut between columns 0 and 1, against 1,757 without them and 2,117 for
the netlist of atc_top-route-10::

    g_column[0].u_column   6077  p10   97.5 p50  107.9 p90  118.6
    g_column[1].u_column   5843  p10  236.0 p50  246.0 p90  255.6
    g_column[2].u_column   6132  p10  389.4 p50  395.8 p90  408.8
    g_column[3].u_column   6643  p10  545.0 p50  552.7 p90  566.9

    stretch  x_low  x_high  registers  cell_area  space   used
    col 0      1.1   165.2       9967       5456  10414  52.4%
    col 1    165.2   325.4       1833       1286  10162  12.7%
    col 2    325.4   485.5       2057       1713  10163  16.9%
    col 3    485.5   649.6       4521       3214  10411  30.9%

The following table compares the spine's nets at each cut.

=============================== ====== ====== ====== ====== ====== ====== ======
Placement                       col 0  0|1    col 1  1|2    col 2  2|3    col 3
=============================== ====== ====== ====== ====== ====== ====== ======
atc_top-route-10 (49.95 um)     1,396  2,002  2,022  1,099  869    1,094  691
Route-10 netlist, 63.45 um      1,434  2,117  1,003  1,151  804    996    602
Return columns, no regions      1,201  1,757  1,002  1,131  826    911    590
Return columns with regions     1,297  1,104  2,421  1,472  2,690  1,453  2,324
=============================== ====== ====== ====== ====== ====== ====== ======

The counts at the column centres with regions are the columns' own nets,
whose boxes span the centre line where each column module now stands. The
regions lengthen the placement's wire by about a third (HPWL 1.38 m against
about 1.0 m): the chain between the columns and the grants now run the
spine's length. The timing of the column path is judged on the next netlist,
whose columns register their words (design review row C5).

Not checked here: timing of the region placement (the scratch run read no
constraints), global routing of it.
