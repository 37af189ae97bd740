atc_top-eco-1: pin access in the top's ECO route
================================================

The ECO stage was run on copies of the routed top of atc_top-route-12
(``6_final.odb``, ``.sdc`` and ``.spef`` of the base variant, with the bank
views of atc_bank-route-10) in a scratch folder at 4 threads, each time with
the commands of ``make -f mk/flow.mk eco LEVEL=top``. Its repair is the same
in every trial::

    ECO routed: setup -41.3 ps, hold -28.5 ps, 150 slew and 0 capacitance misses
    ECO: 310 nets over 288.0 ps on the extraction, 296 buffers swapped, 13 added
    ECO: 575 hold cells
    ECO round 1: 937 cells added, 1133 wires removed

Its incremental detailed route then stopped at the start of its first
iteration, in every trial, on the same three pins::

    [ERROR DRT-1231] Pin g_link\[1\].u_link_queue.u_fifo.g_entry\[5\].entry\[34\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_link\[1\].u_link_queue.u_fifo.g_entry\[11\].entry\[0\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_column\[0\].u_column/g_link\[3\].return_word_q\[46\]$_DFF_P_/SE does not have access point

The three registers were not changed by the ECO, and their scan-enable nets
(driven by ``place21077``, ``place21019`` and ``place21086``) were not among
the nets it rerouted: in the trial that took off the wires of the other
nets of every cell on a rerouted net, the retry still found 14 wires on the
three registers. The stage's retry, which takes off every wire of the
registers named and routes again, got past them in atc_top-route-12, but
the next attempt stopped on another scan-enable pin each time.

============================================== ===============================
Trial (commit)                                 Result of the first route
============================================== ===============================
Nets of cells within 0.3 um of a new or        DRT-1231 on the three pins
resized cell in the same row (3048783)         (2,952 more wires taken off)
Other signal nets of every unchanged cell on   DRT-1231 on the three pins
a rerouted net (df35132)                       (5,679 more wires on 3,079 cells)
Two sites of padding round the new and         DRT-1231 on the three pins
resized cells at legalization (b4a7fc5)
Every signal net routed again on its guides,   first iteration ran: 52,312
clock nets kept (fdcddd1)                      violations after 35 minutes
============================================== ===============================

The cause of the missing access point was not found. The first three
attempts cost 15 to 20 minutes each at 4 threads, most of it in pin access.

The top's ECO stage stays off (``TOP_ECO = 0`` in mk/flow.mk), and its
script (flow/atc_top/eco.tcl) now takes every signal wire off and routes
again on the guides. At 4 threads that route left 52,312 violations after
its first iteration (35 minutes) and 5,781 after its second, and it was
stopped in its third to free the cores, so its timing is not known.
